R03 First testbench runs on the RTL
===================================

The testbench, written from the specification, ran its twelve runs on the first complete RTL in Verilator. Six
passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Failure
     - Cause
     - Fix
   * - workload, config
     - ``WINDOW_LENGTH`` and the coefficients read 0 after reset
     - the bench held the resets low from time 0, so registers behind a closed clock gate saw no reset edge in a
       two-state simulator
     - the bench asserts every reset at 0.5 ns and pulses it once more after 160 ns
   * - drop
     - beats of a damaged head frame left with ``axis_tuser`` low
     - frame identities were 2 bits, and three dropped frames wrapped the identity onto the stalled head, clearing
       its damage bit
     - a replacing frame takes the dropped frame's identity (``dph_drain``)
   * - reset_core
     - ``ABANDONED_COUNT`` 15 after 18 resets
     - the specification did not say how the ``clk_fab`` side counts on ``rst_core_n``
     - the rule was written down (one when a frame is visibly cut) and the bench checks it
   * - reset_min seed 2
     - ``STATUS`` read 0 in the first access after ``presetn``
     - the access fell inside the synchronised reset and was ignored
     - ``apb_pready`` is low until the third ``pclk`` edge after ``presetn`` rises, and the access is then served
   * - reset_min seeds 1 and 2
     - a bank assertion fired about 25 us after ``rst_core_n``
     - the assertion spanned two ticks of the bank's gated clock, which does not tick during a reset, and Verilator
       carried the attempt across the reset
     - the bank's checks look back from the current tick

Review of the event handshake also changed the acknowledge synchroniser in ``dph_core_control`` to start high, so that
no request leaves after ``rst_core_n`` before the old acknowledge is seen low.

After the fixes all twelve runs pass (``make bench``, commit 67ecbc7) in 5.2 s, and the sign-off's bench check passes.
The workload prints ``FIGURE frame_drain_cycles 4155`` against the goal of 4,200. The sign-off's mutant check then
passed with 26 of 30 mutants caught and 17 of 20 in control logic (commit ac48cc4). Seven survivors were noted, and
the unknown-output check found ``axis_tlast`` and ``axis_tuser`` without a reset, which was fixed in
``dph_result_fifo``.
