R28 Release 2.0 layout with the diodes ahead of repair: whole sign-off recorded
==============================================================================

Commit 1775943 places the ECO's first-round antenna diodes ahead of its repair, so that repair sees their load. Only
the ECO stage changed against run R27; the layout was rebuilt from R27's routed database with ``make eco THREADS=8``.
The bank address pin that R27 failed now passes: the sign-off's ``electrical`` group passed 19 of 19, and its timing
read setup +0.695 ns at ss and hold +0.101 ns at ff.

A whole sign-off with ``--record`` and without the release bars (``signoff run signoff/dph_top.toml -j 8 --record``)
then ran on this layout: every check that had ended at the stop passed (lock, design, size, structure, placement, crossings, antenna,
electrical, slack, routing, equiv, constrained, clocks, SDC, exceptions, coverage, macros, power, LVS, IR drop,
gate-level runs, mutants, DRC), and the RTL-to-netlist proof (``rtl``), the fault and the record checks were still
running, so no figures were recorded yet. Run R29 made the whole run on the same layout.

The project's own checks that ran on it passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report``
     - insertion 3.622 ns, skew 0.399 ns, gate spread 0.205 ns, gated share 91.4%, ``pclk`` 2.754 and 0.366 ns,
       ``clk_fab`` 1.882 and 0.131 ns
   * - ``make idle-power``
     - 13.01% at ss (1.022 against 7.855 mW) and 10.54% at tt (1.003 against 9.513 mW), estimates
   * - ``make views``, ``make footprint-check``
     - views written and read back; 196 signal pins, 0 differences against release 1.1.1

Not run on this layout: the release bars (the release run is still to come), and the own checks ``checks-test``,
``bench-probes``, ``bench-checks-test``, ``check-floorplan``, ``scan-sim``, ``xcheck``, ``views-test``,
``footprint-test`` and ``regs-test``, which passed on the layouts of R26 and R27 or in CI.
