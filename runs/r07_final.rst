R07 Outer channels, antenna ECO and the passing sign-off
=========================================================

The flow of commit f608efa (banks 48.3 um inside the core's long edges with their write registers in the outer
channel, a fanout-bounded reset tree with repeaters every 400 um, and2_0 left out of synthesis and repair, and the
antenna ECO) was run from synthesis to the ECO'd GDS in build/flow, and then ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``.

The antenna ECO took two rounds on the trial G17: 345 diodes on 30 nets, then 109 on the 5 nets that the reroute had
lengthened, after which OpenROAD's check found no net over its ratio. On this run the check was clean after the ECO,
and the flow's timing after it was +0.29 ns setup and +0.11 ns hold.

Excerpt of the sign-off report::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  antenna      1 of 1 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  goals        1 of 1 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dph_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R06 (release run of G16)
     - R07
   * - setup slack at ss, func
     - +0.386 ns
     - +0.534 ns
   * - setup slack at ss, shift
     - +5.544 ns
     - +5.621 ns
   * - hold slack at ff
     - +0.116 ns
     - +0.118 ns
   * - antenna nets over the ratio
     - 68
     - 0
   * - npc.2 markers
     - 5
     - 0
   * - pins over the slew limit
     - 1
     - 0
   * - synthesised cells, placed cells
     - 19,043, 27,296
     - 19,158, 26,254
   * - cell area
     - 345,688 um2
     - 341,131 um2
   * - workload power at tt (macros at 8 mW each, estimate)
     - 84.2 mW
     - 85.5 mW
   * - IR drop on VDD (estimate)
     - 0.054%
     - 0.054%
   * - clk_core insertion (``make clock-report``)
     - 5.456 ns
     - 5.317 ns
   * - clk_core skew
     - 0.398 ns
     - 0.485 ns
   * - spread of the regional gates' arrivals
     - 0.118 ns
     - 0.336 ns
   * - pclk, clk_fab insertion
     - 2.72 ns, 2.33 ns
     - 2.84 ns, 1.87 ns
   * - idle against workload standard-cell power (estimate)
     - 14.75%
     - 12.54% (1.179 against 9.398 mW)

The project's own checks: ``checks-test``, ``scan-sim``, ``xcheck``, ``idle-power`` and ``views`` passed, and
``clock-report`` failed on the ``clk_core`` insertion (5.317 ns against 4.0 ns) and the spread of the regional gates'
arrivals (0.336 ns against 0.25 ns). The spread rose because the presum gate, on the free-running branch, is reached at
2.93 ns while the east gates, moved for the outer channels, are reached at 3.26 ns. The trunk-fed gates alone spread
0.20 ns. Both misses stand in ``signoff/pending``. The design is therefore not signed off, although the sign-off
command passes.

Not checked: density rules (the sign-off does not run them by default) and the inside of the SRAM macros.
