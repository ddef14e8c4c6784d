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
     - run ``stall``: ``axis_tready`` low for 7,500 ``clk_core`` cycles in mid-frame, every result once, a flag
       clear while idle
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
     - ``clk_core`` copies loaded at each enable, a core-active flag, and writes refused until the flag has been seen
       low. ``presetn`` changes the copies only during a load, and the run enable then stays low, because it rises
       only if the synchronised enable stays high for four edges after the last load edge.
     - runs ``config`` (triggers in the first five cycles after a disable, PSLVERR while active), ``reset_apb``
       (``presetn`` alone in mid-window) and ``reset_apb_load`` (``presetn`` in every cycle of the load)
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

Review of the revised clock plan
--------------------------------

The revised clock plan was reviewed before the flow work by working its stages through the ss, tt and ff Liberty
tables with the budget script, and by reading the tree script, the constraints and the gating against it. The fix
column says how the plan and the flow answered each case, and in which run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - A ``clkinv_16`` repeater budgeted from the table rows for a sharp input edge gives 0.25 ns for 0.8 mm of met3.
       At the edge that the stage before it really passes on, the same stage takes about 0.32 ns with the late
       derate.
     - serious
     - Handled. The budget script walks every stage at the transition that the stage before it delivers (0.23 to 0.33
       ns into the trunk inverters), and budgets 0.39 to 0.53 ns for each 1 mm stage with its wire, taps and
       polarity inverters.
     - clock report on the final routed layout (each trunk stage against its budget)
   * - CR-2
     - Gate lines budgeted for the gate cell alone leave out the driver behind it. An ``sdlclkp_4`` with a
       ``clkbuf_16`` after it takes 0.6 to 0.75 ns, not 0.45 ns.
     - serious
     - Handled. Each regional gate is cloned among at most 16 registers or SRAM clock pins with no driver between
       them, and the clone stage is budgeted with those pins, their wire and the leaf's edge (0.66 ns).
     - clock report on the final routed layout (insertion for every region, SRAM clock pins included)
   * - CR-3
     - At the typical corner a clone's ``sdlclkp_4`` gives its 16 registers an edge of about 0.19 to 0.28 ns, and
       0.16 ns even with only 5 um of wire to each register. The sign-off limits the slew at register clock pins to
       150 ps at that corner. A ``clkbuf_4`` feed with 16 registers fails in the same way.
     - serious
     - Fixed in run R11. Each clone and each feed clocks at most eight registers within 60 um, and an SRAM clock pin
       counts as three. The sign-off's clocks check passes, with a worst register clock-pin slew of 133 ps at tt
       (run R12).
     - sign-off clocks check (clock-pin slew at tt)
   * - CR-4
     - The insertion budget of 3.84 ns leaves out two known terms. The constraints give ``clk_core`` a ``buf_2``
       driver, which timing adds ahead of the trunk gate and the root buffer (about 0.1 ns at ss), while the budget
       takes the port as an ideal 0.15 ns edge with no delay. The budget also reads wires from the platform's model,
       which reads the clones' clock pins about 0.1 ns early against the maximum extraction rules that the tree stage
       and sign-off use. With both the latest sink lies at about 4.0 ns.
     - serious
     - Fixed. The budget now starts from the port's ``buf_2`` (0.30 ns). It still takes the wires from the platform's
       model, which reads each 1 mm trunk stage 0.08 to 0.15 ns slower than extraction, so the budget is an upper
       bound; the tree stage estimates from the extraction rules, and the clock report gives each stage measured.
     - clock report on the final routed layout (insertion and the trunk gate's clock pin)
   * - CR-5
     - With every gate off, the root buffer's side still toggles every cycle. It now holds the presum branches with
       their 2 ns of delay cells, ``clkbuf_16`` branch and leaf drivers, the clock pins of every presum clone and the
       free-running feeds, where the first pass had one presum gate. The first pass read 1.18 mW at idle, 0.23 mW
       below 15% of the workload, and this added load comes to about 0.2 mW or more at tt.
     - serious
     - Fixed. The root buffer, the free-running feeds and the presum leaves are small cells, and one buffer drives
       the presum leaves in the 500 x 120 um strip above the presum macro, with one chain of delay cells ahead of
       it. The branches of clkbuf_16 and clkbuf_8 that this replaced drew about 0.1 mW at idle.
     - ``make idle-power``
   * - CR-6
     - The branches and leaves are balanced on placement estimates before routing, and nothing balances them again.
       Branch wires that detour between the banks and around the power stripes move whole leaves after routing, and
       a routed trial of this tree read a gate spread over the 0.25 ns target. The presum clones share only the port
       with the trunk-fed clones, so their late arrival against another clone's early one differs by about 0.3 ns.
     - serious
     - Partly fixed. The estimate from the extraction rules reads every trunk stage about 0.02 ns slow against
       extraction (runs R12 to R14), so a branch or leaf that crosses fewer stages is padded 0.02 ns less for each.
       Resizing the leaf drivers and the delay cells on the extracted layout was tried in the ECO stage and left the
       spread within 0.02 ns of where it was, since each change moved the other branches on its trunk stage; it was
       not kept. The spread meets its 0.25 ns target; the 0.15 ns aim of the revised plan is not reached.
     - clock report on the final routed layout (gate spread and the late-against-early window)
   * - CR-7
     - The leaves are padded to align the clock pins of the clones and feeds, not the registers behind them. At ss the
       last stage takes 0.41 ns for a clone of 4 registers, 0.66 ns for one of 16 and 0.34 ns for a ``clkbuf_4``
       feed of 4, so the trunk-only registers and small groups arrive up to about 0.3 ns early. This adds to the
       gate spread, and the plan's skew budget of 0.50 ns does not show it.
     - moderate
     - Handled by measurement. Clones and feeds hold at most eight registers, so the last stage varies by about
       0.1 ns, and the clock report reads the skew over every sink at 0.39 to 0.45 ns on the routed layouts of runs
       R11 to R14.
     - clock report on the final routed layout (skew over every sink), sign-off clocks check (port registers)
   * - CR-8
     - The padding and the leaf sizes are chosen at ss only. A ``clkdlybuf4s50_1`` is 2.5 times faster at ff than at
       ss, while the wire-loaded trunk is 2.2 times faster, so clones behind the root buffer and behind padded early
       branches arrive about 0.1 ns early at ff. With 5% early and late derates on the path that the two sides do not
       have in common, the hold window between the root side and the trunk side is about 0.25 ns.
     - moderate
     - Handled. The flow repairs hold at both corners after the tree, after global routing and in the ECO, and the
       sign-off's hold at ff passes in both modes (+0.09 ns, run R12).
     - sign-off hold at ff in both modes
   * - CR-9
     - An SRAM clock pin shares a clone with up to 13 registers, so it receives an edge of about 0.44 ns at ss. The
       macro's tables end at 0.04 ns, so its timing is read off their edge, and its own limit of 0.5 ns leaves little
       room after routing.
     - moderate
     - Fixed. An SRAM clock pin counts as three registers in a clone of at most eight. The sign-off's electrical and
       macro checks pass (run R12). The macro timing stays an estimate.
     - sign-off electrical checks, clock report on the final routed layout (macro arrivals by region)
   * - CR-10
     - Each region's single enable register now drives every clone's enable pin across the region, 80 or more in the
       largest regions and twice that after CR-3.
     - minor
     - Handled. The register is moved to the middle of its region and repair buffers the net. It is launched at the
       trunk-only latency and captured at the clone's clock pin about 0.5 ns earlier, which leaves more than 10 ns for
       a buffer tree of about 1.5 ns. Hold is met because the capture edge is the earlier one.
     - sign-off gating slack at ss and ff, the bench's gate assertions
   * - CR-11
     - In ``shift`` mode ``test_mode`` opens every clone and the trunk gate through SCE, and the chains shift at 25 MHz
       through the same tree. Chains stitched by location cross between the root side and the trunk side, and between
       feeds and clones.
     - minor
     - Handled. The tree is the same in both modes, and the 40 ns period relaxes every setup path. The routing and ECO
       stages lift the case analysis on ``test_mode`` and ``scan_en``, so that hold repair sees the shift paths with
       the early sides of CR-7 and CR-8.
     - sign-off hold at ff in ``shift`` mode, ``make scan-sim``
   * - CR-12
     - A clone behind an odd number of inverters would pass the clock's falling edge to its registers. The tree script
       and the clock report both take the earlier of a pin's rise and fall arrivals, so such a clone would look
       balanced.
     - minor
     - Fixed. The clock report fails on any register or SRAM clock pin that the clock's falling edge reaches, and
       ``make checks-test`` shows it failing on a layout with one leaf buffer made an inverter.
     - clock report on the final routed layout
   * - CR-13
     - The specification's clock section still describes a trunk at double width and spacing to a central hub, the
       presum gate on a padded free-running branch, and a budget of 3.7 ns with a 0.45 ns gate and a 1.0 ns local
       tree. The routing now keeps the trunk at default width and spacing.
     - minor
     - Fixed. The specification's clock section gives the structure in brief and refers to the clock plan for the
       tree, its budget and the measured latencies.
     - reading of the specification against the clock plan

Review of release 2.0
---------------------

Release 2.0 keeps the function, pins and outline of release 1.1.1 and re-implements the block for idle power at ss
1.60 V 100 C. Its plan was read against the statement of work, and the power changes chosen from the breakdown of run
R23 were reviewed before their layout by a reviewer who had no part in them, once as first written and once after the
rework. The first rows are the plan's own points.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - Folding release 1.1 removes ``signoff/dph_dc_exclude.toml``, which held the qualified crossing from
       ``u_regs.dc_exclude_q``. Without it the crossings check fails at the first full run, which CI does not reach.
     - serious
     - The crossing moved into ``signoff/dph_top.common.toml``. Its reason was read again once the copy moved into
       the window unit: it loads with the coefficient copies, after the synchronised enable has risen.
     - sign-off crossings check in the release run
   * - RR-2
     - A power change could stop registers that must see an input while idle: bin 0 is the sample at the trigger's
       own edge, and an enable or a reset release must be seen with no shot running.
     - serious
     - The 68 free-running registers (input registers and delay stage, trigger logic, the trunk and presum gates'
       enable registers, reset and enable synchronisers, load sequence) keep the free-running clock. Only the presum
       clones' branch goes behind the root copy of their own gate.
     - clock report (68 free-running registers), every bench run on the RTL and both netlists
   * - RR-3
     - A new ``clk_core`` gate or stage adds its delay to the insertion: the trunk gate stage costs about 0.47 ns
       against 0.38 ns of margin to the 4.0 ns limit, and a gate ahead of the clones also moves their spread.
     - serious
     - The presum gate's root copy stands after the padding that the presum branch needed anyway, which gives its
       delay back, and it is left out of the spread and counted in the insertion.
     - clock report on the final routed layout (insertion, spread, the root copy's own line)
   * - RR-4
     - Spare registers added after synthesis could stay off the scan chains, on a free-running clock, or with a
       floating input, and the rule that every register is on a chain would fail.
     - serious
     - Spare registers are scan registers on their region's gated clock, with D tied, stitched into their region's
       chain before the chains are ordered.
     - floorplan check (spares), ``make scan-sim``
   * - RR-5
     - Idle power measured with the sample inputs at zero leaves out the input registers and the logic they feed,
       which the front end drives at every cycle: 0.16 mW at tt in release 1.1.1.
     - moderate
     - The idle bench drives random valid samples at every ``clk_core`` cycle, and the check judges ss and tt.
     - ``make idle-power`` (run R23 and the release run)
   * - PR-1
     - Presum gate's root copy: does it pass exactly the clones' edges? Both latches take the same enable register's
       output in their low phase, which the register's launch (about 3.4 ns at ss) reaches while both are closed.
     - none
     - No fault found. Reset clears both latches only while transparent, so no glitch, and ``test_mode`` opens both.
     - gate-level runs of every bench run, ``make scan-sim``, sign-off gating checks
   * - PR-2
     - The saving first claimed for the root copy (0.38 mW at tt) was gross: the presum leaves also drove the
       free-running feeds, which the change rebuilt on a branch and leaves of their own.
     - moderate
     - The free feeds hang straight from a ``clkbuf_16`` free branch with no leaf level, and the net saving is measured.
     - ``make idle-power`` by class, runs R25 and R26
   * - PR-3
     - With the split at the root, the free-running and presum sides shared only the root buffer, which widened the hold
       window between them at ff, where the sample paths into the presum would take hold cells that toggle at idle.
     - moderate
     - The split moved into the strip after the shared padding. Each side keeps about 1.8 ns of its own at ss (0.8 ns
       in release 1.1.1), hold is met, and no hold cell sits on the sample paths (SR2-9).
     - sign-off hold at ff in both modes
   * - PR-4 to PR-6
     - The free branch was a ``clkbuf_8``, the clock report filed the root copy under an odd region and showed no line
       for it, the power classes counted it with the trunk, and the clock plan and specification described the old
       root side.
     - minor
     - ``clkbuf_16`` free branch, the root copy filed under presum and given its own line in the clock report and the
       power classes, documents corrected.
     - clock report and ``make idle-power`` on the final layout
   * - PR-8
     - Trees of ``clkbuf_4`` and ``clkbuf_8`` for ``pclk`` and ``clk_fab`` repeat run R14, which saved nothing and
       added 0.37 ns of ``pclk`` insertion.
     - moderate
     - Dropped. The tree builder keeps ``clkbuf_16``; the ungated ``pclk`` registers hang behind ``clkbuf_4`` feeds.
       ``clk_fab``'s 26 ungated registers stay on the tree's leaves, since feeds there took ten cells and drew no less.
     - clock report and ``make idle-power`` on the final layout
   * - PR-9, PR-10
     - ``pclk`` flags and counters gate: every case of change was worked and covered, but the first assertion only
       restated the request.
     - minor
     - The assertions state the property: no change of the flags or a counter while its gate is closed.
     - RTL assertions in every bench run, ``make regs-test``
   * - PR-11
     - One gate over 102 registers adds a tree level, and no bench run writes FLAGS or a counter across a presetn
       release.
     - minor
     - The flags and each counter have their own gate. The locked bench cannot take the reset case, so
       ``make regs-test`` drives it against a reference model; its own analysis shows such a write cannot expose a
       fault there, since the registers are zero and no event can arrive first.
     - ``make regs-test``
   * - PR-12, PR-13
     - ``DC_EXCLUDE`` copy in the window unit and the presum read registers over the macro's read pins.
     - minor
     - No fault found. The floorplan stage fails if a read pin leaves the macro's top edge, and the specification says
       that the core of release 1.1.1 is kept.
     - sign-off bench and crossings checks, ``make read-path``
   * - PR-14
     - The reviewed changes alone projected about 14.2 to 14.6% at ss, which misses 13.5%.
     - moderate
     - The second round gated the ``pclk`` read data and event counts as well (SR2 rows).
     - ``make idle-power`` at ss and tt
   * - SR2-1
     - The direct gate's source was missing from ``design.json``, so the sign-off's mutants could not read the RTL.
     - serious
     - Added.
     - sign-off function checks
   * - SR2-2, SR2-3, SR2-6
     - Direct gates on the ``pclk`` read data (enable ``apb_psel | (|read_data_q)``) and event counts (enable
       ``event_take``): function against the old registers in every APB and handshake case, the latch's setup and
       hold against the APB budgets, glitches, test mode, equivalence.
     - none
     - No fault found.
     - ``make regs-test``, sign-off slack at ss and ff, equivalence
   * - SR2-4
     - The read-data gate is the first gate fed straight from an input port, and its clock pin is about 1.4 ns ahead
       of the mean ``pclk`` arrival against which the port budgets are set.
     - moderate
     - Checked with the sign-off's timing and clock checks on the routed trials, which passed.
     - sign-off slack and clocks checks
   * - SR2-5
     - No bench run drops PSEL after a read's setup or holds PSEL without PENABLE, so a read-data enable without its
       data term would pass the sign-off's bench.
     - minor
     - ``make regs-test`` drives both and fails on that enable, on a flags request without its write term and on a
       counter request without the take.
     - ``make regs-test``
   * - SR2-7 to SR2-16
     - The event-counts tree could lengthen ``pclk`` insertion, documents lagged, the ECO's presum centring could move
       the free-running registers, and the read-pin guard had never been seen to fail.
     - minor
     - ``pclk`` insertion is read on the final layout; the ECO sizes only a delay cell behind the root copy; documents
       corrected. The read-pin guard stopped the floorplan stage in a trial with the presum macro mirrored (``MX``):
       ``gates: presum pin dout1[0] is not on the macro's top edge``.
     - clock report on the final layout

Review of release 2.1
---------------------

Release 2.1 changes only ``irq``, which it takes from a register on the free-running ``pclk``, built from spare cells
of the routed release 2.0 layout by a change of metal alone (see :doc:`specification`, Interrupt). The rows are the
cases found in its review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-9
     - No AND gate lies within reach of a spare register. The east end's single ``and2_2`` sits in a cluster without a
       register, 550 to 680 um from the spare registers, and a ``sdfxtp_1`` output cannot drive that wire within the
       1.0 ns slew limit.
     - serious
     - The AND is made in the register's own cluster from its ``mux2_2``, with A0 on the cluster's low tie, A1 on the
       register's Q and S on the synchronised reset. The ``nand2_2`` and ``inv_2`` form is accepted too.
     - sign-off slew and capacitance checks on the ECO'd layout, ``make irq-check`` (both passed in runs R34 and R36)
   * - RR-10
     - The ``irq`` port is driven by a buffer that the flow inserted, behind a chain of buffers and an inverter pair
       from the OR, so the AND cannot sit at the port, and a check that looks for it there fails.
     - moderate
     - The port buffer stays in its place, and the AND drives the chain in front of it. The structural check passes
       through buffers and inverter pairs.
     - ``make irq-check`` on release 2.1 (passes) and 2.0 (fails, ``make irq-check-test``), sign-off port checks, runs
       R34 and R36
   * - RR-11
     - The own checks read the chains and placement of release 2.0. The scan-shift simulation would count the used
       register as a free spare of the ``clk_fab`` chain, and the floorplan check would fail it on the spare rules.
     - moderate
     - The ECO writes its chains in the stitcher's form and a list of the spares that it used, which ``make
       scan-sim`` and the floorplan check read (``--used-spares``) to judge a used spare as a functional cell.
     - ``make scan-sim`` and the floorplan check on the ECO'd layout, runs R34 and R36
   * - RR-12
     - ``irq`` falls one ``pclk`` cycle after the write that clears its last flag, where release 2.0 let it fall
       within the access. An interrupt routine on a level-sensitive controller that returns within that cycle is
       entered again with nothing to serve.
     - moderate
     - The interface states the fall time and asks the routine to read a register back before it returns. A
       register fed from the next state of the flags and the mask would keep the old timing, but those registers are
       gated, and it needs about a dozen multiplexers that the spare cells do not hold.
     - bench checks of ``irq`` in the cycle after a clearing write and after a read-back, runs R34 and R36

Review of release 3.0
---------------------

Release 3.0 runs ``clk_core`` at 10.0 ns with release 2.1's function, ports, die and pins, and is laid out anew. Its
plan was read against the statement of work and against release 2.1's worst paths at 10 ns. The rows are the cases
found in that review, with what the release did about each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-13
     - The worst paths are loops, where a register cannot go. Release 2.1's worst path at 10 ns (-2.54 ns) ends at
       ``u_fft.g_radix2.u_stage2.delay_re[0]``, inside the butterfly's feedback, and the picker's ``total`` is
       a loop taken every cycle.
     - serious
     - The timing study sorts every path end below +0.6 ns as a loop, into a loop or feed-forward. Synthesis at the
       10 ns clock builds every sum in those loops with a carry network for speed, and no register is added in any
       loop.
     - timing study, run R37; sign-off slack on the 3.0 layout at 10 ns, runs R38 and later; the bench on the
       unchanged registers
   * - RR-14
     - The peak picker uses all 16 cycles of a bin, so a cut that adds a step hands the converter and step counter
       to the next bin under the workload.
     - serious
     - The picker keeps its schedule and its registers. Its 45-bit sums are built for speed by synthesis (output at
       5.7 ns at 10 ns, against 9.2 ns when built for 13.333 ns).
     - the workload run, with the picker's assertion that no bin finishes during the steps of the bin before (in
       ``dph_peak``, active in every run); synthesis estimate in run R37
   * - RR-15
     - A path cut at 8.5 ns of data path leaves no room, since layouts move by about 3%, and enable flops and
       clock-gate enables have less time than a plain register.
     - moderate
     - The study lists enable flops and clock-gate enables as groups of their own, and the layout is judged by its
       placed timing before the clock tree.
     - timing study (R37); placed timing of run R38 (-0.29 ns recovery before the reset tree, +0.04 ns on
       ``clk_core`` with ideal clocks, both within 5% of the period)
   * - RR-16
     - Idle power judged at 100 MHz alone would pass a layout at 16.5% at 75 MHz, though release 3.0 replaces 2.1 in
       75 MHz systems.
     - moderate
     - The idle bench and the power script take the period as a setting, and the check judges both periods at ss
       and tt.
     - ``make idle-power`` at 10.0 and 13.333 ns, and its bad-input tests in ``make checks-test``
   * - RR-17
     - The locked reset sweep covers result FIFO fills 0 to 15 only while the drain path stays within 16 cycles of
       release 2.1's.
     - moderate
     - No cycle is added to the drain path (4,158 cycles at the ports at 10.0 ns against 4,155 at 13.333 ns, the
       difference being the FIFO crossing). A probe records the fills that the sweep reaches. From release 3.0.1
       two more steps reach fills 15 and 16, and the probe requires 0 to 15, which holds with the drain up to 27
       cycles later.
     - the reset sweep's fill probe in ``make bench-probes``; the frame drain figure of the workload run; run R42
