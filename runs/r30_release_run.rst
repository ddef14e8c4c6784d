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

Worst paths
-----------

``python3 scripts/path_excerpts.py --signoff build/signoff/dph_top`` reads the sign-off's own timing reports of this
run and gives the five worst setup paths at ss in ``func``, the three worst hold paths at ff in each mode, and the
largest stage delays of each (added after the release, from the run's reports)::

    setup at ss_100C_1v60 in func, the 5 worst of build/signoff/dph_top/timing/func/ss_100C_1v60/setup.rpt
      slack +0.695 ns  clk_core  u_fft.g_radix2.u_rotate1.out_re[0]$_DFF_P_ -> u_fft.g_radix2.u_stage2.delay_re[0][18]$_DFF_P_  (26 stages, 11.687 ns)
          launch clock 3.499 ns, arrival 15.185 ns, required 15.880 ns
           0.987 ns  _24841_/COUT (fa_1)
           0.932 ns  _24839_/COUT (fa_1)
           0.921 ns  _24837_/COUT (fa_1)
      slack +0.748 ns  clk_core  u_window.sample_column[0]$_DFFE_PP0P_ -> u_window.q_high[13]$_DFF_P_  (29 stages, 11.659 ns)
          launch clock 3.379 ns, arrival 15.037 ns, required 15.785 ns
           0.988 ns  _25406_/COUT (fa_1)
           0.931 ns  _25442_/COUT (fa_1)
           0.912 ns  _25407_/COUT (fa_1)
      slack +0.813 ns  clk_core  u_fft.g_radix2.u_stage3.out_valid$_DFF_PP0_ -> u_fft.g_radix2.u_stage4.out_re[19]$_DFF_P_  (26 stages, 11.484 ns)
          launch clock 3.511 ns, arrival 14.995 ns, required 15.807 ns
           1.032 ns  u_fft.g_radix2.u_stage3.out_valid$_DFF_PP0_/Q (sdfrtp_2)
           1.025 ns  _20043_/SUM (fa_2)
           0.930 ns  _20032_/COUT (fa_1)
      slack +0.816 ns  clk_core  u_window.sample_column[0]$_DFFE_PP0P_ -> u_window.q_high[22]$_DFF_P_  (31 stages, 11.632 ns)
          launch clock 3.379 ns, arrival 15.011 ns, required 15.826 ns
           0.988 ns  _25406_/COUT (fa_1)
           0.931 ns  _25442_/COUT (fa_1)
           0.912 ns  _25407_/COUT (fa_1)
      slack +0.846 ns  clk_core  u_peak.total[0]$_DFFE_PP_ -> u_peak.rest[43]$_DFFE_PP_  (33 stages, 10.966 ns)
          launch clock 3.486 ns, arrival 14.452 ns, required 15.298 ns
           0.981 ns  u_peak.total[0]$_DFFE_PP_/Q (sedfxtp_1)
           0.823 ns  _18278_/COUT (fa_2)
           0.770 ns  _18057_/COUT (fa_2)
    hold at ff_n40C_1v95 in func, the 3 worst of build/signoff/dph_top/timing/func/ff_n40C_1v95/hold.rpt
      slack +0.101 ns  clk_core  u_fft.u_stage1.delay_re[0][12]$_DFF_P_ -> u_fft.u_stage1.delay_re[1][12]$_DFF_P_  (3 stages, 0.199 ns)
          launch clock 1.178 ns, arrival 1.377 ns, required 1.275 ns
           0.198 ns  u_fft.u_stage1.delay_re[0][12]$_DFF_P_/Q (sdfxtp_1)
           0.001 ns  u_fft.u_stage1.delay_re[0][12]$_DFF_P_/CLK (sdfxtp_1)
           0.000 ns  u_fft.u_stage1.delay_re[1][12]$_DFF_P_/D (sdfxtp_1)
      slack +0.102 ns  clk_core  u_fft.g_radix2.u_stage2.delay_re[1][15]$_DFF_P_ -> u_fft.g_radix2.u_stage2.delay_re[2][15]$_DFF_P_  (3 stages, 0.191 ns)
          launch clock 1.176 ns, arrival 1.367 ns, required 1.265 ns
           0.190 ns  u_fft.g_radix2.u_stage2.delay_re[1][15]$_DFF_P_/Q (sdfxtp_1)
           0.000 ns  u_fft.g_radix2.u_stage2.delay_re[1][15]$_DFF_P_/CLK (sdfxtp_1)
           0.000 ns  u_fft.g_radix2.u_stage2.delay_re[2][15]$_DFF_P_/D (sdfxtp_1)
      slack +0.105 ns  clk_core  u_fft.g_radix2.u_stage2.delay_im[0][4]$_DFF_P_ -> u_fft.g_radix2.u_stage2.delay_im[1][4]$_DFF_P_  (3 stages, 0.202 ns)
          launch clock 1.178 ns, arrival 1.380 ns, required 1.275 ns
           0.202 ns  u_fft.g_radix2.u_stage2.delay_im[0][4]$_DFF_P_/Q (sdfxtp_1)
           0.000 ns  u_fft.g_radix2.u_stage2.delay_im[0][4]$_DFF_P_/CLK (sdfxtp_1)
           0.000 ns  u_fft.g_radix2.u_stage2.delay_im[1][4]$_DFF_P_/D (sdfxtp_1)
    hold at ff_n40C_1v95 in shift, the 3 worst of build/signoff/dph_top/timing/shift/ff_n40C_1v95/hold.rpt
      slack +0.101 ns  clk_core  u_fft.u_stage1.delay_re[0][12]$_DFF_P_ -> u_fft.u_stage1.delay_re[1][12]$_DFF_P_  (3 stages, 0.199 ns)
          launch clock 1.178 ns, arrival 1.377 ns, required 1.275 ns
           0.198 ns  u_fft.u_stage1.delay_re[0][12]$_DFF_P_/Q (sdfxtp_1)
           0.001 ns  u_fft.u_stage1.delay_re[0][12]$_DFF_P_/CLK (sdfxtp_1)
           0.000 ns  u_fft.u_stage1.delay_re[1][12]$_DFF_P_/D (sdfxtp_1)
      slack +0.102 ns  clk_core  u_fft.g_radix2.u_stage2.delay_re[1][15]$_DFF_P_ -> u_fft.g_radix2.u_stage2.delay_re[2][15]$_DFF_P_  (3 stages, 0.191 ns)
          launch clock 1.176 ns, arrival 1.367 ns, required 1.265 ns
           0.190 ns  u_fft.g_radix2.u_stage2.delay_re[1][15]$_DFF_P_/Q (sdfxtp_1)
           0.000 ns  u_fft.g_radix2.u_stage2.delay_re[1][15]$_DFF_P_/CLK (sdfxtp_1)
           0.000 ns  u_fft.g_radix2.u_stage2.delay_re[2][15]$_DFF_P_/D (sdfxtp_1)
      slack +0.105 ns  clk_core  u_fft.g_radix2.u_stage2.delay_im[0][4]$_DFF_P_ -> u_fft.g_radix2.u_stage2.delay_im[1][4]$_DFF_P_  (3 stages, 0.202 ns)
          launch clock 1.178 ns, arrival 1.380 ns, required 1.275 ns
           0.202 ns  u_fft.g_radix2.u_stage2.delay_im[0][4]$_DFF_P_/Q (sdfxtp_1)
           0.000 ns  u_fft.g_radix2.u_stage2.delay_im[0][4]$_DFF_P_/CLK (sdfxtp_1)
           0.000 ns  u_fft.g_radix2.u_stage2.delay_im[1][4]$_DFF_P_/D (sdfxtp_1)

Every setup path among the five is a carry chain of ``fa_1`` and ``fa_2`` cells in the FFT's rotators and stages, the
window's multiplier or the peak picker's arithmetic, at about 11.0 to 11.7 ns of logic within the 13.333 ns period.
The next step on them would be a faster adder for these widths in synthesis (a carry-lookahead or a prefix form for
the rotator's products), or a retimed rotator stage. The worst hold paths, in both modes, are the FFT's first-stage
delay lines, where one register's Q feeds the next register's D through no logic (0.10 ns of slack with a
0.05 ns uncertainty); repair adds delay only where hold fails, so it left them. Release 2.1's record
gives the same excerpts for its layout.

Open
----

* Two of the locked ``_dc`` cases, ``stall_dc`` and ``reset_fab_dc``, never set ``DC_EXCLUDE``, so those parts add
  nothing on the new logic; the locked bench can't take other cases.
* ``design.json`` states 24 s for the RTL runs, and the sign-off measured 35.3 s here and 33.8 s in R29, each with
  other work on the machine; the limit is 40 s, so the margin is small.
* The gate arrivals' spread is 0.205 ns, within the 0.25 ns limit but above the clock plan's aim of 0.15 ns.
* The workload figure moves by about 3% between layouts of the same logic (R25).
* The gate-level runs from the fault's copy were not made: the fault check stops at the first failing bench run.
