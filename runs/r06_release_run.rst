R06 Release run of make signoff from a clean checkout
======================================================

``make signoff THREADS=6`` ran in a fresh clone of commit 797a713 (the flow of run G16) with an empty build folder.
It rebuilt synthesis, floorplan, placement, the clock trees, routing and the GDS in about ten minutes, then ran the
whole sign-off (about 22 minutes, drc the longest at 1,298 s) and the project's own checks.

The sign-off ended ``SIGNOFF FAIL dph_top (not signed off): 26 passed; failed: antenna, drc, electrical, record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesised cells, registers
     - 19,043 (19,035 logic), 6,088
   * - placed cells, cell area
     - 27,296, 345,688 um2
   * - utilisation of the routed layout
     - 46.96%
   * - setup slack at ss, func and shift
     - +0.386 ns, +5.544 ns
   * - hold slack at ff, func and shift
     - +0.116 ns, +0.116 ns
   * - clk_core mean arrival and skew (sign-off)
     - 5.01 ns, 0.38 ns
   * - pclk and clk_fab mean arrival (sign-off)
     - 2.42 ns, 2.17 ns
   * - port skew
     - 0.19 ns
   * - workload power at tt
     - 84.2 mW, 75.9 mW of it the macros' assumed 8 mW each (estimate)
   * - IR drop
     - 0.054% on VDD, 0.037% on VSS (estimate, with the assumed macro power)
   * - mutants
     - 90% caught, 85% of control mutants
   * - router violations
     - 0

Failures:

* antenna: 68 nets, 66 of them SRAM inputs. The banks stood flush with the core's long edges, so the write pins had
  no rows beside them for a diode, and the place-and-route tool's own check reads the met4 ratios about four times
  lower than the sign-off's, so its repair never touched these nets.
* drc: 5 npc.2 markers, each where an and2_0 abuts an o21ai_0 or another and2_0 on its left.
* electrical: bank 0 ``din0[10]`` at 1.02 ns against 1.0 ns, on one of the long write nets.
* record: no recorded run yet.

The project's checks: ``checks-test``, ``scan-sim``, ``xcheck``, ``idle-power`` (14.75%) and ``views`` passed, and
``clock-report`` failed on the ``clk_core`` insertion of 5.456 ns against 4.0 ns.

Fixes that followed: the outer channels and the reset tree (commit 18ded9f), and2_0 left out of synthesis and repair,
and an ECO stage that protects the pins over their antenna ratio.
