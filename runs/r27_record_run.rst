R27 Release 2.0 layout: whole sign-off and own checks (one item open)
=====================================================================

Commit a2d50d4 holds the fixes of run R26: the presum gate's root stage in the RTL, the pins held at release 1.1.1's
positions, the regenerated reset list, the runner fix, 0.3 ns of presum padding behind the root stage and the ECO's
trim of the clones' spread. Its layout was built with ``make eco THREADS=8`` and checked with a whole sign-off
(``signoff run signoff/dph_top.toml -j 8 --record``, without the release bars) and the project's own checks.

The sign-off passed every check but one. ``equiv`` and ``rtl`` now pair every register, the root stage included::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 1 pins over; worst u_bank_3.u_sram.u_macro/addr1[3] 1.003 ns (at most 1)
    PASS  slack        42 of 42 items passed

The pin's net carries the antenna diodes that the ECO places after its repair, and their load took the slew 3 ps over
the limit. A 15% slew margin in the repair did not move it, since the diodes come after. The ECO now places the first
round's diodes ahead of its repair (commit 1775943), and run R28 shows the pin passing. Because the run
failed, no figures were recorded.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report``
     - pass: insertion 3.622 ns, skew 0.399 ns, gate spread 0.205 ns, gated share 91.4%, ``pclk`` 2.754 and 0.366 ns,
       ``clk_fab`` 1.882 and 0.131 ns
   * - ``make idle-power``
     - pass: 13.01% at ss, 10.54% at tt (estimates)
   * - ``make check-floorplan``
     - pass: 281 spares (240 gates, 41 registers) and 48 tie cells, 1.1% of 24,739 placed cells, every region
       covered, 6,138 scan registers on six chains
   * - ``make scan-sim``
     - pass: every chain shifts, 41 spare registers on the chains
   * - ``make bench-checks-test``
     - pass, 8 of 8, with the reset list current
   * - ``make footprint-check``
     - pass on the views of the same layout before the ECO's last change: 196 signal pins, 0 differences
   * - ``make read-path``
     - the presum read path is the macro's output and 24.8 um of wire into the capture register, 5.58 ns of slack,
       against 17 cells and 2,197 um in release 1.1.1 (run R23)

The ``DC_EXCLUDE`` copy in the window unit sits at x = 3,767 um among the peak picker's loads (x = 3,618 to 3,904 um)
and reaches them through three small inverters. In release 1.1.1 the bit crossed from the register file at x = 4,503
um to the sequencer's copy at x = 648 um through three ``buf_4``, and back to the peak picker's logic at x = 3,335 um
through three ``buf_12``.

Power, release 1.1.1 against 2.0
--------------------------------

Standard-cell power in mW with live samples, R23 (release 1.1.1) against R27 (the 2.0 layout). Dynamic power by
class, leakage apart. In R23 the presum class held only the 46 clones, and its buffers were in the ungated class. The
SRAM views are typical only, so every figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Class
     - ss idle 1.1.1
     - ss idle 2.0
     - ss workload 1.1.1
     - ss workload 2.0
     - tt idle 1.1.1
     - tt idle 2.0
     - tt workload 1.1.1
     - tt workload 2.0
   * - ``clk_core`` trunk and branches
     - 0.000
     - 0.000
     - 0.553
     - 0.556
     - 0.000
     - 0.000
     - 0.678
     - 0.682
   * - ``clk_core`` trunk and regional gates and clones
     - 0.002
     - 0.002
     - 0.446
     - 0.451
     - 0.002
     - 0.002
     - 0.556
     - 0.562
   * - ``clk_core`` presum gate, root stage and clones
     - 0.074
     - 0.002
     - 0.376
     - 0.641
     - 0.094
     - 0.002
     - 0.464
     - 0.792
   * - ``clk_core`` gated leaves
     - 0.004
     - 0.004
     - 1.766
     - 1.781
     - 0.006
     - 0.006
     - 2.261
     - 2.280
   * - ``clk_core`` ungated registers and their clock
     - 0.569
     - 0.414
     - 0.569
     - 0.414
     - 0.709
     - 0.518
     - 0.709
     - 0.518
   * - ``clk_fab`` tree and registers
     - 0.134
     - 0.138
     - 0.139
     - 0.143
     - 0.167
     - 0.171
     - 0.173
     - 0.178
   * - ``pclk`` tree and registers
     - 0.398
     - 0.185
     - 0.398
     - 0.185
     - 0.500
     - 0.228
     - 0.500
     - 0.228
   * - other logic
     - 0.072
     - 0.061
     - 3.584
     - 3.467
     - 0.088
     - 0.076
     - 4.419
     - 4.272
   * - leakage, every class
     - 0.219
     - 0.216
     - 0.220
     - 0.217
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - standard cells
     - 1.472
     - 1.021
     - 8.050
     - 7.854
     - 1.566
     - 1.003
     - 9.760
     - 9.512
   * - idle / workload
     - 18.28%
     - 13.01%
     -
     -
     - 16.04%
     - 10.54%
     -
     -

Idle power fell by 0.45 mW at ss and 0.56 mW at tt. Most of it came from the presum branch behind its root stage and
from the ``pclk`` register file's gates. The workload figure fell as well, but trials R25 showed it moving by about
3% between layouts of the same logic, so the workload target is judged on the released layout.

Not run: the release bars, and the own checks ``bench-probes``, ``xcheck``, ``views`` and ``regs-test`` on this
layout (they passed on the layout of R26, and ``regs-test`` in CI).
