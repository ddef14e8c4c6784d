R21 DC exclusion as a functional ECO (release 1.1)
==================================================

Release 1.1 adds ``PEAK_CONTROL`` and DC exclusion in the peak search as a functional ECO on the routed layout of
release 1.0.1 (run R20). ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of commit 83f0bf0 from a clean checkout
rebuilt the release layout unchanged, applied the ECO to it, and ran the sign-off of both configurations side by side
and the project's own checks on both layouts, in 83 minutes on the 15-core machine::

    SIGNOFF PASS dph_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    SIGNOFF PASS dph_dc_exclude: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: eco:scan-sim passed
    signoff: eco:xcheck passed
    signoff: eco:clock-report passed
    signoff: eco:idle-power passed
    signoff: eco-check-floorplan passed
    17 passed, 0 failed

The ECO'd layout keeps the release figures: setup +1.034 ns (func), hold +0.105 ns, ``clk_core`` insertion 3.623 ns,
skew 0.430 ns, gate spread 0.216 ns, gated share 91.4%. ``pclk`` insertion rose from 2.334 to 2.340 ns with the new
register, and idle power is 14.37% (1.402 against 9.761 mW, an estimate). Coverage is 100% of lines and 99.4% of
branches, and mutants 27 of 30 and 17 of 20, as in release 1.0.

Patch
-----

``scripts/eco_patch.py`` compares the netlist of the released layout with the synthesis of the patched RTL. Both are
simulated on the same 16,384 random values at every register, macro and input port, with the scan controls low, and
an input whose values differ has a changed function. Synthesis of the patched RTL restructured the whole netlist
(18,909 cells against 19,158), so a structural comparison had marked 3,745 inputs and 12,694 gates; by function, 90
inputs changed. Each new cone is copied down to registers, ports and released nets of the same function, and a
released net is reused only once the SMT solver proves it equal.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - new registers (``u_regs.dc_exclude_q`` on ``pclk``, ``u_sequencer.dc_exclude_q`` on the presum clock)
     - 2
   * - inputs with a changed function: ``sample_power`` (41), ``best_power`` and ``best_doppler`` enables (45),
       ``best_from_held``, ``pslverr_q``, ``write_allowed_q``, ``read_data_q[0]``
     - 90
   * - gates added by the patch (41 of them the ``and2_1`` that zero the DC power)
     - 80
   * - released nets reused as cone inputs, each proved equal
     - 45
   * - released cells swept, as the patch foresaw (8 gates, 5 repair buffers, 7 remapped gates)
     - 20

A first trial reused 46 nets on their simulated values alone, and the sign-off's equivalence check then found
``u_regs.read_data_q[0]`` unequal: one net differed only on an address that the random values never hit. With the
proof, the solver refuted that net, the gate behind it was copied instead, and the check passed.

Layout
------

``flow/functional_eco.tcl`` applies the patch to the released database with every released cell locked, and holds
every released cell and every net that touches only released cells during repair. The first round placed the new
cells between the cells they connect, put ``u_sequencer.dc_exclude_q`` on the presum clone ``u_gate_presum.u_cell_45``
(within the clone rule of eight registers and 60 um) and ``u_regs.dc_exclude_q`` on the ``pclk`` leaf
``clkbuf_leaf_10_clock_pclk_feed_net``, chained each after its nearest released register (``u_sequencer.length_q[0]``
in chain ``core_1``, ``u_regs.config_open_q`` in chain ``pclk``), buffered the two configuration nets that cross the
die (65 buffers), and routed 265 nets. The second round, on extracted parasitics, found no setup or hold miss and no
antenna fault, and changed nothing.

.. image:: r21_eco_cells.png
   :alt: die with the macros in grey, the cells added by the ECO in red and its two registers in blue

The map is drawn by ``make eco-map ECO_MAP=runs/r21_eco_cells.png`` from the ECO'd DEF. Most added cells stand in
the Doppler region and the register file at the east end; the buffers along the centre line carry ``DC_EXCLUDE``
from the register file to the sequencer at the west end and back to the peak picker.

The ``[frozen]`` check against the released layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal, from the patch
     - R21
   * - cells added
     - at most 164 (twice the patch's 82 cells)
     - 147
   * - cells removed
     - 20
     - 20
   * - cells resized, cells moved
     - 0, 0
     - 0, 0
   * - nets rerouted
     - at most 410 (five times the patch's cells)
     - 327
   * - ports, pins, pin order, outline
     - unchanged
     - unchanged
   * - placement, clock tree
     - unchanged but for the 20 swept cells and the 2 new registers' clock pins
     - as the goal

Timing through the added cells (``make eco-paths``, extracted parasitics, one corner a session):

.. list-table::
   :header-rows: 1

   * - Path
     - Corner
     - Slack (ns)
   * - ``u_peak.held_index[1]`` to ``u_peak.best_power[4]``, worst setup in ``clk_core``
     - ss
     - +5.428
   * - ``apb_paddr[7]`` to ``u_regs.read_data_q[0]``, worst setup in ``pclk``
     - ss
     - +6.572
   * - ``u_regs.dc_exclude_q`` to ``u_sequencer.dc_exclude_q``, the new crossing against its 13.0 ns bound
     - ss
     - +6.834
   * - ``u_reset_sync_pclk.release_second_q`` to ``u_regs.dc_exclude_q``, worst hold (removal)
     - ff
     - +0.141
   * - ``apb_psel`` to ``u_regs.write_allowed_q``, worst hold on data
     - ff
     - +0.277

The new registers' clocks arrive at 3.509 ns (presum clone) and 2.264 ns (``pclk`` leaf) at ss, inside the
presum region's 3.413 to 3.590 ns and below the ``pclk`` insertion of 2.334 ns of the clock report.

Open
----

The sign-off's bench and gate-level checks run the twelve runs of the design file, the runs of release 1.0. The nine
new runs stand in an extra bench, which the sign-off counts for coverage and mutants only, so ``dc_exclude`` and the
``_dc`` runs were not run on the netlists. They passed the bench check on the RTL in a trial with all 21 runs in the
design file (26 of 26 items), which the sign-off then refused for its limit of twelve runs. The ``config`` run of
release 1.0 probes 0x038 instead of 0x030 as an empty address, since 0x030 is now ``PEAK_CONTROL``.

Release 1.1.1 closed the first point: run R22 (:doc:`r22_release_bars`) runs every case of release 1.1 inside the
twelve runs of the design file, on the RTL and on both netlists, with the sign-off's release bars.
