R12 Repair on the extracted layout, the first whole sign-off of the revised tree
================================================================================

The flow of commit 8d4d6a0 (R11's tree, and an ECO stage whose first round repairs slew, capacitance, setup and hold
on the routed layout's extracted parasitics and reroutes every net that repair changed) was run to the ECO'd GDS, and
then ``signoff run signoff/dph_top.toml -j 8``, ``make clock-report`` and ``make idle-power``.

Excerpt of the sign-off report::

    PASS  electrical   19 of 19 items passed, 318 s
    PASS  slack        42 of 42 items passed, 321 s
    PASS  clocks       22 of 22 items passed, 439 s
    PASS  equiv        6 of 6 items passed, 56 s
    PASS  drc          3 of 3 items passed, 1271 s
    FAIL  record       12 of 17 items passed, 0 s
    SIGNOFF FAIL dph_top (not signed off): 29 passed; failed: record

The record check compares with the figures of run R07 in ``runs/signoff.csv``, which the new outline and tree change
by design (die area 6.19 against 6.61 mm2, setup slack +0.907 against +0.534 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - R07
     - R12
   * - setup slack at ss, func; hold slack at ff
     - +0.534 ns, +0.118 ns
     - +0.907 ns, +0.090 ns
   * - die area
     - 6,612,720 um2
     - 6,193,287 um2 (goal at most 6,350,000)
   * - cell area
     - 341,131 um2
     - 365,730 um2
   * - wire length
     - 2.40 m
     - 3.04 m
   * - worst register clock-pin slew at tt
     - 
     - 133 ps (limit 150)
   * - ``clk_core`` insertion, skew, spread over the gates
     - 5.317, 0.485, 0.336 ns
     - 3.659, 0.396, 0.216 ns
   * - idle against workload standard-cell power at tt (estimate)
     - 12.54%
     - 15.68% (1.582 against 10.092 mW), missed

An idle run split by instance put 0.39 mW on the presum side of the root (its branches, leaves and delay cells, all
``clkbuf_16``), 0.21 mW on the root buffer and the free-running feeds, 0.10 mW on the clock pins of the 46 presum
clones, 0.53 mW on the registers that run free and 0.32 mW on the ``pclk`` and ``clk_fab`` trees. The next runs make
the cells on the root side smaller.
