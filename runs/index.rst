Runs
====

Each row is a run that decided something. WNS and TNS are setup at ss in the functional mode, hold is the worst hold
slack at ff, both from the sign-off where the run was signed off and from the flow's own timing otherwise. Area is
the standard-cell area without fill, taps or decap. The gated share is the share of ``clk_core`` registers behind a
regional gate, and idle power the standard-cell power with no shots against the sustained workload, both from the project's own
checks: at tt with the sample inputs at zero up to R22, and from R23 at ss 1.60 V 100 C and tt with live samples. Figures that rest on the SRAMs' typical-only views (SRAM paths, macro and idle power) are
estimates.

The records of R21 and R22 name the files of release 1.1's functional ECO (``eco/``, ``mk/eco.mk``, the ECO scripts and
``signoff/dph_dc_exclude.toml``), which release 2.0 folded into the sources and removed. They stand at commit 3669b29.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Gated share
     - Idle power
     - Record
   * - synthesis
     - 67ecbc7
     - netlist, 18,964 cells
     - 
     - 
     - 
     - 
     - 
     - 244,702
     - 
     - 
     - :doc:`r01_first_synthesis`
   * - P1
     - 514961f
     - legal placement
     - +0.52 (ideal clocks)
     - 0
     - +0.21
     - 
     - 
     - 
     - 
     - 
     - :doc:`r02_trial_placement`
   * - bench
     - 67ecbc7
     - RTL, 12 runs
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`r03_first_bench`
   * - F1
     - dd8474b
     - GDS, full sign-off (FAIL)
     - +0.809
     - 0
     - +0.077
     - 0
     - 3
     - 334,465
     - 
     - 
     - :doc:`r04_first_route`
   * - F2
     - dd8474b
     - GDS
     - +0.43 (flow)
     - 0
     - +0.08 (flow)
     - 0
     - 0 (flow)
     - 
     - 
     - 
     - :doc:`r04_first_route`
   * - G16
     - c29d08e
     - GDS, sign-off stopped after power (FAIL)
     - +0.386
     - 0
     - +0.116
     - 0
     - 
     - 
     - 
     - 
     - :doc:`r05_clock_rework`
   * - R06
     - 797a713
     - GDS from a clean checkout, full sign-off (FAIL)
     - +0.386
     - 0
     - +0.116
     - 0
     - 5
     - 345,688
     - 
     - 14.8%
     - :doc:`r06_release_run`
   * - R07
     - f608efa
     - ECO'd GDS, full sign-off (PASS), own checks (2 misses)
     - +0.534
     - 0
     - +0.118
     - 0
     - 0
     - 341,131
     - 91.4%
     - 12.5%
     - :doc:`r07_final`
   * - R08
     - 13ad72b
     - ECO'd GDS, clock report (spread missed)
     - +0.14 (flow)
     - 0
     - +0.07 (flow)
     - 0
     - 0 (flow)
     - 
     - 91.4%
     - 
     - :doc:`r08_gate_clones`
   * - R09
     - b875724
     - ECO'd GDS, clocks and electrical sign-off (FAIL)
     - 
     - 
     - 
     - 
     - 
     - 
     - 91.4%
     - 
     - :doc:`r09_extraction_estimates`
   * - R10
     - 
     - ECO'd GDS, clock report (spread missed)
     - 
     - 
     - 
     - 
     - 
     - 
     - 91.4%
     - 14.3%
     - :doc:`r10_default_width`
   * - R11
     - c668804
     - ECO'd GDS, timing, clocks, electrical sign-off (electrical FAIL)
     - +0.919
     - 0
     - +0.057
     - 
     - 
     - 
     - 91.4%
     - 
     - :doc:`r11_eight_register_clones`
   * - R12
     - 8d4d6a0
     - ECO'd GDS, full sign-off (record FAIL), idle power missed
     - +0.907
     - 0
     - +0.090
     - 0
     - 0
     - 365,730
     - 91.4%
     - 15.7%
     - :doc:`r12_eco_on_extraction`
   * - R13
     - 
     - ECO'd GDS, clock report (spread missed)
     - 
     - 
     - 
     - 
     - 
     - 
     - 91.4%
     - 14.5%
     - :doc:`r13_small_root_side`
   * - R14
     - 
     - ECO'd GDS, idle power missed
     - 
     - 
     - 
     - 
     - 
     - 
     - 91.4%
     - 15.1%
     - :doc:`r14_presum_branches`
   * - R15
     - 618a6fe
     - ECO'd GDS, clock report and idle power (PASS)
     - 
     - 
     - 
     - 
     - 
     - 
     - 91.4%
     - 14.3%
     - :doc:`r15_trunk_allowance`
   * - R16
     - 64f75f5
     - ECO'd GDS, whole sign-off stopped (electrical FAIL)
     - 
     - 
     - 
     - 
     - 
     - 
     - 91.4%
     - 14.1%
     - :doc:`r16_r18_final_tree`
   * - R17
     - 
     - ECO'd GDS, clock report (spread missed)
     - +1.155
     - 0
     - +0.106
     - 
     - 
     - 
     - 91.4%
     - 
     - :doc:`r16_r18_final_tree`
   * - R18
     - 09bba13
     - ECO'd GDS, clock report, idle power, timing, electrical, clocks, antenna sign-off (PASS)
     - +1.034
     - 0
     - +0.105
     - 6 edges, 1 track each, over the adjusted capacity
     - 
     - 
     - 91.4%
     - 14.3%
     - :doc:`r16_r18_final_tree`
   * - R19
     - 745cd7a
     - release run from a clean checkout: ECO'd GDS, full sign-off (PASS) and own checks (all pass)
     - +1.034
     - 0
     - +0.105
     - 6 edges, 1 track each, over the adjusted capacity
     - 0
     - 362,740
     - 91.4%
     - 14.35%
     - :doc:`r19_release_run`
   * - R20
     - 594a693
     - release run of 1.0.1 from a clean checkout: ECO'd GDS, full sign-off (PASS) and own checks (all pass)
     - +1.034
     - 0
     - +0.105
     - 6 edges, 1 track each, over the adjusted capacity
     - 0
     - 362,740
     - 91.4%
     - 14.35%
     - :doc:`r20_release_run`
   * - R21
     - 83f0bf0
     - release run of 1.1 from a clean checkout: functional ECO on the 1.0.1 layout, both sign-offs (PASS) and own checks on both layouts (all pass)
     - +1.034
     - 0
     - +0.105
     - 6 edges, 1 track each, over the adjusted capacity
     - 0
     - 363,690
     - 91.4%
     - 14.37%
     - :doc:`r21_dc_exclude_eco`
   * - R22
     - 3669b29
     - release run of 1.1.1 from a clean checkout with the release bars: both layouts as in R21, both sign-offs (PASS) with every release 1.1 case in the twelve runs, own checks on both layouts (all pass)
     - +1.034
     - 0
     - +0.105
     - 6 edges, 1 track each, over the adjusted capacity
     - 0
     - 363,690
     - 91.4%
     - 14.37%
     - :doc:`r22_release_bars`
   * - R23
     - 3669b29
     - idle power of the 1.1.1 ECO'd layout at ss and tt with live samples, measured with the check of commit 8bc6c7f (18.28% at ss, over the 15% limit)
     -
     -
     -
     -
     -
     - 363,690
     - 91.4%
     - 18.28% ss, 16.04% tt (live); 16.63% ss, 14.37% tt (zero)
     - :doc:`r23_idle_power_1_1_1`
   * - R24
     - f3234d6
     - release 2.0 trials: held core, DC_EXCLUDE copy in the window unit, presum read registers over the pins, presum root gate at the root (routed)
     - +0.76
     - 0
     - +0.10
     -
     -
     -
     - 91.4%
     - 13.57% ss, 11.22% tt (estimate at global route)
     - :doc:`r24_power_trials`
   * - R25
     - 45a5715
     - reviewed power changes, then direct pclk gates, then spare cells (three routed trials, sign-off timing group)
     - +0.89
     - 0
     - +0.10
     -
     -
     -
     - 91.4%
     - 12.70% ss, 10.24% tt
     - :doc:`r25_reviewed_power`
   * - R26
     - 52701ef
     - first release attempt of 2.0: no figures recorded in a release run; sign-off equivalence failed on the flow-made presum root stage, own checks found moved pins, a stale reset list and a runner fault
     -
     -
     -
     -
     - 0
     -
     - 91.4%
     -
     - :doc:`r26_first_release_attempt`
   * - R27
     - a2d50d4
     - release 2.0 layout: whole sign-off (all but one item pass: one SRAM address pin at 1.003 ns against 1.0 ns) and own checks (pass)
     - +0.48
     - 0
     - +0.10
     -
     - 0
     -
     - 91.4%
     - 13.01% ss, 10.54% tt
     - :doc:`r27_record_run`
   * - R28
     - 1775943
     - release 2.0 layout with the diodes placed ahead of the ECO's repair: every sign-off check that ended passed, figures not yet recorded
     - +0.695
     - 0
     - +0.101
     -
     - 0
     -
     - 91.4%
     - 13.01% ss, 10.54% tt
     - :doc:`r28_record_run`
   * - R29
     - 8784cc1
     - release 2.0 layout rebuilt from an empty flow folder, whole sign-off with ``--record``: SIGNOFF PASS, figures recorded
     - +0.695
     - 0
     - +0.101
     -
     - 0
     - 361,609
     - 91.4%
     - 13.01% ss, 10.54% tt
     - :doc:`r29_record_run`
   * - R30
     - 5ac33a3
     - release run of release 2.0 from a clean checkout, with the release bars: SIGNOFF PASS and every own check passing
     - +0.695
     - 0
     - +0.101
     -
     - 0
     - 361,609
     - 91.4%
     - 13.01% ss, 10.54% tt
     - :doc:`r30_release_run`
   * - R31
     - df5b7a6
     - release 2.1 ECO stage on release 2.0's routed layout, frozen-check trials: a renamed spare counts as added and removed
     -
     -
     -
     -
     -
     -
     -
     -
     - :doc:`r31_irq_eco_trials`
   * - R32
     - df5b7a6
     - release 2.1 ECO'd layout, 21 layout and netlist sign-off checks: all passed, 0 cells added, removed, moved or resized
     - +0.695
     - 0
     - +0.101
     -
     - 0
     - 361,609
     - 91.4%
     -
     - :doc:`r32_irq_eco_layout`
   * - R33
     - d1772b6
     - record runs: release 2.0 layout whole sign-off with ``--record`` (SIGNOFF PASS); ECO'd layout's figure checks with ``--record`` after a case-path fault
     - +0.695
     - 0
     - +0.101
     -
     -
     - 361,609
     -
     -
     - :doc:`r33_record_run`
   * - R34
     - d1772b6
     - release run of release 2.1 from a clean checkout, with the release bars: SIGNOFF PASS for both configurations and every own check on both layouts, 0 cells changed
     - +0.695
     - 0
     - +0.101
     -
     - 0
     - 361,609
     - 91.4%
     - 13.02% ss, 10.56% tt
     - :doc:`r34_release_run`
   * - R35
     - f6a8dfa
     - ECO configuration's bench and mutants after the ``IRQ_MASK`` check: 17 of 17 runs, 27 of 30 and 18 of 20 mutants caught, ``flags_q[3]`` stuck at 1 caught
     -
     -
     -
     -
     -
     -
     -
     -
     - :doc:`r35_irq_mask_check`
   * - R36
     - f6a8dfa
     - release run of release 2.1 from a clean checkout, with the release bars: SIGNOFF PASS for both configurations and every own check on both layouts, 0 cells changed, mutants at release 2.0's
     - +0.695
     - 0
     - +0.101
     -
     - 0
     - 361,609
     - 91.4%
     - 13.02% ss, 10.56% tt
     - :doc:`r36_release_run`
   * - R37
     - edc20ef
     - timing study: release 2.1's routed layout (R36) timed at 10.0 ns, 764 path ends below +0.6 ns, 150 of them in or into loops, none at an SRAM pin, crossing or port; synthesis at 10 ns compared with 13.333 ns
     - -2.54
     - -742.61
     -
     -
     -
     -
     -
     -
     - :doc:`r37_timing_study`
   * - R38
     - b5a7e8e
     - first layout at 10.0 ns, release 2.1's RTL synthesised at the 10 ns clock, release 2.0's floorplan: every layout and timing check of ``dph_top_100`` passes; three locked bench runs fail at 10.0 ns by the bench's schedule
     - +0.561
     - 0
     - +0.098
     - 0
     - 0
     -
     - 91.4%
     - 11.57% ss, 9.60% tt at 10 ns; 13.08% ss, 10.53% tt at 13.333 ns
     - :doc:`r38_first_layout_10ns`
   * - R39
     - 97a0d3c
     - whole run of both grades with the register file's ``pclk`` spares, without the release bars: 75 MHz grade passes but for ``record``; gate spread 0.286 ns and four own-check faults found and fixed (clock tree rerun on the same placement: 0.230 ns)
     - +0.854
     - 0
     - +0.097
     - 0
     - 0
     -
     - 91.4%
     - 11.53% ss, 9.56% tt at 10 ns; 13.04% ss, 10.48% tt at 13.333 ns
     - :doc:`r39_work_tree_run`
   * - R40
     - 2009320
     - record run of both grades on release 3.0's layout with ``--record``: ``dph_top`` SIGNOFF PASS, ``dph_top_100`` SIGNOFF OPEN on the listed bench items alone; every own check run on the layout passes
     - +0.723
     - 0
     - +0.073
     - 0
     - 0
     - 377,284
     - 91.4%
     - 11.45% ss, 9.47% tt at 10 ns; 12.96% ss, 10.40% tt at 13.333 ns
     - :doc:`r40_record_run`
   * - R41
     - 5717786
     - release run of release 3.0 from a clean checkout, with the release bars: ``dph_top`` SIGNOFF PASS, ``dph_top_100`` SIGNOFF FAIL on the listed bench items alone, every own check (18 of 18), the layout of R40 byte for byte
     - +0.723
     - 0
     - +0.073
     - 0
     - 0
     - 377,284
     - 91.4%
     - 11.45% ss, 9.47% tt at 10 ns; 12.96% ss, 10.40% tt at 13.333 ns
     - :doc:`r41_release_run`
   * - R42
     - 3830b46
     - both grades on release 3.0's layout with release 3.0.1's bench, in a clone beside the locked files: ``dph_top_100`` and ``dph_top`` SIGNOFF FAIL on ``lock`` alone, 30 checks passed each (bench, gate-level runs, coverage, mutants and faults at 10.0 ns among them); every own check (19 of 19), the bench sweep's 1,176 runs included; the layout of R40 byte for byte
     - +0.723
     - 0
     - +0.073
     - 0
     - 0
     - 377,284
     - 91.4%
     - 11.45% ss, 9.47% tt at 10 ns; 12.96% ss, 10.40% tt at 13.333 ns
     - :doc:`r42_corrected_bench`
   * - R43 record run of release 3.0.2
     - ce734cd
     - routed, ECO, GDS, signed off at both grades without the release bars
     - +0.027
     - 0
     - +0.087
     - 0
     - 0
     - 377,322
     - 91.4%
     - 11.07% ss, 9.13% tt at 10 ns; 12.51% ss, 9.99% tt at 13.333 ns
     - :doc:`r43_run_enable_repair`
   * - R44 release run of release 3.0.2
     - d4c810d
     - rebuilt R43's layout byte for byte, signed off at both grades with the release bars
     - +0.027
     - 0
     - +0.087
     - 0
     - 0
     - 377,322
     - 91.4%
     - 11.07% ss, 9.13% tt at 10 ns; 12.51% ss, 9.99% tt at 13.333 ns
     - :doc:`r44_release_run`
