R19 Release run
===============

Commit 745cd7a was cloned into an empty folder with an empty build folder, and ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` was run once. It built every stage from synthesis to the ECO'd GDS, ran the whole sign-off,
which wrote its figures to ``runs/signoff.csv``, and then the project's own checks, each to its end. The flow repeated
run R18 exactly: the ECO's first round read the same presum and trunk-fed arrivals (3.181 and 3.082 ns), and the sign-off
and the clock report gave the same figures.

Excerpt of the sign-off report::

    PASS  lock         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       22 of 22 items passed
    PASS  antenna      1 of 1 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dph_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and of the own checks::

    signoff: checks-test passed
    signoff: bench-probes passed
    signoff: bench-checks-test passed
    signoff: check-floorplan passed
    signoff: scan-sim passed
    signoff: xcheck passed
    signoff: clock-report passed
    signoff: idle-power passed
    signoff: views passed
    signoff: views-test passed
    11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - R07
     - R19
   * - stage reached
     - ECO'd GDS, full sign-off
     - ECO'd GDS from a clean checkout, full sign-off and own checks
   * - setup slack at ss, func and shift
     - +0.534, +5.621 ns
     - +1.034, +4.924 ns
   * - TNS
     - 0
     - 0
   * - hold slack at ff
     - +0.118 ns
     - +0.105 ns
   * - global-route overflow, DRC after routing
     - 0, 0
     - 6 gcell edges one track over the adjusted capacity with free tracks, 0
   * - die area
     - 6,612,720 um2
     - 6,193,260 um2 (goal at most 6,350,000)
   * - synthesised cells, placed cells, cell area
     - 19,158, 26,254, 341,131 um2
     - 19,158, 28,196, 362,740 um2
   * - wire length
     - 2.40 m
     - 3.07 m
   * - power at tt, workload, SRAMs at 8 mW each (estimate)
     - 85.5 mW
     - 86.1 mW
   * - static IR drop on VDD (estimate)
     - 0.054%
     - 0.054% (0.97 mV)
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - line and branch coverage
     - 100%, 99.4%
     - 100%, 99.4%
   * - ``clk_core`` insertion, skew, gate spread
     - 5.317, 0.485, 0.336 ns
     - 3.623, 0.430, 0.216 ns
   * - ``pclk`` and ``clk_fab`` insertion, skew
     - 2.84/0.32, 1.87/0.12 ns
     - 2.334/0.231, 1.670/0.037 ns
   * - ``clk_core`` registers behind a regional gate
     - 91.4%
     - 91.4%
   * - idle against workload standard-cell power (estimate)
     - 12.5%
     - 14.35% (1.398 against 9.741 mW)

The layout picture in the README (``doc/layout.png``) is drawn from run R18's layout, which is the same as this one.
