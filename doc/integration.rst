Integration notes
=================

``dph_top`` is a hard block on sky130hd, a strip of 4,960.6 x 1,248.5 um with its long axis east-west. Its signals
and clocks are routed on met1 to met4, and its power grid ends in supply straps on met5. The nine SRAM macros sit
inside the outline. Every signal pin is on met3 on one of the two short edges, so you can abut other blocks along the
long edges. The ports, registers and their behaviour are specified in :doc:`interface`.

The figures below come from the views of release 3.0.2's layout, the layout of run R43 (commit ce734cd), written and
read back by ``make views`` on that layout. Release 3.0.2 runs ``clk_core`` at 10.0 ns (100 MHz) and also replaces release 2.1 in 75 MHz systems, so
the same layout is signed off at both grades, at 10.0 ns and at 13.333 ns. Where a figure depends on the grade, both are
given. Figures that name run R30 or R36 are those of release 2.0 or 2.1, kept for comparison.

The block in the chip
---------------------

The block sits in a strip between the laser transmit controller to the north and the processor's memory to the
south. The sample interface, ``clk_core`` and the west scan ports face the front end on the west edge. APB, the
result stream, their clocks and resets and the east scan ports are on the east edge. The block keeps its cells 5.44
um inside the long edges and 10.12 um inside the short edges, and only its pins reach the outline, so the neighbours
to the north and south can abut it.

Do not route over the block below met5. The LEF obstructs li1 and met1 to met4 over the whole outline. On met5 the
block has only its 91 supply straps, each 1.6 um wide with 12.0 um between neighbouring straps, and chip wires on
met5 can pass over the block between them.

The block needs the following from the chip around it:

* ``VDD`` and ``VSS`` on every one of its met5 straps (see Power).
* ``clk_core`` on the west edge, and ``pclk`` and ``clk_fab`` on the east edge, with the chip's clock trees balanced
  against the insertion delays in the clock table.
* Inputs that meet the budgets of the pin table with a driver no weaker than ``sky130_fd_sc_hd__buf_2``, and no more
  than 15 fF on each output. The budgets were closed with these two figures.
* Each reset held for at least its minimum length.
* ``test_mode`` and ``scan_en`` tied low in functional use, and driven by the chip's test access in scan.

Pins
----

Every signal pin is a met3 rectangle of 0.8 x 0.3 um at the edge of the outline. The y position is measured from the
south edge. From release 2.0 the flow holds every pin at the position that it had in release 1.1.1
(``flow/footprint_release_1_1_1.txt``), and ``make footprint-check`` compares the LEF with it. It finds no
difference in the LEF of run R43. A budget is the latest arrival of an input after its clock edge, or the time that an
output needs outside the block before the next edge, and counts from the mean clock arrival at the block's registers.
A reset's budget is the bound on its path inside the block. A pin tied to a value is held there by case analysis in
that mode. The budgets are the same in both grades. The table is generated from the LEF and the SDC of the views by
``make pin-table``.

.. include:: pins.inc

Clocks
------

The three functional clocks are asynchronous to each other, and every crossing inside the block passes a
synchroniser. In scan shift the chip drives the 25 MHz scan clock onto all three clock ports. The insertion delay is
the block's delay from the clock pin to its registers' clock pins as the timing models give it without derates, over
the range of input transitions and loads that their tables cover.

.. list-table:: Clocks, run R43
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Insertion at ss (ns)
     - Insertion at ff (ns)
   * - ``clk_core``
     - the front end's sample clock from the chip clock generator
     - 10.0, or 13.333 in the 75 MHz grade
     - 3.03 to 3.81
     - 1.10 to 1.33
   * - ``clk_fab``
     - the stream fabric clock
     - 20.0
     - 1.72 to 2.33
     - 0.61 to 0.84
   * - ``pclk``
     - the APB clock
     - 40.0
     - 2.09 to 2.89
     - 0.76 to 1.02
   * - scan clock
     - the chip's test access, on all three ports
     - 40.0
     - as above, with every clock gate open
     - as above

The block's ``clk_core`` insertion meets its 4.0 ns target, as :doc:`clock_plan` gives by region, and setup and hold
are met inside the block at every corner and in both grades with these delays. The port budgets count from the
block's own mean arrival, so clock the chip's registers that talk to the block about as late as the block's
registers, or bring the clock to the block's pin correspondingly earlier. The timing models include the insertion
delay in every arc, so a timing run of the chip shows the result directly.

Resets
------

Each reset is active low, asserted asynchronously and released through a two-stage synchroniser in its own domain.
The three resets may be asserted and released in any order. The table gives what you see at the ports when one
domain is reset alone. The full effect is in :doc:`specification`.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - At the ports, when asserted alone
   * - ``rst_core_n``
     - 80 ns
     - A beat that is valid on the stream stays valid until the sink takes it. Beats may still be presented at the
       first two ``clk_fab`` edges after ``rst_core_n`` falls. After that, no further beat comes until both
       ``clk_core`` and ``clk_fab`` are out of reset. The APB registers keep their values. Queued frames and pending
       events are lost, and a frame that was being delivered is counted as abandoned. The next beat is bin 0 of a
       new frame. While ``ENABLE`` is set, triggers are ignored until the configuration has been loaded again, at
       most 16 ``clk_core`` cycles after the pin rises.
   * - ``rst_fab_n``
     - 80 ns
     - ``axis_tvalid`` is low while the reset is asserted. The rest of the frame being delivered is discarded and
       counted in ``ABANDONED_COUNT`` if the frame's last result had not yet entered the result FIFO, and the next
       beat is bin 0 of the next queued frame.
   * - ``presetn``
     - 160 ns
     - Every register returns to its reset value, so ``ENABLE`` clears, the core stops after its open window and
       ``irq`` is low. ``apb_pready`` is low until the third ``pclk`` edge after the pin rises, and an access that
       started meanwhile waits. Complete frames are still delivered on the stream.

Scan
----

Every register except the SRAM contents is on one of six chains, and each chain holds registers of one clock only,
so no lockup latch is needed. The chains were stitched by location after the first global placement of release
3.0.2's own layout, so generate the patterns from its netlist rather than reuse those of release 3.0 or 2.1.

.. list-table:: Scan chains, run R43, spare registers included (see Spare cells)
   :header-rows: 1

   * - Chain
     - Clock
     - Scan in
     - Scan out
     - Length (registers)
   * - core 0 to 3
     - ``clk_core``
     - ``scan_core_in[3:0]``
     - ``scan_core_out[3:0]``
     - 1,383, 1,383, 1,383, 1,383
   * - pclk
     - ``pclk``
     - ``scan_pclk_in``
     - ``scan_pclk_out``
     - 509 (503 in release 2.1)
   * - fab
     - ``clk_fab``
     - ``scan_fab_in``
     - ``scan_fab_out``
     - 106 (105 in release 2.1)

.. list-table:: Scan settings
   :header-rows: 1

   * - Phase
     - ``test_mode``
     - ``scan_en``
     - Resets
     - Clocks
   * - shift
     - 1
     - 1
     - held high
     - 25 MHz on all three ports, 12 ns budget on every port
   * - capture
     - 1
     - 0
     - held high
     - the capture pulses of the pattern
   * - functional use
     - 0
     - 0
     - as in the Resets table
     - the functional clocks

``test_mode`` opens every clock gate and takes each reset straight from its pin, past the synchroniser, so a pattern
can also drive the resets. The shift constraints are ``shift.sdc``. No SDC is delivered for capture, so you check
capture timing with your own constraints.

No timing model of the shift mode is written, and the Liberty views time the functional mode only. To time scan
shift at the chip level, you time the block flat. Read ``dph_top.v`` in the chip's netlist, annotate the block's
instance with the SPEF of each corner and apply ``shift.sdc`` to it, all of which are among the views. Read the SDC as
described under Views.

Power
-----

The block has one supply, ``VDD`` at 1.8 V, and ground ``VSS``. Both are pins on met5 only, as 45 and 46 straps that run
east-west from x = 10.12 um to x = 4,950.52 um. Join the chip's met5 straps to them at the same y positions, either
across the block or onto their ends at the short edges. The met4 stripes below are no pins, since the LEF obstructs
met4 over the whole outline.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of one net (um)
     - Position
   * - met1
     - east-west
     - 0.48
     - 5.44
     - on the cell rails, at every row edge
   * - met4
     - north-south
     - 1.6
     - 54.28
     - within the core, y = 5.44 um to 1,243.04 um
   * - met5
     - east-west
     - 1.6
     - 27.2
     - ``VSS`` centred at y = 19.04 um and ``VDD`` at y = 32.64 um, then every 27.2 um, the pins

The SRAMs' own met4 supply pins are joined to the met5 straps that pass over them. The figures below are for the
sustained workload (presum 16, 256 bins and back-to-back triggers) and for idle: all three clocks running, ``ENABLE``
set, no trigger, and random samples with ``smp_valid`` set every cycle. Each is given at both ``clk_core`` periods.
The statement of work judges idle power at ss 1.60 V 100 C, and tt is given beside it. The SRAMs have a typical view
only, so every figure that rests on them is an estimate, and in the sign-off each active SRAM is counted at 8 mW at
13.333 ns and at 10.7 mW, the same figure scaled, at 10.0 ns.

.. list-table:: Power, run R43
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - whole block at tt, workload, with the nine SRAMs counted as above
     - 114.1 mW (about 63 mA) at 10.0 ns and 85.5 mW (about 48 mA) at 13.333 ns, estimates
     - sign-off of each grade
   * - standard cells, workload, at ss and at tt
     - 10.47 mW and 12.75 mW at 10.0 ns, 7.99 mW and 9.67 mW at 13.333 ns, estimates
     - ``make idle-power``
   * - standard cells, idle, at ss and at tt
     - 1.16 mW (11.07% of the workload) and 1.16 mW (9.13%) at 10.0 ns, 1.00 mW (12.51%) and 0.97 mW (9.99%) at
       13.333 ns, estimates
     - ``make idle-power``
   * - SRAMs, idle (leakage of their typical view)
     - 0.15 mW at either period, estimate
     - ``make idle-power``
   * - static IR drop, worst of ``VDD`` and ``VSS``, every strap fed, each active SRAM counted as above
     - 0.072% (1.30 mV, ``VDD`` 0.97 mV) at 10.0 ns and 0.054% (0.97 mV, ``VDD`` 0.72 mV) at 13.333 ns, estimates,
       against a limit of 3%
     - sign-off of each grade

The IR drop figures assume that the chip feeds every met5 strap at the block's pins. If your grid feeds fewer, the
drop inside the block grows.

For a power estimate of the chip at tt, ``dph_top.tt_025C_1v80.lib`` gives the block's typical port timing, and
``dph_top.v`` with ``dph_top.tt_025C_1v80.spef`` gives its typical parasitics. The timing models hold no power data,
so take the block's own power from the table above, or from a flat power run on the netlist and that SPEF.

Views
-----

``make views`` builds every view into ``build/views`` from the final routed layout after the flow's repair stage
(``7_eco``, and ``FLOW_DIR`` and ``VIEW_DIR`` choose other folders) and then runs ``make views-check``. It never
reruns a flow stage. The parasitics are extracted from the routed DEF with the kit's rules, as the sign-off extracts
them, and the timing models are timed with them. ``make views-test`` shows the check failing on a LEF without a pin,
on a truncated Liberty and on a GDS with a cell beside ``dph_top``.

.. list-table:: Views
   :header-rows: 1

   * - File
     - Contents
   * - ``dph_top.gds``
     - the routed layout merged with the cell and SRAM layouts. ``dph_top`` is the only top cell, and the file holds
       only the cells that it instantiates, so you can merge every top cell of the file into the chip.
   * - ``dph_top.lef``
     - ``CLASS BLOCK``, the size, 196 signal pins on met3 at the short edges with their antenna figures, ``VDD`` and
       ``VSS`` as met5 straps, and obstructions over the whole outline on li1 and met1 to met4
   * - ``dph_top.ss_100C_1v60.lib``, ``dph_top.tt_025C_1v80.lib``, ``dph_top.ff_n40C_1v95.lib``
     - timing models of the functional mode, each written in a session with only its corner loaded and timed with
       its corner's SPEF, from ``func.sdc`` at the 100 MHz grade without its ``set_driving_cell`` lines. They hold
       the setup and hold of every input, the delay to every output, the insertion delay, least period and pulse
       width of each clock. The tt model (1.80 V, 25 C, the kit's nominal extraction rules) is meant for the chip's
       typical runs, such as its power estimate. The file header names the figures whose worst path passes an SRAM
       pin, which rest on the SRAMs' typical view and are estimates. In run R43 that is the ``clk_core`` least period
       at ff, and no figure at ss or tt.
   * - ``dph_top.v``
     - the netlist without supplies, fill or tap cells
   * - ``dph_top.pg.v``
     - the netlist with ``VDD`` and ``VSS`` on every cell, fill and taps included (462,205 instances in run R43)
   * - ``dph_top.ss_100C_1v60.spef``, ``dph_top.tt_025C_1v80.spef``, ``dph_top.ff_n40C_1v95.spef``
     - parasitics with the kit's maximum, nominal and minimum rules, the corners of the sign-off
   * - ``func.sdc``, ``shift.sdc``
     - the constraints of the functional and the scan shift mode, the same files that both grades were signed off
       with

``func.sdc`` times the 100 MHz grade unless the environment variable ``DPH_CORE_GRADE`` is 75, which sets the
``clk_core`` period to 13.333 ns and its setup uncertainty to 0.4 ns in place of 10.0 ns and 0.3 ns. Every other
constraint is the same in both grades, and a value other than 100 or 75 stops the read with an error. If you
integrate the 75 MHz part, set ``DPH_CORE_GRADE=75`` in the environment of every tool that reads ``func.sdc``, as the
sign-off of that grade does. ``shift.sdc`` has no grade. The timing models are written from the 100 MHz constraints.

The SDC sources ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which gives each port budget a reference register
at the mean clock arrival. Set ``::clock_tree_built`` to 1 before you read the SDC on the routed netlist, and read
one mode in each timer session, because the procedure keeps a record of the input delays that it has placed.

How the views were read
~~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` reads each view with the tool that integration would use and fails on anything missing or
unread. The place-and-route tool reads the LEF and the three timing models as a macro in an empty top: a netlist that
holds ``dph_top`` alone, a floorplan around it, the block placed, its pins reported and the top timed through it with
``func.sdc``. The check reads ``func.sdc`` at its default, the 100 MHz grade.

.. list-table:: Reads of the views of release 3.0.2, run R43
   :header-rows: 1

   * - View
     - Read by
     - Result
   * - LEF
     - place-and-route tool, as a macro
     - placed, 4,960.64 x 1,248.48 um, 38 signal pins on the west edge and 158 on the east edge, all on met3 and in
       the netlist's directions, 45 ``VDD`` and 46 ``VSS`` shapes on met5
   * - Liberty, ss, tt and ff
     - place-and-route tool, with the LEF
     - the netlist's 196 port bits at every corner, and worst slack through the block of +2.729 ns setup and
       +0.835 ns hold at ss, +3.642 ns and +0.426 ns at tt, +3.914 ns and +0.276 ns at ff
   * - netlist, SPEF and SDC
     - timer (``sta``), one session for each mode with all three corners
     - worst setup at ss +0.027 ns in func and +2.327 ns in shift, worst hold at ff +0.087 ns in both, as at the
       sign-off of the 100 MHz grade. Every driver with a load has parasitics. The 654 drivers without them have no
       load, among them the spare cells' outputs and the input ports ``apb_paddr[1:0]``.
   * - netlist with supplies
     - place-and-route tool, against the kit's LEF
     - 462,205 instances, the 30,804 of the plain netlist and the fill and tap cells, with no supply pin open
   * - GDS
     - KLayout
     - ``dph_top`` the only top cell and every cell of the file below it, outline equal to the LEF's, a label for
       every port and for ``VDD`` and ``VSS``

The check does not run layout rules or LVS on the GDS, which is the file that the sign-off of both grades checked in
run R43. It does not check the LEF's antenna figures, and it times the models only with ideal clocks in the empty top
and the block's own constraints. No model covers the shift mode (see Scan).

Spare cells
-----------

From release 2.0 the flow places spare gates and registers in every region of the floorplan, so that a later change
can be made in the metal layers alone. The layout of release 1.1.1 holds none. The spares are placed at the floorplan
and fixed there, so each stands where it was put in every later stage. They are ordinary cells of the layout and are
counted in every cell, area and power figure.

Each region holds two to five clusters spread over it. A cluster is a tie cell (``conb_1``), an ``inv_2``, a
``nand2_2``, a ``nor2_2``, one of ``a21oi_2``, ``o21ai_2``, ``and2_2`` and ``or2_2``, one of ``mux2_2`` and ``buf_2``,
and an ``sdfxtp_1`` where the region has a gated clock. The inputs of the ``nor2`` and ``or2`` are tied high and all
others low, and every output is free. A spare register has D tied low, SCE on ``scan_en`` and CLK on the gated clock of
its region, so that it stops with the region's gate, and it is stitched into the chain that passes it. The outer
channels and the centre channel count by the bank beside them. The crossing between the Doppler region and the east
end holds no registers and has no gated clock, so it has spare gates only.

From release 3.0 the east end also holds six clusters among the register file (``u_regs``), whose registers are on
``pclk`` and join the ``pclk`` chain. Four are on the free-running ``pclk`` that clocks ``u_regs.irq_q`` and the reset
synchroniser ``u_reset_sync_pclk``. A free-running spare register draws clock power at idle, so these four sit in
patches of free-running registers, where the ``pclk`` tree runs in any case: the synchronisers, ``irq_q``, the control
registers and the reset synchroniser. The other two are behind ``u_regs.u_gate_irq_mask`` and ``u_regs.u_gate_flags``,
beside the registers of those gates. The floorplan check requires at least four spare registers on the free-running
``pclk`` and at least two behind the register file's gates, each within 50 um of a ``u_regs`` register on the same
clock.

.. list-table:: Spare cells by region in release 3.0.2
   :header-rows: 1

   * - Region
     - Clusters
     - inv
     - nand2
     - nor2
     - a21oi
     - o21ai
     - and2
     - or2
     - mux2
     - buf
     - Registers
     - Clock of the registers
   * - ``west_end``
     - 4
     - 4
     - 4
     - 4
     - 1
     - 1
     - 1
     - 1
     - 2
     - 2
     - 2
     - ``u_gate_presum``
   * - ``bank_0`` to ``bank_7``, each
     - 2
     - 2
     - 2
     - 2
     - 1
     - 1
     - 0
     - 0
     - 1
     - 1
     - 2
     - the bank's gate
   * - ``bank_0_write`` to ``bank_7_write``, each
     - 2
     - 2
     - 2
     - 2
     - 0
     - 0
     - 1
     - 1
     - 1
     - 1
     - 2
     - the bank's gate
   * - ``doppler``
     - 5
     - 5
     - 5
     - 5
     - 2
     - 1
     - 1
     - 1
     - 3
     - 2
     - 5
     - one on each of ``u_gate_window``, ``u_gate_fft_a``, ``u_gate_fft_b``, ``u_gate_peak``, ``u_gate_fifo``
   * - ``crossing``
     - 3
     - 3
     - 3
     - 3
     - 0
     - 1
     - 1
     - 1
     - 1
     - 2
     - 0
     - none
   * - ``east_end``
     - 4
     - 4
     - 4
     - 4
     - 1
     - 1
     - 1
     - 1
     - 2
     - 2
     - 2
     - ``u_gate_fab``
   * - ``east_end``, register file (``spare_regs_1`` to ``spare_regs_6``)
     - 6
     - 6
     - 6
     - 6
     - 2
     - 2
     - 1
     - 1
     - 3
     - 3
     - 6
     - four on the free-running ``pclk``, one each on ``u_regs.u_gate_irq_mask`` and ``u_regs.u_gate_flags``
   * - all
     - 54
     - 54
     - 54
     - 54
     - 14
     - 14
     - 13
     - 13
     - 27
     - 27
     - 47
     -

``make check-floorplan`` counts the register file's clusters with the east end, and lists their registers apart with
the clock of each. In run R43 release 3.0.2 has 317 spares (270 gates and 47 registers) and 54 tie cells, and the
spares are 1.18% of the 26,870 cells of its placement. Release 2.0, without the register file's clusters, had 281
spares (240 gates and 41 registers) and 48 tie cells, 1.1% of the 24,739 cells of its placement in run R30. The share
of ``clk_core`` registers behind a regional gate counts the functional registers only, and is 91.4% of 5,493 in run
R43 as in run R30. The 39 spare ``clk_core`` registers are all behind a regional gate. The chains of run R43, with the
spares stitched in, are these:

.. list-table:: Scan chains with spares, run R43
   :header-rows: 1

   * - Chain
     - Length (registers)
     - Spare registers
   * - core 0 to 3
     - 1,383, 1,383, 1,383, 1,383
     - 10, 9, 10, 10
   * - pclk
     - 509
     - 6
   * - fab
     - 106
     - 2

The ``pclk`` chain holds 503 functional registers, as many as release 2.1's, and the register file's six spares.
Release 2.0's ``pclk`` chain held 502 registers and no spare (run R30).

A spare is named ``spare_<region>_<n>_<kind>``, where ``n`` numbers the clusters of its region, for example
``spare_bank_3_2_nand2`` or ``spare_doppler_4_reg``. The register file's clusters take ``regs`` as their region, so
that their ``pclk`` registers (``spare_regs_1_reg`` to ``spare_regs_6_reg``) are told apart from the east end's
``clk_fab`` ones. The cluster's tie cell ``spare_<region>_<n>_tie`` drives the nets ``spare_<region>_<n>_low`` and
``spare_<region>_<n>_high``. To use spares in a metal-only change:

#. Take the spares of the cluster nearest the change. ``make check-floorplan`` lists them by region, and the DEF gives
   their places.
#. Cut each input that you use from its tie net and connect it to its new net. Inputs that you do not use stay tied.
#. Connect the output of a spare gate to its loads. A spare register's Q already drives the next scan input of its
   chain: keep that connection, so that the chain stays whole, and add the new loads.
#. Cut a spare register's D from the low net for its new data. Its CLK stays on the clock that the floorplan gave it
   (after the tree stage, a clone of the region's gate or a buffer of the ``pclk`` tree), so a gated spare runs only
   while its gate is open. For a change to the register file, take a ``spare_regs`` register on the clock of the
   registers that you change. Moving CLK to another net changes the balance of the clock tree, so time the changed
   layout again.
#. Keep each used spare's name, and list it with its new role in the change's list of used spares (one
   ``instance<TAB>role`` a line). Give the list to ``make scan-sim`` and ``make check-floorplan-layout`` with
   ``USED_SPARES=``, so that a used spare is judged as a functional cell and the free spares as spares. The
   sign-off's frozen check counts a renamed cell as one cell removed and one added (run R31), which a metal-only
   change must not show.

Release 2.1 made its registered ``irq`` from two spares of cluster ``spare_east_end_1`` on release 2.0's layout
(run R36). The ``sdfxtp_1`` became the register, clocked from a feed of the free-running ``pclk`` registers and moved
from the ``clk_fab`` chain to the ``pclk`` chain, and the ``mux2_2`` became the AND with the ``pclk`` domain's reset.
Release 2.0 placed no spare register on ``pclk``, although the register file is where software-visible changes land,
so the ECO had to borrow a ``clk_fab`` spare and move its clock. In release 3.0 the register is ``u_regs.irq_q`` in
the sources, so every spare of the layout is free, and the register file's six ``pclk`` spare registers take such
changes without a clock being moved.

Releases and changes
--------------------

Release 3.0.2 repairs two faults of the run enable (see :doc:`specification`, Enable and disable) and is laid out
again on the same die and core, with the same pins. A held ``rst_fab_n`` no longer keeps an idle core active, and a
``presetn`` during the configuration load no longer starts a run. The run enable now rises at most 16 ``clk_core``
cycles after the ``CONTROL`` write as before, but about four cycles later than in release 3.0. For a chip that used
release 3.0, the changes are the figures throughout these notes and the scan chains, whose patterns must be generated
again from release 3.0.2's netlist. The views are built by ``make views`` from its layout.

Release 3.0 was release 2.1's function laid out anew with ``clk_core`` at 10.0 ns (100 MHz), on the same die and core
and with the same pins. It also replaces release 2.1 in 75 MHz systems, so the same layout is signed off at both
grades, by ``signoff/dph_top_100.toml`` at 10.0 ns and ``signoff/dph_top.toml`` at 13.333 ns. The registered ``irq``
is in the sources and behaves as in release 2.1. For a chip that used release 2.1, the changes are the figures
throughout these notes, longer ``pclk`` and ``fab`` scan chains, the grade setting of ``func.sdc`` (see Views) and a
bound of 9.5 ns on each reset's path inside the block in place of 13.0 ns. At commit 5717786 ``make views`` builds
its views from its layout.

Release 2.1 registered ``irq`` (see :doc:`interface`, Interrupt) as a metal-only change of release 2.0's routed
layout. The die, cells, places, pins and supply layer were release 2.0's, and only wires and vias on met1 to met4
differed. From release 2.1 on, ``irq`` follows ``FLAGS & IRQ_MASK`` one ``pclk`` cycle late, so your interrupt routine
must read a register of the block back before it returns. At commit f6a8dfa ``make views`` builds release 2.1's views
from its ECO'd layout, and ``make views VIEW_RELEASE=2.0`` builds release 2.0's.

Release 2.0 was a new layout of the function of release 1.1.1, with the same pins, layers and positions and the same
outline, which ``make footprint-check`` holds against a reference written from the LEF of release 1.1.1. It was
re-implemented for idle power at ss 1.60 V 100 C and carries spare cells for metal-only changes. It is rebuilt by
``make signoff`` at commit 5ac33a3.

Release 1.1 added ``PEAK_CONTROL`` and DC exclusion in the peak search (see :doc:`interface`) as a functional ECO on the
routed layout of release 1.0.1. Release 2.0 holds it in the sources. Release 1.1.1 is rebuilt by ``make signoff`` at
commit 3669b29.

Firmware
--------

A typical start-up is:

#. Release the three resets.
#. Write ``WINDOW_LENGTH``, ``PRESUM_COUNT`` and the 16 ``WINDOW_COEFF_n``, for example a Hann window, and from
   release 1.1 ``PEAK_CONTROL``, whose ``DC_EXCLUDE`` leaves the zero-Doppler bin out of the peak search.
#. Write ``IRQ_MASK``, then set ``ENABLE`` in ``CONTROL``.
#. Start the laser triggers.

To change the configuration, clear ``ENABLE``, wait for ``STATUS.CONFIG_OPEN``, write the registers and set
``ENABLE`` again. Frames that completed before the disable are still delivered. Discard a frame whose last beat has
``axis_tuser`` high. After a reset, a sink that was not reset discards a partly delivered frame when a beat with
range bin 0 arrives without an ``axis_tlast`` before it.
