Wimborne-DPH verification plan
==============================

The block is verified at its ports against a bit-exact reference model, ``model/dph_model.py``, written from
:doc:`specification` and :doc:`interface`. The self-checking testbench ``dph_tb`` (``tb/dph_tb.sv``,
``tb/dph_tb_pkg.sv`` and ``tb/dph_tb_runs.svh``) instantiates ``dph_top`` with its default parameters as ``dut``
and reads nothing inside it, so that the sign-off can run it on the RTL and on the gate-level netlists alike. Each run
is selected by plusargs, ends with ``BENCH PASS`` or ``BENCH FAIL`` and builds with ``verilator --binary --timing``.
A second build binds internal checks into the same bench (see Internal checks).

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

``clk_core`` runs at the period given by ``+period_ns``, ``clk_fab`` at 20 ns and ``pclk`` at 40 ns, at unrelated
phases that ``+fab_phase_ns`` and ``+pclk_phase_ns`` can move. The bench changes its inputs 1 ns after the edge of
their clock. The sign-off of the 100 MHz grade (``signoff/dph_top_100.toml``) runs the bench at 10.0 ns, and that of
the 75 MHz grade (``signoff/dph_top.toml``, on the same RTL and layout) at 13.333 ns. Release 3.0.1 corrects the
schedule of the runs that could not pass at 10.0 ns (see Clock ratios).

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
* a quiet phase, in which the bench holds the inputs with no trigger for 2,000 ``clk_core`` cycles, starting 100
  cycles after the last frame has left, and no beat may appear (the settling cycles let the last event reach
  ``pclk`` and the FIFO's read pointer cross back),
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

Clock ratios
------------

The case files count in ``clk_core`` edges, and the design behaves the same in ``clk_core`` cycles at either period.
The bench's APB accesses take ``pclk`` cycles and its stream runs on ``clk_fab``, so a faster core moves every core
event against them. From release 3.0.1 the bench orders every step that meets a core event in ``clk_core`` edges, or
by waiting for what it observes, and it fails with a ``schedule`` message wherever a step has not kept ahead of the
event that it must precede. Each run is meant to hold at any ``clk_core`` period from 10.0 to 13.333 ns and at any
phase of ``pclk`` and ``clk_fab``, and the bench sweep below checks that at 98 points (run R42). ``+pclk_phase_ns``
and ``+fab_phase_ns`` set the first rising edge of each (7.9 and 4.1 ns by default).

The steps that changed, each with the section of :doc:`specification` or :doc:`interface` that decides it:

.. list-table::
   :header-rows: 1
   :widths: 10 30 38 22

   * - Run
     - Release 2.1 and 3.0
     - Release 3.0.1
     - Decided by
   * - ``stall``
     - The stream stalls for 5,000 ``clk_fab`` cycles once beat 20 of frame 0 is taken, and the model's case, which
       has the stream ready, expects no overrun.
     - The stall lasts 7,500 ``clk_core`` edges (``+stall_core_edges``, or ``+stall_fab_cycles`` for a stall in
       ``clk_fab`` cycles). At its end the bench takes the drain to have read no bin past the beats taken plus 17
       (the FIFO and the output register). If column 0 of frame 1 has already written such a bin, the overrun is
       required: ``OVERRUN`` and ``FRAME_DONE`` in ``FLAGS``, ``OVERRUN_COUNT`` within bounds from the write times,
       frame 0 marked on its last beat and frame 1 exact. If the reads left (16 a bin, plus 62 edges) end before
       column 0's first write, no overrun is allowed. A stall that ends between the two fails as a schedule error.
     - Corner turn, Frame queue and overrun, Damage marking on the stream, Latencies
   * - ``flags``
     - The step of shot 0 waits for the shot to end and 30 ``pclk`` cycles before its interrupt case.
     - It waits 10 ``pclk`` cycles after shot 0 ends, enough for the shot's event to reach ``FLAGS``, which is all
       the case needs.
     - Events
   * - ``flags``
     - Each shot's trial waits a fixed 25 ``pclk`` cycles for ``irq`` before its reads.
     - It waits until ``irq`` is seen, with 25 cycles as the bound that fails. The run fails if a step ends after
       the next shot's invalid sample or a watch of ``irq`` starts after its event.
     - Interrupt, Latencies
   * - ``flags``
     - The event trials take the edge at which an event reaches ``FLAGS`` from the shots before and after, and
       require the two to agree, which holds only where 216 ``clk_core`` periods are a whole number of ``pclk``
       periods.
     - The bench keeps every pair of delays (``clk_core`` edges for the event to leave, ``pclk`` edges to reach
       ``FLAGS``) that fits every shot seen so far, places a write only where all of them give the same edge, and
       checks each shot that it observes against them. A spare shot repeats a case whose edge is not determined.
     - Events, and Where requests meet in :doc:`interface`
   * - ``reset_apb``
     - ``presetn`` falls at bin 8 of shot 131, and ``STATUS`` read a fixed time later must show ``CORE_ACTIVE``,
       although frame 0's drain may have ended by then.
     - ``presetn`` falls 160 ``clk_core`` edges after frame 0 is complete, at bin 6 of shot 129 (the case's gap
       before frame 1 is 144 edges instead of 240). The read of ``STATUS`` must end within 16 reads for each bin of
       frame 0 plus the two ``pclk`` edges of the synchroniser, or the run fails as a schedule error. ``STATUS`` is
       then read until ``CORE_ACTIVE`` is clear, once frame 0 has been delivered.
     - Enable and disable, Corner turn, ``STATUS`` in :doc:`interface`
   * - ``config``
     - ``FRAME_COUNT`` is read as soon as the last frame has been delivered.
     - It is read 20 ``pclk`` cycles later, since the frame's done event starts its transfer only a few ``clk_fab``
       cycles before the stream delivers the frame.
     - Events
   * - every run
     - ``axis_tvalid`` under ``rst_fab_n`` is judged at each ``clk_fab`` edge, which races a reset asserted on
       that edge.
     - It is judged 1 ps after each edge.
     - Result FIFO and the resets
   * - every run
     - The high phase of ``clk_core`` is half the period rounded up to the picosecond, so 13.333 ns ran at
       13.334 ns.
     - The high phase is rounded down, and the period is exact.
     -
   * - ``reset_core``, ``reset_fab``
     - The reset sweep has 18 steps and reaches fills 0 to 14 and 16.
     - Two steps, 335 and 351 edges after the last column, reach fills 15 and 16 (see Release 3.0.1).
     - Result FIFO and the resets

No check was removed or loosened, and no step left its run.

``make bench-sweep`` runs the twelve runs of ``design.json`` at every ``clk_core`` period from 10.0 to 13.333 ns in
0.05 ns steps, and at 10.0 and 13.333 ns at every pair of first ``pclk`` edges (7.9, 14.55, 22.2 and 38.85 ns) and
first ``clk_fab`` edges (4.1, 7.35, 15.6 and 19.05 ns), which avoid the ``clk_core`` edges at both periods. That is
1,176 runs at 98 points, with ``THREADS`` runs side by side. It fails on any run that fails, and prints each with its
period, phases and first error. It is among the own checks of ``make signoff``, and ``make bench-sweep-ci`` runs both
grades at two phase pairs each in CI, on the build with the internal checks that CI makes for ``make bench-probes``. ``make bench-sweep-test`` sees it fail on a stand-in bench that fails at one
period, at one phase pair, crashes, hangs or ends without its last line.

Release 3.0's record
~~~~~~~~~~~~~~~~~~~~

Release 3.0 ran release 2.1's bench unchanged, and three runs failed at 10.0 ns on release 2.1's RTL as well (run
R38):

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Run
     - Cause at 10.0 ns
     - Last pass
     - First fail
   * - ``stall``
     - The bench stalls the stream for 5,000 ``clk_fab`` cycles (100 us) once beat 20 of frame 0 arrives. The next
       frame's column 0 comes 9,449 ``clk_core`` cycles after frame 0 completes, inside that stall at 10.0 ns, so the
       drain stops at bin 37 with the FIFO full and the next column writes overrun it, as the specification requires.
       The model counts overruns with the stream ready and expects none, so the bench fails on ``axis_tuser``.
     - 11.5 ns
     - 11.49 ns
   * - ``flags``
     - The step for shot 0 (a 30-cycle ``pclk`` wait and the first interrupt case, about 2,180 ns) ends after shot
       1's invalid sample, which comes 206 ``clk_core`` cycles (2,060 ns) into the shot. The bench then clears that
       flag before it starts to watch ``irq`` and sees no interrupt for it. Between 10.4 and 13.3 ns the interrupt
       trials fail or pass by the phase of shots to ``pclk`` (they pass at 10.45 to 10.6 ns and at 10.8 ns).
     - 13.33 ns
     - 13.325 ns
   * - ``reset_apb``
     - The bench reads ``STATUS`` a fixed time after ``presetn`` and expects ``CORE_ACTIVE``. The core goes idle 22
       ``clk_core`` cycles after ``presetn``, which is before that read at 10.0 ns. The specification sets no least
       time for that, and at 13.333 ns the read comes 8.6 ns before the core goes idle.
     - 13.32 ns
     - 13.31 ns

The sweep on release 2.1's bench and release 3.0's RTL (run R42), at the default phases, failed 154 of 816 runs on
the 0.05 ns grid. ``stall`` failed at 10.0 to 11.45 ns, ``flags`` at 49 periods between 10.0 and 13.3 ns and at
13.325 ns, and ``reset_apb`` at 10.0 to 13.25 ns. It also found two runs that R38's sweep had passed: ``config`` at
10.25, 12.4 and 12.85 ns, where ``FRAME_COUNT`` was read 85 ns after the frame's delivery, and ``reset_fab`` at 10.6,
11.8, 11.9, 12.2, 12.7 and 12.9 ns, where ``rst_fab_n`` fell on a ``clk_fab`` edge. Both are bench races, corrected
above.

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
       while running, a quiet phase after the disable
     - 1.2
   * - ``+test=short +seed=1``
     - 16 bins at presum 8 with random coefficients, random trigger lengths and gaps, ignored triggers, single and
       adjacent invalid samples, invalid samples outside windows, extreme, impulse and minimum samples, random
       ``axis_tready``, then 37 bins at presum 16 after a re-enable
     - 0.3
   * - ``+test=stall +seed=1``
     - 64 bins at presum 8, random ``axis_tready`` and a 7,500-edge stall in mid-frame, every result once, no
       overrun (or, with a longer stall that holds the drain past the next frame's column 0, the overrun that
       follows, see Clock ratios), flags and counters cleared while the core is idle, then a disable with the stream
       stalled and a frame queued (``CORE_ACTIVE`` high and the configuration locked until the frame has left)
     - 0.3
   * - ``+test=overrun +seed=1``
     - Slow shots (no flag), column 0 overtaking the drain at 16 bins with its start swept over 15 edges (each
       frame's overrunning writes within the model's bounds, ``axis_tuser`` on the last beat), presum 8 at 256
       bins back-to-back (every frame damaged), irq on overrun
     - 1.0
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
       counter clear swept across the arrival of an event, writes placed on the edge of an event's arrival, irq
       against ``FLAGS & IRQ_MASK``, counter clears, a
       disable inside a 64-bin window followed by a trigger in that window (not counted) and invalid samples inside
       and after it (one counted), then 256 shots of 256 invalid samples (``INVALID_COUNT`` saturated at 0xFFFF, a
       frame of zero powers compared)
     - 0.9
   * - ``+test=reset_core +seed=1``
     - ``rst_core_n`` alone at every FIFO fill level (0 to 16) with a beat held, the held beat kept until taken,
       an APB access and a trigger in the first cycle after the reset, abandoned frames by the ``clk_fab`` rule,
       then a reset with a frame queued (all lost)
     - 0.7
   * - ``+test=reset_fab +seed=1``
     - ``rst_fab_n`` alone at every FIFO fill level (0 to 16), an abandoned frame counted each time,
       ``axis_tready`` high in the first cycle after the reset, then the queued frame delivered whole from bin 0
     - 0.6
   * - ``+test=reset_apb +seed=1``
     - ``presetn`` alone in mid-window while a frame drains: the frame intact, the partial frame discarded, an
       access started in the first cycle after the reset waiting for ``apb_pready``, register reset values,
       ``STATUS`` with ``CONFIG_OPEN`` and ``CORE_ACTIVE`` both high while the frame must still drain, and
       ``CORE_ACTIVE`` clear once it has been delivered, then a run on settings
       written afterwards, ``presetn`` held through a window of 256 invalid samples that gather behind a pending
       transfer (255 counted, the saturated count of one transfer), ``rst_fab_n`` under ``presetn``, and the three
       resets with ``test_mode`` high, where ``apb_pready`` rises at the first ``pclk`` edge
     - 0.1
   * - ``+test=reset_fab_held``, the third part of ``reset_fab``
     - ``rst_fab_n`` held with the core idle: ``STATUS`` 0x2 after 20 ``pclk`` cycles, an enable whose window of 16
       invalid samples is counted, and a disable that opens the configuration again. Still under the reset, a frame
       that waits in the queue with ``CORE_ACTIVE`` high after a disable and leaves whole from bin 0 after the
       release, then three frames that overrun and drop by the queue rule (512 overruns, one frame dropped), the
       head marked on every beat and the third frame compared
     - 0.1
   * - ``+test=reset_apb_load``, the third part of ``reset_apb``
     - ``presetn`` across the configuration load at 498 points: in each ``clk_core`` cycle from the ``CONTROL``
       write to the 20th cycle after it, at 0.3 and 0.7 of the cycle, with one trigger at each edge where the run
       enable may be high and one 5 cycles after ``presetn``. ``INVALID_COUNT`` at most 16 (0 for the late trigger),
       no ignored trigger, ``FLAGS`` and ``STATUS``, then an enable whose window of 16 is counted and a disable that
       clears ``CORE_ACTIVE``. A frame on settings written after the sweep is compared at the end
     - 1.4
   * - ``+test=reset_min +seed=1 +verilator+rand+reset+1``
     - From a start of all ones, the three resets at 80, 80 and 160 ns together and a ``STATUS`` read started as
       ``presetn`` rises, then each reset alone and all together across an event transfer and across a beat
       crossing the FIFO (with the abandoned count of each), ``rst_core_n`` at 16 points of a frame's drain, one in
       each cycle of a bin, each followed by a frame compared from its bin 0, ``rst_core_n`` across the
       configuration load, and a whole frame whose first trigger comes 17 ``clk_core`` edges after ``rst_core_n``
       rises, then a quiet phase with the run enabled
     - 0.9
   * - ``+test=reset_min +seed=2 +verilator+rand+reset+2 +verilator+seed+12``
     - The same from a random start
     - 0.9

The seconds are Verilator's processor times of the RTL on one thread, the best of five, about 7.4 s for all twelve
runs before ``reset_fab_held`` and ``reset_apb_load`` were added. Those two were timed alone in the same way for this
change, when the twelve runs with them took 12.7 s together. The bench also runs in the team's four-state simulator
(see ``tools/``) with the clock gate model ``tb/cells/sky130_fd_sc_hd__sdlclkp_4.sv`` and the kit's SRAM models,
where each run takes 0.2 to 0.7 s, build included, and the ``reset_fab`` and ``reset_apb`` runs with their third
parts about 1.1 s.

Faults of the run enable
~~~~~~~~~~~~~~~~~~~~~~~~

Two runs check the run enable against faults of release 3.0, which both fail there. The design file already holds
the twelve runs that the sign-off allows, so each follows the ``_dc`` part of a reset run in ``+then=`` (see DC
exclusion) and starts from its own power-on reset. Both read only the ports, so the sign-off also runs them on the
netlists.

``reset_fab_held`` follows Enable and disable and Result FIFO and the resets in :doc:`specification`, and
``STATUS`` in :doc:`interface`. A held ``rst_fab_n`` does not make the core active, so with ``rst_fab_n`` held and
the core idle, ``STATUS`` must read 0x2, the run enable must rise within 16 cycles of an enable, and a disable must
open the configuration again. Release 3.0 reads 0x3, opens no window and keeps the configuration locked. The rest of
the run keeps ``rst_fab_n`` held while frames complete, where the drain starts no bin. A frame in the queue keeps
``CORE_ACTIVE`` high after a disable and leaves whole from bin 0 after the release. With the drain stopped, every
column write of the next two frames overruns (Frame queue and overrun), and the third frame replaces the second. The
head is damaged before its first beat is written, so every one of its beats carries ``axis_tuser``, and the third
frame is compared with the model.

``reset_apb_load`` follows the paragraph of Enable and disable on ``presetn`` during the load and the effect of
``presetn`` in Resets. Each point resets all three domains, writes ``WINDOW_LENGTH`` = 16, ``PRESUM_COUNT`` = 8, a
coefficient and ``DC_EXCLUDE``, and enables. Call the ``pclk`` edge that ends the ``CONTROL`` write P. ``presetn``
falls in one ``clk_core`` cycle counted from P (cycle 0 runs from P to the first ``clk_core`` edge), at 0.3 or 0.7
of the cycle, and is held for 160 ns. Cycles 0 to 19 reach past the 16-cycle bound of the run enable. ``smp_valid``
stays low, and one trigger is sampled at an edge counted from P. The triggers take every edge from the 2nd up to the
17th (where the run enable must be high) or up to 4 cycles after ``presetn`` (after which it must be low), whichever
comes first, so that a window opens whenever the run enable rises. One more trigger, 5 cycles after ``presetn``,
must be ignored. Once a window could have ended, ``INVALID_COUNT`` must read at most 16, since a run that starts
uses the written length, and ``presetn`` may lose some of its events. The late trigger must leave it at 0. No
trigger may be ignored, ``FLAGS`` must agree with the count and ``STATUS`` must read 0x2. The point then writes the
length again, enables, and requires the next window of 16 to be counted and ``CORE_ACTIVE`` to clear after the
disable, so a window that never ends fails there. Every wait is bounded, and the sweep stops after six failing
points. On release 3.0 a ``presetn`` in cycle 4 or 5 opens a window of the reset length 256 for a trigger at edge 6
or 7.

Internal checks
---------------

Some rules live inside the block: the latency to the presum macro, the clock gates, the reset values and the copies that
a run starts from. Their checks are in ``tb/dph_tb_probes.sv``, a module that binds itself into ``dph_tb`` and reads the
design by hierarchical reference. The sign-off's bench must not reach inside the design, and its gate-level runs have no
hierarchy to reach, so ``design.json`` leaves this file out. ``make bench-probes`` builds the bench with it in
Verilator, as the sign-off builds the bench, and runs the twelve runs of ``design.json``. Every check is active in every
run, the ``idle`` check in the quiet phases of ``workload`` and ``reset_min``. A miss counts as a bench failure, so the
run ends with ``BENCH FAIL``, and each check prints its counts before the verdict.

The checks sample the design mid-cycle, at the falling edge of ``clk_core``, where every register holds what the
next rising edge samples. A gate passes that edge when its enable register is high, or ``test_mode`` is high, and a
gate on the trunk needs the trunk gate to pass it too.

.. list-table::
   :header-rows: 1

   * - Check
     - What it requires
   * - ``T_WB``
     - Bin 0 of every window is written into the presum macro exactly ``T_WB`` (6) edges after its trigger edge. The
       trigger edge is the one at which the input register sees ``smp_trigger`` rise, and the write is
       ``write_enable`` high with ``write_address`` 0 at the port pins of ``u_presum.u_sram``, at an edge of its clock
       pin. Every window that the sequencer starts (``start_q``) must have its write, and every such write must
       belong to a started window. A run that saw triggers and checked no shot fails.
   * - ``presum gate``
     - When the sequencer's busy register ``busy_q`` rises, the presum clock passes the next ``clk_core`` edge.
       The gate's enable register ``u_gate_presum.enable_q`` rises at the same edge as ``busy_q``, because both take
       the accepted trigger, and the cell's latched enable opens the clock one cycle after ``busy_q`` rose.
   * - ``gate``
     - Each regional gate (``u_gate_bank_0`` to ``u_gate_bank_7``, ``window``, ``fft_a``, ``fft_b``, ``peak``,
       ``fifo`` and ``presum``) passes every edge at which its region has work, as the next table defines it.
   * - ``idle``
     - No gated clock has an edge in a quiet phase: the trunk, the fourteen regional clocks, the read side's
       ``clk_fab_gated``, and the register file's clocks of ``WINDOW_LENGTH``, ``IRQ_MASK`` and each coefficient.
   * - ``reset``
     - Each of the 262 registers with an asynchronous reset holds its reset value 1 ps after the reset of its side
       falls at its pin, and again 1 ps after it is released. The reset synchronisers' own registers are judged at
       the fall only. A release is judged only after a fall, since a register whose reset pin has been low since
       time zero keeps its start value in simulation.
   * - ``config copies``
     - Whenever the run enable (``u_core_control.run_enable_q``) rises, the ``clk_core`` copies, that is the
       sequencer's window length and presum count and the window unit's 16 coefficients and ``DC_EXCLUDE``, equal
       the ``pclk`` registers as they stood 1 ps after the ``pclk`` edge at which ``ENABLE`` last rose.

.. list-table::
   :header-rows: 1

   * - Region
     - Work at an edge
   * - bank ``k``
     - a column write for bank ``k`` on the column bus (``column_valid`` with ``column_number[3:1]`` = ``k``), a
       read command for it (``read_valid`` with ``read_bank`` = ``k``), or any of the bank's ``write_valid_q``,
       ``read_enable_q``, ``macro_read_q`` and ``select_q``
   * - window
     - ``in_valid``, ``sample_valid``, ``part_valid`` or ``out_valid``, or the last step of the configuration load
       (``config_load`` in ``STEP_COEFF``), at whose end the coefficient copies are written
   * - fft_a
     - the window's output valid, or any valid of stages 1 and 2 (``stage1_busy``, ``stage2_busy``)
   * - fft_b
     - the valid out of stage 2, or any valid of stages 3 and 4
   * - peak
     - ``fft_valid``, the valids of ``dph_power``, and the peak picker's ``sample_valid``, ``held_valid``,
       ``finish``, a result step in progress, ``result_lead`` and ``result_valid``
   * - fifo
     - a write into the FIFO storage (``write_enable`` of ``u_result_fifo``)
   * - presum
     - ``start_q``, ``bin_valid_q``, ``bin_valid_delay_q``, an ignored trigger, the collection of the event counts
       (``event_collect``), ``config_load``, ``sequence_clear``, or one of the presum's ``stage2_valid_q``,
       ``stage3_valid_q`` and ``write_valid_q``

The list of reset values, ``tb/dph_tb_resets.svh``, is written by ``python3 tests/make_reset_checks.py``, which
elaborates the RTL with Yosys and takes every register with an asynchronous reset, its value and its reset net.
After you change the RTL, run it again, since ``make bench-checks-test`` fails while the list differs from the RTL.
It includes ``u_peak.result_lead``, ``u_window.part_valid``,
``u_result_fifo.fab_active_q`` and the enable register of each coefficient's clock gate.

``make bench-checks-test`` (``python3 tests/test_bench_checks.py``) shows each check failing once. It runs the bench
with the checks in the team's four-state simulator, from its unknown start, on the RTL and on copies of it with one
of the patches in ``tests/cases`` applied, and it checks that the reset list matches the RTL. The last column tells
whether the bench without the internal checks fails too.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - Run
     - Check that fails
     - At the ports
   * - ``presum_write_late``
     - one more register stage in front of the presum macro's write port
     - ``short``
     - ``T_WB``
     - passes
   * - ``presum_address_shift``
     - every presum write one address up, so that bin 0 is never written
     - ``short``
     - ``T_WB`` (no shot checked)
     - fails
   * - ``presum_request_late``
     - the presum request without the accepted trigger
     - ``short``
     - ``presum gate``
     - fails
   * - ``fft_request_late``
     - the ``fft_a`` request without the window's lead
     - ``short``
     - ``gate`` (``fft_a``)
     - fails
   * - ``trunk_store_inverted``
     - ``result_valid`` inverted in the trunk's request, a surviving mutant
     - ``workload``
     - ``idle`` (``clk_trunk``)
     - passes
   * - ``events_pending_inverted``
     - the ignored-count term of ``events_pending`` inverted, a surviving mutant
     - ``workload``
     - ``idle`` (``clk_trunk``, ``clk_presum``)
     - passes
   * - ``peak_lead_unreset``, ``window_part_unreset``, ``fifo_active_unreset``, ``coeff_gate_unreset``
     - the four lost resets among the surviving mutants, applied together
     - ``reset_min``
     - ``reset``, once for each register
     - passes
   * - ``run_enable_unsettled``
     - the run enable raised at the last load edge, without the four edges of settling, as in release 3.0
     - ``reset_apb_load``
     - ``config copies`` (window length 256 for 16)
     - fails

Review cases
------------

.. list-table::
   :header-rows: 1

   * - Case
     - Runs
   * - DR-1 presum clock stopped before the last bins were written
     - ``workload`` and ``short`` compare bins L-4 to L-1 of every column and need every frame drained, and the
       internal ``gate`` and ``presum gate`` checks hold the presum clock on from the busy register's rise to the
       last write
   * - DR-2 overrun flagged on odd columns
     - ``overrun`` (slow shots, overtaking column 0), ``workload`` (presum 16 back-to-back, no flag)
   * - DR-3 stalled stream froze the drain
     - ``stall`` (7,500-edge stall, every result once, flags cleared while idle)
   * - DR-4 stale select and valid after gating
     - every run compares every bin, consecutive bins included, with the model, and the internal ``gate`` check
       needs an edge while any valid or select register of a region is still high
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
     - ``stall`` (disable with a frame queued), ``reset_apb`` (``presetn`` while a frame drains),
       ``reset_fab_held`` (disable with a frame queued under ``rst_fab_n``)
   * - A held ``rst_fab_n`` leaves an idle core idle, and an enable under it starts a run
     - ``reset_fab_held``
   * - A ``presetn`` during the configuration load starts no run on the reset values and leaves no window open
     - ``reset_apb_load``, and the internal ``config copies`` check at every rise of the run enable
   * - Abandoned frames counted by the side that was not reset
     - ``reset_fab``, ``reset_core``, ``reset_min``
   * - Bin 0 of every shot written back ``T_WB`` edges after its trigger
     - every run (internal ``T_WB`` check, on every shot)
   * - No gated clock runs once the pipeline is empty
     - ``workload`` (disabled) and ``reset_min`` (enabled), in their quiet phases (internal ``idle`` check)
   * - Every register with a reset takes its value in reset and keeps it until released
     - every reset of every run, ``reset_min`` from a start of all ones and from a random start (internal
       ``reset`` check)

Coverage
--------

The sign-off's coverage check runs the twelve runs of ``design.json`` on the RTL, without the internal checks. In the
function sign-off of this bench (``signoff run signoff/dph_top.toml --only bench,mutants,coverage -j 4``) they reach
100% of the lines (827 of 827) and 99.4% of the branches (347 of 349), against a bar of 90% for each, with no code
excluded. The two branches not reached are the empty ``else`` arms of the register file's event and abandoned-frame
handshakes (``rtl/dph_regs.sv``, lines 325 and 367), taken when the synchronised request is high while ``settled``
is still low. No reset leads there. ``settle_q`` and the request's synchroniser share the register file's reset and
both take two ``pclk`` edges, so the synchronised request is never high before ``settled``. Only a start state that
no reset gives reaches these arms, and the bench judges nothing before its first reset, so they have no directed
case.

Mutants
-------

The sign-off's mutant check draws 30 mutants from all modules and 20 from the control logic. In the same function
sign-off the runs catch 27 of the 30 (26 needed) and 17 of the 20 (14 needed), with one of each proved equivalent
and two control mutants set aside by rule. The check runs the bench of ``design.json``, which may not reach inside
the design, so the same six survive. None of them changes what the ports show, and each now fails an internal check
(the patch of ``tests/cases`` that stands for it in brackets):

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why the ports show nothing
     - Internal check that fails
   * - ``u_peak.result_valid`` inverted in ``fifo_store_busy``, the trunk's request for the FIFO storage
     - The trunk runs while no result is valid, which costs power and changes no result.
     - ``idle``: ``clk_trunk`` runs in the quiet phase (``trunk_store_inverted``)
   * - The ignored-count term of ``events_pending`` inverted
     - The presum and trunk clocks run with no event pending, and the counts are still collected at every edge.
     - ``idle``: ``clk_trunk`` and ``clk_presum`` run in the quiet phase (``events_pending_inverted``)
   * - ``u_peak.result_lead`` never reset
     - A stale value after ``rst_core_n`` holds the trunk on until the peak region's next edge reloads it, before any
       result.
     - ``reset``, from an unknown or all-ones start (``peak_lead_unreset``)
   * - ``u_window.part_valid`` never reset
     - The window region is clocked for the configuration load after every ``rst_core_n``, before the first bin,
       and that reloads it. ``reset_min`` resets the core in each cycle of a bin and compares the next frame.
     - ``reset``, from an unknown or all-ones start (``window_part_unreset``)
   * - ``u_result_fifo.fab_active_q`` never reset
     - The register is reloaded from the synchronised core state at the first ``clk_fab`` edge in reset, before
       the ports depend on it.
     - ``reset``, at every ``rst_fab_n`` while the read side is active (``fifo_active_unreset``)
   * - Enable register of a coefficient's clock gate never reset
     - It runs on the free ``pclk``, which gives it at least four edges with no write request during ``presetn``, and
       the coefficient that it gates is held in reset meanwhile.
     - ``reset``, from an unknown or all-ones start (``coeff_gate_unreset``)

A start of all ones does not show these lost resets at the ports, because each register is reloaded in reset or
before its first use. The internal checks are run by ``make bench-probes``, not by the sign-off, so the sign-off's
figures stay at 27 and 17.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make bench``
     - 12 of 12 runs pass in Verilator
     - 4 min 15 s to build, 7.4 s to run
   * - ``make bench-probes``
     - 12 of 12 runs pass in Verilator with every internal check
     - 4 min 55 s to build, 9.2 s to run
   * - ``make bench-checks-test``
     - 8 of 8 tests pass in the four-state simulator
     - 14 s
   * - the twelve runs in the four-state simulator, without and with the internal checks
     - all pass
     - 4.9 s without and 5.6 s with the checks, builds included
   * - ``signoff run signoff/dph_top.toml --only bench,mutants,coverage -j 4``
     - ``SIGNOFF PARTIAL``, 3 passed: bench 12 of 12, coverage and mutants as above
     - 6 min 51 s, with bench (95 s) and coverage (101 s) beside mutants (411 s)

``presum_write_late`` and the four lost resets were also built into the Verilator bench with the internal checks, and
fail there as in the four-state simulator. The gate-level runs and the rest of the sign-off were not run for this
change of the bench, and the internal checks cannot run on a netlist, whose hierarchy is flattened.

DC exclusion
------------

The DC exclusion of ``PEAK_CONTROL`` (release 1.1) is tested by nine more cases, which the model writes into
``tests/cases/`` beside those of release 1.0, whose files it writes again bit for bit.

.. list-table::
   :header-rows: 1

   * - Case
     - What it adds
   * - ``dc_exclude``
     - frames with a dominant zero-Doppler bin, first with ``DC_EXCLUDE`` clear (``k`` is 0 in every bin) and then
       set (``k`` is the largest of 1 to 15, and ``P[0]`` is reported as zero where it is a neighbour of 1 or 15)
   * - ``short_dc``, ``stall_dc``, ``drop_dc``, ``config_dc``, ``flags_dc``, ``reset_core_dc``, ``reset_fab_dc``,
       ``reset_apb_dc``
     - the release 1.0 case of the same name with ``DC_EXCLUDE`` drawn at random in each phase of its configuration,
       a refused ``PEAK_CONTROL`` write while each phase runs, and the register's reset value after each reset

The sign-off allows twelve runs in the design file, so the new cases share runs with those of release 1.0. The
testbench takes further cases in ``+then=``, separated by commas. Once a part has ended, it returns its scoreboard,
drivers and stream checks to the state of a fresh run, reseeds its random numbers from ``+seed``, loads the next
case and runs it from its own power-on reset. Each part prints its own count of beats and frames. ``design.json``
lists these twelve runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Later parts
   * - ``workload`` and both ``reset_min`` runs
     - none
   * - ``short``, ``stall``, ``drop``, ``config``, ``flags``, ``reset_core``
     - the ``_dc`` case of the same name
   * - ``reset_fab``, ``reset_apb``
     - the ``_dc`` case of the same name, then ``reset_fab_held`` or ``reset_apb_load``
   * - ``overrun``
     - ``dc_exclude``

The release 1.0 cases keep their files, checks and seeds, and each second part compares exactly the beats of the same
case run alone. One check in ``config`` writes and reads 0x038 as an empty address, since 0x030 is ``PEAK_CONTROL``.
The sign-off timed the twelve runs at 23.6 s in run R22 (release 1.1.1), against its limit of 40 s, and
``design.json`` states 24 s.

Release 1.1.1 held these changes as patches on the release 1.0 sources, with a sign-off configuration of its own for
its ECO'd layout. Its coverage was 100% of lines and 99.4% of branches (352 of 354, the two register-file arms above)
and its mutants 27 of 30 and 17 of 20, with the same six survivors as release 1.0 (run R22). The one drawn mutant in
the changed ``take`` rule (``best_from_held`` stuck at 0) is caught. None lies in the zeroing of ``P[0]``, so
``signoff/dph_top.toml`` has a ``[[fault]]`` there, ``tests/cases/peak_dc_unzeroed.patch``, which takes the zeroing
out of ``rtl/dph_peak.sv``. The sign-off's fault check requires its bench check to fail on it; in run R22 it failed in
the ``short_dc`` part of the ``short`` run, where a beat matched no expected frame. The model's tests check that three
faulty pickers are caught by the rule's cases (one that keeps ``P[0]`` in the noise sum, one that searches from 0, one
that keeps ``P[0]`` as a neighbour).

The generator draws the bit once for each set of coefficients. Up to release 2.0 it drew the bit clear for
``stall_dc`` and ``reset_fab_dc``, whose phases share one set, so those two parts added nothing on the new logic.
From release 2.1 a case with one set of coefficients always sets the bit, since a clear draw would only repeat the
release 1.0 case. Both cases now set ``DC_EXCLUDE``, their stimulus and expected beats are written again by the model,
and every other case file comes out unchanged.

Release 2.0
-----------

Release 2.0 changes no function, so the locked bench, its cases and its expected beats are those of release 1.1.1.
Its RTL changes are clock gates. The ``pclk`` flags and each counter sit behind a ``dph_clock_gate``, and the read
data and the captured event counts behind a ``dph_clock_gate_direct``, whose latch takes an enable settled within the
same cycle. The presum gate has a root stage (``dph_clock_gate_rooted``), and the ``DC_EXCLUDE`` copy sits in the
window unit. RTL assertions state that the flags and no counter change while their gate is closed.

The locked bench never drops ``PSEL`` after a read's setup cycle, never holds ``PSEL`` without ``PENABLE``, and
writes no FLAGS or counter in a transfer that starts while ``presetn`` is low, so a fault in those enables could pass
it. ``make regs-test`` (in CI) runs ``tb/dph_regs_gates_tb.sv``, a bench of the register file alone, which compares
every port and the flags and counters at each ``pclk`` edge with a reference model of the register file as it was
before the gates, under random traffic, aborted reads, held setups, resets in mid-transfer, events in the cycle of a
clear, and saturation. It passes on the RTL in about a second and fails on three bad inputs in ``tests/cases``: a
read-data enable without its term for data still to clear, a flags request without its write term and a counter
request without the event take. A FLAGS or counter write that starts in reset cannot expose a fault, since both are
zero then and no event can be added before the write completes. While writing it, the bench found that the RTL
assertion on the ``WINDOW_LENGTH`` gate fired on a legal write that starts in reset. The assertion now leaves out a
request made in reset, which reaches no enable register.

The floorplan stage stops if a read-data pin of the presum macro is not on the macro's top edge, so that its read
registers are never placed far from their pins. It was seen to stop on a floorplan with the macro mirrored.

Release 2.1
-----------

Release 2.1 changes only ``irq``, which follows ``FLAGS & IRQ_MASK`` one ``pclk`` cycle late (see :doc:`interface`,
Interrupt). Apart from the case generator's rule above, the sources of release 2.0 stay as they are. At commit
f6a8dfa the changes of the RTL, the model and the testbench are patches in ``eco/``, which ``make eco-source`` applies
in name order to a copy of the sources under ``build/eco/source``. Release 3.0 folds them into ``rtl/``, ``model/``,
``tb/`` and ``tests/``, and the rest of this section describes them as release 2.1 built them. The build then writes the cases with the patched model and stops if any released case file
differs. ``eco/design.json`` lists the same twelve runs on the patched files, and ``signoff/dph_irq_eco.toml`` signs
off the ECO'd layout with them.

The patched model holds a register-level model of the interrupt: ``FLAGS`` set by events and cleared by W1C writes,
``IRQ_MASK`` writes, and ``irq`` as a register that takes ``|(FLAGS & IRQ_MASK)`` at each ``pclk`` edge, ANDed with
the synchronised reset. It writes the expected level of ``irq`` at each checked edge into the case ``irq_timing`` in
``tests/cases``, and the patched bench checks ``irq`` against it:

.. list-table::
   :header-rows: 1

   * - Case
     - Expected ``irq``
   * - An enabled flag is set
     - high exactly one ``pclk`` edge later (the release 2.0 bench accepted one or two)
   * - The cycle after the W1C write that clears the last enabled flag
     - still high
   * - A register read started after that write, at its end
     - low
   * - A W1C write clears one enabled flag at the edge at which another enabled flag's event arrives
     - high throughout, with no dip
   * - An ``IRQ_MASK`` write clears an enable at the edge at which its flag's event arrives
     - low throughout, with no pulse
   * - ``presetn`` asserted, and the first cycle after the release
     - low

The ``flags`` run also writes every ``IRQ_MASK`` bit with no flag set, reads ``FLAGS`` back as 0 and requires ``irq``
low. Without that check one drawn mutant survived in the ECO's configuration, ``u_regs.flags_q[3]`` stuck at 1 in
the ``irq`` term (run R34); with it the configuration catches 27 of 30 drawn mutants and 18 of 20 in control logic,
and that mutant fails the ``flags`` run with ``irq high with every IRQ_MASK bit set and no flag`` (run R35). The check
sets every enable at once, so it does not isolate one bit's term from the others.

The register file's own bench, ``tb/dph_regs_gates_tb.sv``, registers ``irq`` in its ungated reference in the same
way, so that ``make regs-test`` compares the patched register file edge by edge. The patched probes check at every
``pclk`` edge that ``irq`` is the last edge's ``FLAGS & IRQ_MASK`` ANDed with the synchronised reset, and the patched
unknown-output bench that ``irq`` is low while ``presetn`` is asserted.

The ECO's sign-off configuration plants ``tests/cases/irq_unregistered.patch``, which edits the ECO's RTL patch so
that ``irq`` is formed without its register, as in release 2.0. The bench must fail on it. Run against release
2.0's RTL, the patched bench fails in the ``flags`` run on the cases ``mask_rise``, ``clear_with_event`` and
``clear_read_back``.

``make irq-check`` (``scripts/check_irq.py``) checks the structure on the routed netlist. From the ``irq`` port it
follows buffers and inverter pairs back to the reset AND, in its ``and2`` form, its ``mux2`` form with A0 on a tie
cell's low output, or a ``nand2`` followed by an inverter. One input of the AND must come from a register whose clock
reaches ``pclk`` through buffers and inverter pairs with no clock gate, and whose D cone reaches every flag and mask
register and nothing else. The other input must be the synchronised ``pclk`` reset, the output of the second stage of
``u_reset_sync_pclk`` or of the cell that selects it or ``presetn`` under ``test_mode``. The check prints each cell
that it traced. ``make irq-check-test`` (``tests/test_irq_check.py``) sees it pass a small netlist of the ECO and one of the
structure that synthesis builds in release 3.0 (the register in ``u_regs``, an ``and2``, and the reset from an
inverting ``mux2i`` select through an inverter), and fail on small netlists with the register behind a clock gate, the
AND on ``presetn``, no AND, the AND fed from the OR instead of the register, and the ``mux2i`` select without its
inverter. Up to release 2.1 it also failed on release 2.0's routed netlist, which main no longer builds. The same test runs ``scan_shift.py`` and ``check_floorplan.py`` with ``--used-spares`` on a small ECO'd
layout. Both pass with the right list and fail on a list that names a functional cell, one that leaves out a wired
spare and one that is malformed, and the floorplan check also fails on a list that names a spare still tied.

At commit f6a8dfa ``make eco-checks`` runs the project's own checks on the patched sources and the ECO'd layout, each to
its end:

.. list-table::
   :header-rows: 1

   * - Check
     - What it runs
   * - ``eco-bench-probes``
     - the patched bench with its internal checks bound in, the twelve runs of ``eco/design.json`` in Verilator
   * - ``eco-regs-test``
     - the patched register-file bench against its reference, and its bad inputs
   * - ``eco-model-test``
     - the patched model's tests, the interrupt model included
   * - ``xcheck``
     - no unknown control output after the minimum resets, on the patched RTL and its synthesized netlist
   * - ``scan-sim``
     - a pattern shifted through every chain of the ECO'd netlist, against the chains that the ECO writes in the
       stitcher's form and its list of used spares
   * - ``check-floorplan-layout``
     - the floorplan, scan and spare rules on the ECO'd layout against the release 2.0 floorplan, with the used
       spares judged as functional cells
   * - ``clock-report``
     - the clock trees of the ECO'd layout with extracted parasitics
   * - ``idle-power``
     - idle against workload power of the ECO'd layout at ss and tt
   * - ``irq-check``
     - the structure of ``irq`` on the ECO'd routed netlist

Release 3.0
-----------

Release 3.0 kept release 2.1's function and its locked bench and cases, unchanged, and runs ``clk_core`` at 10.0 ns.
That bench passed nine of its twelve runs at 10.0 ns and all twelve at 13.333 ns (see Clock ratios). Both grades are
signed off on the same RTL and layout, ``signoff/dph_top_100.toml`` at 10.0 ns and ``signoff/dph_top.toml`` at
13.333 ns, whose design file ``design_75.json`` differs from ``design.json`` in the ``clk_core`` period alone
(``make grade-design-test`` compares them, and fails on a copy with one more run).

The project's own bench steps read the runs that fail at a period from ``signoff/pending``, in rows
``own:bench:PERIOD:RUN``. ``make bench`` and ``make bench-probes`` run every run, require a listed run to fail and
every other to pass, and fail on a listed run that passes, a row that names no run and a row they cannot read (``make
bench-misses-test`` shows each on a stand-in bench). Release 3.0 listed the three failing runs at 10.0 ns there.
``make bench-probes`` runs the probes at both periods, and the good-RTL test of ``make bench-checks-test`` runs every
run at both periods in the four-state simulator.

The probes record the result FIFO's fill at each reset assertion, as the ``clk_core`` side counts it, and print the
fills that each reset met. In release 3.0 the sweep of ``reset_core`` and ``reset_fab`` reached fills 0 to 14 and 16
at both periods, and fill 15 was out of its reach.

``make regs-test`` gains an ``irq`` fault of its own and a directed check that isolates each ``IRQ_MASK`` bit. For
each bit, with that mask bit alone set, the other flags leave ``irq`` low, and its own flag raises it one ``pclk``
edge after the flag is set and lowers it one edge after the clearing write. With every mask bit but one set, that
flag alone leaves ``irq`` low. It fails on ``irq`` without its register, ``irq`` clocked behind the FLAGS gate, an
``irq`` term that ORs every flag under any mask bit, and one with two mask bits swapped. The last two also fail the
random traffic at seed 1, so the directed check's gain is that it does not rest on the seed.

``make idle-power`` runs the idle and workload simulations at each ``clk_core`` period in ``IDLE_PERIODS`` (10.0 and
13.333 ns) and judges each period at ss and tt. It fails on a period list without 13.333 ns, a figure table that
misses a period and corner, and a ratio over 15% at the slower grade alone.

Release 3.0.1
-------------

Release 3.0.1 corrects the bench and leaves the design, its constraints and its layout as they are. Every step that
meets a core event is ordered in ``clk_core`` edges or by what the bench observes (see Clock ratios), and the twelve
runs pass at every period and phase of ``make bench-sweep``. ``signoff/pending`` lists no bench run, so the own bench
steps expect every run to pass at both periods.

The reset sweep gains two steps, 335 and 351 edges after the last column, and reaches fills 0 to 16 at both resets,
both periods and every phase pair of the bench sweep (42 assertions each). The probes fail unless it reaches 0 to 15,
every fill at which the drain can still write, as RR-17 asks. The 18 earlier steps keep their samples. A drain held
32 edges longer (``tests/cases/drain_start_late.patch``) loses fill 15 and fails, while the ports alone still pass.
Fill 15 holds with the drain up to 27 edges later and is lost at 28, which covers the 16 cycles that RR-17 allows.

.. list-table:: What was run for release 3.0.1 (run R42)
   :header-rows: 1

   * - Command
     - Result
   * - ``make bench-sweep``
     - 1,176 of 1,176 runs pass at 98 points, in 163 s with 8 side by side after a 12-minute build
   * - ``make bench-probes``
     - 12 of 12 runs pass at 10.0 ns and 12 of 12 at 13.333 ns with every internal check, fills 0 to 16 at both
       resets
   * - ``make bench-checks-test``
     - 9 of 9 tests pass in the four-state simulator
   * - ``make bench-sweep-test``
     - 8 of 8 tests pass
   * - ``make signoff`` (both configurations)
     - bench, gate-level runs, coverage, mutants and faults pass at both grades, and ``lock`` fails

Limits
------

A few rules cannot be told apart at the ports. A column write in the same cycle as the drain's read of its slot
counts the same as a drain that starts one edge later, so that case is covered by the sweep but not isolated. The
FIFO's fill is not visible, so after ``rst_core_n`` with no beat of an unfinished frame at the output the abandoned
count is only bounded to zero or one. The specification lets the run enable fall up to 4 ``clk_core`` cycles after
the ``CONTROL`` write that disables, but ``config`` still accepts a trigger up to five cycles after it, so a fall one
cycle late passes there. ``reset_apb_load`` holds the 4-cycle bound after ``presetn``. The
specification does not say whether a transfer that is pending when ``presetn`` is asserted is recorded after it, so
``reset_apb`` allows the ignored trigger and the abandoned frame that wait across ``presetn`` to be counted or lost,
and judges only the saturated count of 255 behind them. The counters' saturation is reached for
``INVALID_COUNT`` alone. Only the default ``DOPPLER_CMULT`` is simulated, and the model covers the other structure.
The internal checks name registers of the RTL, so they run on the RTL alone, and the sign-off's mutant and coverage
figures do not count them.

The run enable is not visible at the ports. In ``reset_apb_load`` a window whose events ``presetn`` has taken away
reads like no window, so the ports bound ``INVALID_COUNT`` by 16 and require an exact count only for the late
trigger and for the enable after each point. The presum count, the coefficients and ``DC_EXCLUDE`` that a run starts
with are not seen at the ports within the sweep. The internal ``config copies`` check covers them, and the frame at
the end of the run covers the last load. In simulation every bit of a copy takes its register at the same edge, so
the mixed values that a ``presetn`` close to a load edge can leave in silicon appear only as whole copies of the
written or the reset values.
