Wimborne-DPH verification plan
==============================

The block is verified at its ports against a bit-exact reference model, ``model/dph_model.py``, written from
:doc:`specification` and :doc:`interface`. The self-checking testbench ``dph_tb`` (``tb/dph_tb.sv``,
``tb/dph_tb_pkg.sv`` and ``tb/dph_tb_runs.svh``) instantiates ``dph_top`` with its default parameters as ``dut``
and reads nothing inside it. Each run is selected by plusargs, ends with ``BENCH PASS`` or ``BENCH FAIL`` and builds
with ``verilator --binary --timing``.

Reference model and test vectors
--------------------------------

The model takes the configuration, the samples and the triggers of a run and returns the result beats of every
complete frame for both ``DOPPLER_CMULT`` structures, with the invalid-sample and ignored-trigger counts. It also
bounds the overrunning writes of each frame with the stream ready, for every drain start between 0 and 15 edges
after the last column write. The specification requires no overrun at presum 16 with back-to-back triggers, which
holds only for a start of 15 edges or less, so that is the slowest start the model allows.

``python3 model/make_cases.py`` writes a stimulus file and an expected-beat file for each run into ``tests/cases/``.
A stimulus file holds, for each phase of a run, the window length, the presum count, the coefficients, the sample
pattern and seed, and one record for each shot (the gap before its trigger, the trigger length, an extra trigger
inside the window, up to two invalid bins or a window of invalid samples, and invalid samples in the gap). Sample
values are not stored. The testbench and the model both derive them from the seed, the shot number within the
phase and the bin, so the files stay small. The patterns are random full-scale samples, random extremes (-2048 and
2047), an impulse in column 0 (a flat spectrum, which checks the tie rule) and constant -2048 (which saturates the
float).

``python3 tests/test_model.py`` checks the model itself. It compares both FFT structures with numpy within
rounding, checks the exact rotations, the float edges and saturation, the tie rule, the neighbours and the noise
floor, the sequencer rules (a trigger after a disable inside an open window and a frame of invalid samples
included) and the overrun rule, and it feeds one deliberately corrupted input that must be caught.

Testbench
---------

``clk_core`` runs at the period given by ``+period_ns`` (13.333 ns), ``clk_fab`` at 20 ns and ``pclk`` at 40 ns,
at unrelated phases. The bench changes its inputs 1 ns after the edge of their clock.

Every run starts the same way. The three resets are asserted at 0.5 ns, before the first clock edge, released after
160 ns for two edges of their own clock, and asserted again. Verilator starts from zeros, from all ones
(``+verilator+rand+reset+1``) or from random values (``+verilator+rand+reset+2``), so a reset synchroniser can start
low, and a reset that stays low from time zero then never makes the falling edge that clears the registers behind a
closed clock gate. The short release gives every synchroniser that edge, as the level-sensitive clear of a real
register would. The bench judges no output before the second assertion and every output from then on. Each run then
releases the resets at its own lengths (the minimum lengths in ``reset_min``).

The run enable must rise within 16 ``clk_core`` cycles of the ``pclk`` edge that ends the ``CONTROL`` write, so
every enable places the first trigger of the run at the 17th ``clk_core`` edge after that ``pclk`` edge. A refused
first trigger shifts every shot and fails the comparison. ``reset_min`` does the same after ``rst_core_n`` rises
with ``ENABLE`` set.

The parts of the bench are:

* an APB driver that holds the access cycle until ``apb_pready`` is high (at most 64 cycles) and then samples
  ``apb_prdata`` and ``apb_pslverr``,
* a sample and trigger driver that plays the shot records of a phase,
* a stream sink whose ``axis_tready`` is always high, random at a set percentage, or held low,
* a scoreboard that takes frames in order, identifies each frame by its bin 0 beat, compares every beat whose
  ``axis_tuser`` is low with the model, accepts either FFT structure but requires one of them throughout, and checks
  ``axis_tlast`` and the damage verdict on the last beat,
* protocol checks: ``axis_tvalid`` held with its beat unchanged until ``axis_tready``, ``axis_tvalid`` low while
  ``rst_fab_n`` is asserted, no new beat while ``rst_core_n`` is asserted (beyond the four ``clk_fab`` edges its
  synchroniser may take), ``apb_pready`` low while ``presetn`` is asserted and until the third ``pclk`` edge after
  it rises and high from that edge on (from the first edge with ``test_mode`` high, where the synchroniser is
  bypassed), in every cycle and not only in accesses, and ``apb_prdata`` zero outside a read access,
* a watchdog of 40 ms of simulated time (``+limit_ms`` changes it).

A frame whose beat has ``axis_tuser`` high is compared on its bin number and ``axis_tlast`` only, since an overrun
leaves its data undefined. Runs with resets allow a frame to be cut short and later frames to be missing, and still
reject any beat that is duplicated, out of order or unlike the model.

Abandoned frames are checked by the rule of each reset. After ``rst_fab_n`` alone, one is counted when the drain had
started a frame and not yet written its last result, which the runs arrange with a stalled stream and a frame longer
than the FIFO. After ``rst_core_n`` alone, the ``clk_fab`` side counts one when the last beat moved to the output had
``axis_tlast`` low or the FIFO held beats. The FIFO is not visible at the ports, so the bench requires exactly one more
when a beat of an unfinished frame reached the output before ``rst_core_n`` was released, and zero or one more
otherwise. After all three resets together the count must read zero.

Runs
----

The workload run prints ``FIGURE frame_drain_cycles N``. It counts ``clk_core`` edges from the write of the last
bin of column 15 (the edge of its last sample plus ``T_COL``) to the first ``clk_core`` edge at which the frame's
last beat is valid at the port. The count includes the FIFO crossing and the output register, so it is an upper
bound of ``T_DRAIN``, and the run fails above 4,212.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What the run checks
     - Seconds
   * - ``+test=workload``
     - Reset values, presum 16 at 256 bins with back-to-back triggers for two frames and column 0 of a third,
       every beat (bins L-4 to L-1 of every column included), no overrun, drain figure, counters, ``STATUS``
       while running
     - 1.0
   * - ``+test=short +seed=1``
     - 16 bins at presum 8 with random coefficients, random trigger lengths and gaps, ignored triggers, single and
       adjacent invalid samples, invalid samples outside windows, extreme, impulse and minimum samples, random
       ``axis_tready``, then 37 bins at presum 16 after a re-enable
     - 0.3
   * - ``+test=stall +seed=1``
     - 64 bins at presum 8, random ``axis_tready`` and a 5,000-cycle stall in mid-frame, every result once, no
       overrun, flag and counter cleared while the core is idle, then a disable with the stream stalled and a
       frame queued (``CORE_ACTIVE`` high and the configuration locked until the frame has left)
     - 0.3
   * - ``+test=overrun +seed=1``
     - Slow shots (no flag), column 0 overtaking the drain at 16 bins with its start swept over 15 edges (each
       frame's overrunning writes within the model's bounds, ``axis_tuser`` on the last beat), presum 8 at 256
       bins back-to-back (every frame damaged), irq on overrun
     - 0.9
   * - ``+test=drop +seed=1``
     - A stall that fills the queue: the head frame damaged and marked on its last beat, three frames dropped,
       counted and never sent, the last frame intact with ``axis_tuser`` low on every beat
     - 0.2
   * - ``+test=config +seed=1``
     - Refused accesses (ranges, the whole word of ``WINDOW_LENGTH`` and ``PRESUM_COUNT`` such as 0x00010100,
       read-only, empty addresses, locked configuration), a read and a write at every empty address one address bit
       away from a register (152 pairs, 0x408 against 0x008 among them) refused with the register unchanged, unused
       bits ignored elsewhere, a trigger in each of the first five ``clk_core`` cycles after a disable with the
       partial frame discarded or completed, a configuration write right after the disable refused, new settings
       used exactly, enable again while the core is active
     - 0.3
   * - ``+test=flags +seed=1``
     - Two invalid samples in adjacent cycles, ignored triggers, triggers while disabled, a flag clear and a
       counter clear swept across the arrival of an event, irq against ``FLAGS & IRQ_MASK``, counter clears, a
       disable inside a 64-bin window followed by a trigger in that window (not counted) and invalid samples inside
       and after it (one counted), then 256 shots of 256 invalid samples (``INVALID_COUNT`` saturated at 0xFFFF, a
       frame of zero powers compared)
     - 0.7
   * - ``+test=reset_core +seed=1``
     - ``rst_core_n`` alone at every FIFO fill level with a beat held, the held beat kept until taken, an APB
       access and a trigger in the first cycle after the reset, abandoned frames by the ``clk_fab`` rule, then a
       reset with a frame queued (all lost)
     - 0.5
   * - ``+test=reset_fab +seed=1``
     - ``rst_fab_n`` alone at every FIFO fill level, an abandoned frame counted each time, ``axis_tready`` high in
       the first cycle after the reset, then the queued frame delivered whole from bin 0
     - 0.5
   * - ``+test=reset_apb +seed=1``
     - ``presetn`` alone in mid-window while a frame drains: the frame intact, the partial frame discarded, an
       access started in the first cycle after the reset waiting for ``apb_pready``, register reset values,
       ``STATUS`` with ``CONFIG_OPEN`` and ``CORE_ACTIVE`` both high while the frame drains, then a run on settings
       written afterwards, ``presetn`` held through a window of 256 invalid samples that gather behind a pending
       transfer (255 counted, the saturated count of one transfer), ``rst_fab_n`` under ``presetn``, and the three
       resets with ``test_mode`` high, where ``apb_pready`` rises at the first ``pclk`` edge
     - 0.2
   * - ``+test=reset_min +seed=1 +verilator+rand+reset+1``
     - From a start of all ones, the three resets at 80, 80 and 160 ns together and a ``STATUS`` read started as
       ``presetn`` rises, then each reset alone and all together across an event transfer and across a beat
       crossing the FIFO (with the abandoned count of each), ``rst_core_n`` at 16 points of a frame's drain, one in
       each cycle of a bin, each followed by a frame compared from its bin 0, ``rst_core_n`` across the
       configuration load, and a whole frame whose first trigger comes 17 ``clk_core`` edges after ``rst_core_n``
       rises
     - 0.9
   * - ``+test=reset_min +seed=2 +verilator+rand+reset+2 +verilator+seed+12``
     - The same from a random start
     - 0.9

The seconds are Verilator run times of the RTL on one thread, about 7 s for all twelve runs. The bench also runs in
the team's four-state simulator (see ``tools/``) with the clock gate model ``tb/cells/sky130_fd_sc_hd__sdlclkp_4.sv``
and the kit's SRAM models, where ``workload`` takes 0.5 s and the other runs 0.2 to 0.9 s, build included.

Review cases
------------

.. list-table::
   :header-rows: 1

   * - Case
     - Runs
   * - DR-1 presum clock stopped before the last bins were written
     - ``workload`` and ``short`` compare bins L-4 to L-1 of every column and need every frame drained
   * - DR-2 overrun flagged on odd columns
     - ``overrun`` (slow shots, overtaking column 0), ``workload`` (presum 16 back-to-back, no flag)
   * - DR-3 stalled stream froze the drain
     - ``stall`` (5,000-cycle stall, every result once, flag cleared while idle)
   * - DR-4 stale select and valid after gating
     - every run compares every bin, consecutive bins included, with the model
   * - DR-5 configuration changed under a running window
     - ``config`` (triggers after the disable, refused writes), ``reset_apb`` (``presetn`` in mid-window)
   * - DR-6 one-sided resets of the FIFO
     - ``reset_core`` and ``reset_fab`` (every fill level, first-cycle accesses), ``reset_min``
   * - DR-7 damaged frame marked
     - ``drop`` (stall-induced overrun), ``overrun`` (``axis_tuser`` on the last beat, low on intact frames)
   * - Enable cleared in mid-frame discards the partial group and frame
     - ``config`` (next frame starts at shot 0 and matches), ``reset_apb``
   * - A reset of one domain never drops ``axis_tvalid`` mid-beat, and an abandoned bin 0 starts no false frame
     - ``reset_core``, ``reset_fab``, ``reset_min`` (protocol checks and scoreboard)
   * - A column write and a drain read of one slot in one cycle is an overrun
     - ``overrun`` (the 15-edge sweep puts a write in the cycle of the read for some frame)
   * - Two events in adjacent cycles are both counted, and a reset records no invented event
     - ``flags``, ``short``, ``reset_min``
   * - After ``presetn`` alone or at each enable, the block runs on the settings the registers show
     - ``reset_apb``, ``config``, ``short``
   * - An access in the first cycles after ``presetn`` waits for ``apb_pready`` and is then served
     - ``reset_apb``, ``reset_min`` (first access), every run (the ``apb_pready`` check in every cycle)
   * - The run enable rises within 16 ``clk_core`` cycles of the enable or of ``rst_core_n`` rising
     - every run (first trigger at the 17th edge), ``reset_min`` (after ``rst_core_n``)
   * - A trigger while the run enable is low is not counted, even inside an open window
     - ``flags`` (trigger in a window left open by a disable), ``config``
   * - ``WINDOW_LENGTH`` and ``PRESUM_COUNT`` judged on the whole word
     - ``config``
   * - ``CORE_ACTIVE`` stays high after a disable until the core is idle
     - ``stall`` (disable with a frame queued), ``reset_apb`` (``presetn`` while a frame drains)
   * - Abandoned frames counted by the side that was not reset
     - ``reset_fab``, ``reset_core``, ``reset_min``

Coverage
--------

The sign-off's coverage check (``signoff run signoff/dph_top.toml --only coverage``) runs the twelve runs above on
the RTL. They reach 100% of the lines (827 of 827) and 99.4% of the branches (347 of 349), against a bar of 90% for
each, with no code excluded. The two branches not reached are the arms of the register file's event and
abandoned-frame handshakes that find the synchronised request still high in their last test. A request held
across ``presetn`` (``reset_apb``) and the resets across transfers in ``reset_min`` do not reach them.

Mutants
-------

The sign-off's mutant check draws 30 mutants from all modules and 20 from the control logic. The runs catch 27 of
the 30 (26 needed) and 17 of the 20 (14 needed), with one of each proved equivalent and two control mutants set
aside by rule. The six survivors change nothing that the ports show:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reason
   * - ``u_peak.result_valid`` inverted in the FIFO storage gate's request
     - It changes only when the storage clock runs, which no port shows.
   * - One term of the presum gate's events-pending request inverted
     - It changes only when the presum clock runs, which no port shows.
   * - ``u_peak.result_lead`` never reset
     - A stale value after ``rst_core_n`` holds the FIFO storage gate's request until the peak region's next edge
       reloads it, before any result.
   * - ``u_window.part_valid`` never reset
     - The window region is clocked for the configuration load after every ``rst_core_n``, before the first bin,
       and that reloads it. ``reset_min`` resets the core in each cycle of a bin and compares the next frame.
   * - ``u_result_fifo.fab_active_q`` never reset
     - No run shows a difference, including ``rst_fab_n`` at every FIFO fill level and ``reset_min`` from a start of
       all ones. The register is reloaded before the ports depend on it.
   * - Enable register of a coefficient's clock gate never reset
     - It runs on the free ``pclk``, which gives it at least four edges with no write request during ``presetn``, and
       the coefficient that it gates is held in reset meanwhile.

A start of all ones does not show these lost resets, because each register is reloaded in reset or before its first
use.

Limits
------

A few rules cannot be told apart at the ports. A column write in the same cycle as the drain's read of its slot
counts the same as a drain that starts one edge later, so that case is covered by the sweep but not isolated. The
FIFO's fill is not visible, so after ``rst_core_n`` with no beat of an unfinished frame at the output the abandoned
count is only bounded to zero or one. The specification gives no number for the fall of the run enable after a
disable, and ``config`` takes five ``clk_core`` cycles as the latest trigger that may still be accepted. The
specification does not say whether a transfer that is pending when ``presetn`` is asserted is recorded after it, so
``reset_apb`` allows the ignored trigger and the abandoned frame that wait across ``presetn`` to be counted or lost,
and judges only the saturated count of 255 behind them. The counters' saturation is reached for
``INVALID_COUNT`` alone. Only the default ``DOPPLER_CMULT`` is simulated, and the model covers the other structure.
