R30 Release run of release 2.0
==============================

``make signoff THREADS=8`` of commit 5ac33a3, from a clean checkout with an empty build folder, rebuilt every stage
to GDS, ran the whole sign-off with the release bars (``--release``) and then the project's own checks, each to its
end. It took 129 minutes on the 15-core machine; the sign-off's RTL-to-netlist proof alone ran for 64 of them::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  bench        17 of 17 items passed, 739 s
    PASS  slack        42 of 42 items passed, 1105 s
    PASS  gatesim      24 of 24 items passed, 2073 s
    PASS  mutants      2 of 2 items passed, 2327 s
    PASS  drc          3 of 3 items passed, 2560 s
    PASS  rtl          7 of 7 items passed, 3848 s
    PASS  faults       1 of 1 items passed, 284 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dph_top: 31 passed; not applicable: frozen, rebuilt, levels

The own checks that followed, each to its end::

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
    signoff: footprint-check passed
    signoff: footprint-test passed
    signoff: regs-test passed
    14 passed, 0 failed

The run spent 12 minutes in the flow, 69 in the sign-off and 49 in the own checks, 30 of them compiling the
testbench with its internal checks bound in. ``make read-path``, which is a report and not among the own checks, ran
afterwards on the same build.

``signoff/pending`` is empty, and under the release bars nothing may be open, so the verdict is whole. The ``record``
check found every main figure within 2% of run R29's in ``runs/signoff.csv``; they are equal, since the flow runs
with a pinned thread count and came out as in R29.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1.1 (R22, R23)
     - Release 2.0 (R30)
   * - setup at ss, hold at ff (sign-off)
     - +1.034 ns, +0.105 ns
     - +0.695 ns, +0.101 ns
   * - synthesised cells, placed cells, standard-cell area
     - 18,909, 28,323, 363,693 um2
     - 18,924, 28,017, 361,609 um2
   * - wire length
     - 3.12 m
     - 2.81 m
   * - whole block at tt with 8 mW a macro (sign-off, estimate)
     - 86.1 mW
     - 85.4 mW
   * - ``clk_core`` insertion, skew, gate spread, gated share (``make clock-report``)
     - 3.623 ns, 0.430 ns, 0.216 ns, 91.4%
     - 3.622 ns, 0.399 ns, 0.205 ns, 91.4%
   * - ``pclk`` and ``clk_fab`` insertion and skew
     - 2.340 and 1.670 ns, 0.233 and 0.037 ns
     - 2.754 and 1.882 ns, 0.366 and 0.131 ns
   * - presum read path (``make read-path``)
     - 17 cells, 2,197 um
     - 1 cell, 24.8 um
   * - coverage, mutants
     - 100% and 99.4%, 27 of 30 and 17 of 20
     - 100% (843 of 843) and 99.4% (358 of 360), 27 of 30 and 18 of 20
   * - spare cells
     - none
     - 281 (240 gates, 41 registers) and 48 tie cells
   * - pins against release 1.1.1's LEF (``make footprint-check``)
     -
     - 196 signal pins, 0 differences

The ``pclk`` and ``clk_fab`` insertion is longer than in 1.1.1 (the ``pclk`` registers now stand behind the register
file's gates and feeds); the cause of each part was not analysed, and both stay within their 3.0 ns and 0.5 ns
limits. The sign-off timed the twelve RTL runs at
35.3 s (``rtl_simulation_s``) against its limit of 40 s and the 24 s that ``design.json`` states.

Power, release 1.1.1 against 2.0
--------------------------------

Standard-cell power in mW with live samples, ``make idle-power``: R23 on release 1.1.1's ECO'd layout (commit
3669b29) against R30. Dynamic power by class, leakage apart. In R23 the presum class held only the 46 clones, and its
buffers were in the ungated class. The SRAM views are typical only, so every figure is an estimate.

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
     - 0.555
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
     - 0.005
     - 2.261
     - 2.280
   * - ``clk_core`` ungated registers and clock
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
     - 3.468
     - 0.088
     - 0.076
     - 4.419
     - 4.274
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
     - 1.022
     - 8.050
     - 7.855
     - 1.566
     - 1.003
     - 9.760
     - 9.513
   * - idle / workload
     - 18.28%
     - 13.01%
     -
     -
     - 16.04%
     - 10.54%
     -
     -

Idle power fell by 0.45 mW at ss and 0.56 mW at tt, most of it in the presum branch behind its root stage and in the
``pclk`` register file's gates, and workload power fell by 0.20 mW at ss and 0.25 mW at tt. Trials R25 showed the
workload figure moving by about 3% between layouts of the same logic, so the workload target is judged on this
layout.

Views
-----

``make views`` wrote the hand-off views from this layout and ``make views-check`` read them back. The integration
notes take its figures: the timing models' clock latencies, the reads of each view, the pin table
(``make pin-table VIEW_RUN=R30``), and the clock plan's tables (``make clock-tables CLOCK_RUN=R30``). The layout
picture of the README is drawn from this layout by ``make readme-picture``. Made in the release build, the pin table, the clock tables and the
picture are equal byte for byte to those first made from R29's build, and so are the ss and ff timing models.

Open
----

* Two of the locked ``_dc`` cases, ``stall_dc`` and ``reset_fab_dc``, never set ``DC_EXCLUDE``, so those parts add
  nothing on the new logic; the locked bench can't take other cases.
* ``design.json`` states 24 s for the RTL runs, and the sign-off measured 35.3 s here and 33.8 s in R29, each with
  other work on the machine; the limit is 40 s, so the margin is small.
* The gate arrivals' spread is 0.205 ns, within the 0.25 ns limit but above the clock plan's aim of 0.15 ns.
* The workload figure moves by about 3% between layouts of the same logic (R25).
* The gate-level runs from the fault's copy were not made: the fault check stops at the first failing bench run.
