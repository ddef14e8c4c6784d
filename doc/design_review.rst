Design review
=============

The plan was reviewed before any design work, by reading it against the requirements and working concrete cases
through it. A second review of the plan followed with further cases. Each fault below was fixed in the plan or in the
specification before the RTL was written. The last column names the testbench run (see :doc:`verification`) or flow
step that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The presum gate followed the window register, so its last edge latched the read of bin L-1. The capture, sum and
       write of bins L-3 to L-1 waited for the next trigger, and the write that starts the drain never came.
     - serious
     - A busy register in the sequencer holds the presum gate on until the last write-back. Bank write requests end on
       the same count.
     - runs ``workload`` and ``short``: every bin of every frame against the model, the drain starts on every frame
   * - DR-2
     - A per-bank unread bit flagged every odd column, and a next column 0 that follows the drain slot behind slot.
     - serious
     - An overrun is a write to a (bin, column) slot that has not been read for the frame held there.
     - runs ``overrun`` (slow shots, an overtaking column 0) and ``workload`` (presum 16 back to back, no flag)
   * - DR-3
     - The FIFO read pointer copy and the room count sat behind the fifo gate. A stalled stream froze the drain for
       good, and a flag clear while a gate was off was lost.
     - serious
     - Drain control, FIFO pointers and room run behind the trunk gate only, and the trunk gate stays on while the FIFO
       is not empty. Flags and counters live in the ``pclk`` register file.
     - run ``stall``: ``axis_tready`` low for 5,000 cycles in mid-frame, every result once, a flag clear while idle
   * - DR-4
     - A bank's chain select and the column bus valid, registered at a gated region's last edge, stayed set after the
       gate closed and passed stale data or rewrote a slot.
     - serious
     - Every region's request ends one edge after its last capture or write, so its valid and select registers clear.
     - RTL assertions on each bank port, every run's results across consecutive bins
   * - DR-5
     - A trigger in the gap after a disable opened a window while a second configuration write was accepted, and a
       ``presetn`` alone changed the settings under the sequencer.
     - serious
     - ``clk_core`` copies loaded by handshake at each enable, a core-active flag, writes refused until the flag has been
       seen low, and ``presetn`` never touches the copies.
     - runs ``config`` (triggers in the first five cycles after a disable, PSLVERR while active) and ``reset_apb``
       (``presetn`` alone in mid-window)
   * - DR-6
     - With beats waiting, ``rst_fab_n`` alone made the read side see 20 words in a 16-word store, and ``rst_core_n``
       alone let the read side send stale beats.
     - serious
     - Each side of the FIFO is held empty while either reset is seen, and restarts only when both are released.
     - runs ``reset_core``, ``reset_fab`` and ``reset_min``: each reset alone at every fill level, no duplicated or
       invented beat, an access in the first cycle after each reset
   * - DR-7
     - With the stream stalled, the frame that an overrun damaged was not the one draining, so firmware discarded the
       intact frame.
     - serious
     - The damaged frame is marked in the stream with ``axis_tuser``, and the FIFO is 66 bits wide.
     - runs ``drop`` (a stall-induced overrun) and ``overrun``: ``axis_tuser`` high on the last beat of the damaged
       frame only
   * - DR-8
     - Enable registers at the trunk taps were clocked 1.7 ns before the gated registers that launch their requests.
     - serious
     - Every free-running and trunk-only register is clocked at the common leaf latency, and only the short hop from
       the enable register into its gate loses the tree delay.
     - the clock script's skew over every ``clk_core`` sink, enable-to-gate slack in sign-off timing
   * - DR-9
     - One Doppler gate over about 2,500 registers needed a 1.7 to 1.9 ns local tree, 4.2 to 4.4 ns of insertion.
     - serious
     - Four Doppler gates of at most about 1,300 registers each and a trunk budget of 1.6 ns.
     - clock-tree trial on the placed netlist, the clock script on each routed layout
   * - DR-10
     - With 225 free-running registers, a free trunk and free ``clk_fab`` and ``pclk``, idle power was about 30% of the
       workload.
     - serious
     - A trunk gate at the root, about 60 free-running registers, a gated FIFO read side and ``pclk`` groups gated by
       their write enables.
     - idle-power estimate on the placed netlist, the idle-power script on each routed layout
   * - DR-11
     - Gates at the two ends of a straight trunk shared only 0.4 ns of path, so OCV opened 0.16 ns on top of the
       nominal spread.
     - moderate
     - The trunk runs to a hub near the middle and branches symmetrically. The spread is read from late-derated
       arrivals, with the late-against-early window reported too.
     - the clock script's two figures on each routed layout

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Clearing the enable in mid-frame left the core either never idle, which locked the configuration, or holding old
       shots that the next run added to.
     - serious
     - When the synchronised enable falls, the open window finishes, the partial group and frame are discarded with
       the presum gate open, complete frames drain, and the core then reports idle.
     - runs ``config`` and ``reset_apb``: a disable in mid-frame, the next run's frames against the model
   * - SR-2
     - A reset of one domain dropped ``axis_tvalid`` without a handshake, or let an abandoned bin 0 start a false frame.
     - serious
     - Each side of the FIFO sees the other's reset through a synchroniser. A held beat completes. The drain discards
       every result of an abandoned frame until the pipeline is empty.
     - runs ``reset_core``, ``reset_fab`` and ``reset_min``: ``rst_core_n`` with a beat held, ``rst_fab_n`` early in a
       drain, no false frame start
   * - SR-3
     - A column write and a drain read of the same bank address in one cycle gave undefined data with no overrun.
     - serious
     - Overrun is judged at the macro ports, and a write in the same cycle as the slot's read is an overrun.
     - RTL assertion on each bank, run ``overrun`` (a 15-edge sweep of the drain start)
   * - SR-4
     - Event toggles lost two events in adjacent cycles, and a one-sided reset invented an event.
     - serious
     - Events are counted in ``clk_core`` and carried by a four-phase handshake with their counts. A reset returns its
       half to idle and records nothing.
     - runs ``flags``, ``short`` and ``reset_min``: adjacent invalid samples, resets during a transfer
   * - SR-5
     - After ``presetn`` alone, or with a configuration write racing the enable, the core ran on settings that the
       registers no longer showed.
     - serious
     - The whole configuration is loaded at every enable and after ``rst_core_n``, and the run enable rises only after
       the load. ``presetn`` clears ``ENABLE`` and so stops the core.
     - runs ``reset_apb``, ``config`` and ``short``: ``presetn`` while running, coefficient writes just before an
       enable
   * - SR-6
     - With presum 8 the next frame overtook the drain after over 100 beats had left with ``axis_tuser`` low, and a
       stalled stream queued frames without limit.
     - serious
     - ``axis_tuser`` on the last beat gives the verdict for the frame. The queue holds two frames, and a newer complete
       frame replaces the waiting one, which is counted as dropped and sends nothing.
     - runs ``overrun`` (presum 8 back to back) and ``drop`` (a stall that fills the queue)
