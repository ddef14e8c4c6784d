R34 Release run of release 2.1
==============================

Run R34 is the release run of release 2.1. ``make signoff THREADS=8`` of commit d1772b6 from a clean checkout with an
empty build folder, with the release bars, rebuilt release 2.0's layout, applied the metal-only ECO of the registered
``irq`` to it, ran the whole sign-off of both layouts side by side and the project's own checks on both, in
100 minutes on the 15-core machine::

    SIGNOFF PASS dph_top: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dph_irq_eco: 32 passed; not applicable: rebuilt, levels
    signoff: base:checks-test passed ... signoff: base:footprint-test passed     (14 checks)
    signoff: eco:eco-bench-probes passed ... signoff: eco:irq-check passed      (9 checks)
    25 passed, 0 failed

``signoff/pending`` is empty.

The ECO
-------

The stage found the OR of ``FLAGS & IRQ_MASK`` (``_14879_``, a ``nand3_1``) behind a repair chain of a buffer, an
inverter pair and a clock buffer in front of the port buffer, took cluster ``spare_east_end_1`` 148 um from it, the
feed ``clock_pclk_feed_12`` 21 um from the register and the reset net ``net7545``, and rerouted 9 nets, with every
cell as released and no antenna violation (run R31 gives the details). The frozen check compares the ECO'd layout
with release 2.0's::

    PASS  frozen       5 of 5 items passed
    PASS  goals        6 of 6 items passed
    figures of the frozen check: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=9

.. image:: r34_irq_eco_map.png
   :alt: the east end with the two used spares in red and the rerouted nets by layer

The map is drawn by ``make eco-map ECO_MAP=runs/r34_irq_eco_map.png`` (``scripts/eco_map.py``) from the ECO'd DEF: the
east end from x = 4,480 to 4,960 um and y = 420 to 920 um at 0.5 um a pixel, cells grey, free spares dark grey, the two
used spares red, and the 9 rerouted nets green (met1), blue (met2), orange (met3) and purple (met4).

Figures
-------

Power figures are estimates, since the SRAM views are typical only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 layout (``dph_top``)
     - Release 2.1 layout (``dph_irq_eco``)
   * - setup at ss, func; hold at ff, both modes
     - +0.695 ns; +0.101 ns
     - +0.695 ns; +0.101 ns
   * - setup in shift at ss
     - +4.209 ns
     - +4.209 ns
   * - cells synthesised
     - 18,924
     - 18,965 (the patched RTL, for the equivalence check)
   * - cells added, removed, moved, resized; nets rerouted
     -
     - 0, 0, 0, 0; 9
   * - ``clk_core`` insertion, skew, gate spread, gated share
     - 3.622, 0.399, 0.205 ns, 91.4%
     - 3.622, 0.399, 0.205 ns, 91.4%
   * - ``pclk`` insertion, skew, sinks
     - 2.754, 0.366 ns, 502
     - 2.755, 0.366 ns, 503
   * - ``clk_fab`` insertion, skew, sinks
     - 1.882, 0.131 ns, 106
     - 1.882, 0.131 ns, 105
   * - idle against workload standard-cell power at ss
     - 13.01% (1.022 against 7.855 mW)
     - 13.02% (1.023 against 7.856 mW)
   * - the same at tt
     - 10.54% (1.003 against 9.513 mW)
     - 10.56% (1.004 against 9.515 mW)
   * - whole block at tt with 8 mW a SRAM; IR drop
     - 85.38 mW; 0.054%
     - 85.38 mW; 0.054%
   * - coverage of lines and branches
     - 100%, 99.4%
     - 100%, 99.4%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - twelve RTL runs, as the sign-off timed them
     - 33.0 s
     - 30.7 s
   * - faults caught
     - 1 of 1
     - 2 of 2 (``peak_dc_unzeroed``, ``irq_unregistered``)

The one more survivor of the ECO's drawn mutants is ``u_regs.flags_q[3]`` stuck at 1 in ``flags_q & irq_mask_q``
(survivor 26): no bench run enables bit 3 of ``IRQ_MASK`` while ``FLAGS[3]`` is clear and checks that ``irq`` stays low.
The release 2.0 bench did not draw this mutant, since release 2.0 has no ``irq_q``. The bench needs that check (enable
each mask bit alone with its flag clear, and see ``irq`` low); it was found in this run and is not made yet.

``make views`` wrote the hand-off views from the ECO'd layout and ``make views-check`` read them back;
``make footprint-check`` found 0 differences from release 1.1.1's LEF. The pin table (``make pin-table VIEW_RUN=R34``)
and the clock plan's tables (``make clock-tables CLOCK_RUN=R34`` from the ECO'd layout's clock report) were written
again from this run and differ from R30's in their run names only. The README picture is drawn from the ECO'd
layout.

Worst paths
-----------

``python3 scripts/path_excerpts.py --signoff build/signoff/dph_irq_eco`` gives the five worst setup paths at ss in
``func`` and the three worst hold paths at ff in each mode of the ECO'd layout, from the sign-off's reports::

    setup at ss_100C_1v60 in func, the 5 worst of build/signoff/dph_irq_eco/timing/func/ss_100C_1v60/setup.rpt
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
    hold at ff_n40C_1v95 in func, the 3 worst of build/signoff/dph_irq_eco/timing/func/ff_n40C_1v95/hold.rpt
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
    hold at ff_n40C_1v95 in shift, the 3 worst of build/signoff/dph_irq_eco/timing/shift/ff_n40C_1v95/hold.rpt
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

They are release 2.0's paths with the same slacks, since none of them passes a changed net. The setup paths are
carry chains of ``fa_1`` and ``fa_2`` cells in the FFT's rotators and stages, the window's multiplier and the peak
picker's arithmetic, with about 11.0 to 11.7 ns of logic in the 13.333 ns period. What would be tried next on them is
a faster adder form for these widths in synthesis, or a retimed rotator stage, both changes of the base layers. The
worst hold paths are the FFT's first-stage delay lines, where one register's Q feeds the next one's D through no
logic, at +0.101 ns with 0.05 ns of uncertainty. The paths through the used spares are in run R32: +15.765 ns setup
into ``irq`` and +0.220 ns hold into the register's scan input.

pclk insertion by stage
-----------------------

Release 2.0 raised the ``pclk`` insertion from 2.340 to 2.754 ns and its skew from 0.233 to 0.366 ns. The clock
report now traces the earliest and the latest ``pclk`` sink stage by stage (``make clock-report``, ss, 5% derates,
extracted parasitics). Release 1.1.1's layout (run R23's build) was read with the same report for the comparison:

.. list-table:: ``pclk`` stages, arrival at each stage's output in ns
   :header-rows: 1

   * - Release, sink
     - Stages
     - Sink
   * - 1.1.1, earliest (``gen_coeff[4].coeff_q[12]``)
     - root ``clkbuf_16`` 0.440, leaf ``clkbuf_4`` 0.899, coefficient gate 1.394, two ``clkbuf_16`` 1.763 and 2.097
     - 2.107
   * - 1.1.1, latest (``gen_coeff[11].coeff_q[4]``)
     - root 0.440, leaf ``clkbuf_8`` 0.832, coefficient gate 1.159, pads ``clkbuf_1`` 1.411 and ``clkbuf_16`` 1.714,
       ``clkbuf_16`` 2.032, ``clkbuf_8`` 2.337
     - 2.340
   * - 2.0 and 2.1, earliest (``u_reset_sync_pclk.release_second_q``)
     - root 0.470, leaf ``clkbuf_8`` 0.905, ``clock_pclk_feed`` ``clkbuf_8`` 1.322, ``clkbuf_16`` 1.763, leaf
       ``clkbuf_4`` 2.124, ``clock_pclk_feed_20`` ``clkbuf_4`` 2.388
     - 2.388
   * - 2.0 and 2.1, latest (``flags_q[4]``)
     - root 0.470, leaf ``clkbuf_8`` 0.905, flags gate 1.244, pad ``clkdlybuf4s50_1`` 2.153, pad ``clkbuf_16`` 2.457,
       ``clkbuf_16`` 2.745
     - 2.754 (2.755 in 2.1)

The cause is the clock tree of release 2.0's register file. Release 2.0 hangs the ungated ``pclk`` registers in groups
behind ``clkbuf_4`` feeds (``clock_pclk_feed_1`` to ``_20`` in ``flow/clock_tree.tcl``), as ``clk_core``'s
free-running registers hang, so that the tree reaches each group through one input. In 1.1.1 the feed net's 13
``clkbuf_16`` leaves drove those registers directly. The extra stage and the smaller leaves put the ungated registers
at 2.388 ns. The padding that balances the gated branches against them gave the flags gate's branch one
``clkdlybuf4s50_1`` of 0.909 ns, a coarse step, and that branch ends 0.366 ns after the earliest sink, so it sets both
the insertion and the skew. Release 2.1's register hangs on ``clock_pclk_feed_12`` and is reached at 2.469 ns, inside
that band, so the figures stay 2.755 and 0.366 ns: 0.245 ns below the 3.0 ns limit and 0.134 ns below the 0.5 ns
limit. A finer pad on the flags branch (a ``clkdlybuf4s25_1`` or a pair of small buffers) would take most of the skew
back, but it is a change of cells for a later base-layer release.


Open
----

* The ECO's drawn mutants: 26 of 30 caught against release 2.0's 27, above the sign-off's 26 but below the aim of
  matching release 2.0. The survivor and the missing bench check are named above. The check was added in commit
  f6a8dfa and catches it (run R35); R36 is the release run of that commit.
* The AND drives the repair chain in front of the ``irq`` port buffer rather than the port buffer's input, so that
  no cell of that chain is left without a load (run R31). The port keeps its buffer and place.
* The bench cannot raise a flag at a chosen ``pclk`` edge; it finds the event's edge from ``irq`` in the shot before
  each trial and checks it again after. A bench fault that moved both alike would not be seen.
* ``tests/test_regs_gates.py`` has no ``irq`` fault of its own; the bench's fault ``irq_unregistered`` stands for it.
* Release 2.0 holds no spare register on ``pclk``; the next register-file change must move a spare's clock as this one
  did (see the integration notes).
* ``pclk`` skew is set by one coarse pad on the flags branch, 0.134 ns below its limit.
* Carried from release 2.0: the gate spread misses the clock plan's aim (0.205 against 0.15 ns), the workload figure
  moves by about 3% between layouts, ``design.json`` states 24 s for the RTL runs (measured 33.0 and 30.7 s here), and
  no gate-level runs are made from the faults' copies.
* The ECO's figures in ``runs/signoff.csv`` come from a run of the figure-giving checks (R33), not a whole run; this
  run's record check found every figure within 2% of them.
