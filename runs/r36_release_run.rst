R36 Release run of release 2.1
==============================

Run R36 is the release run of release 2.1 at commit f6a8dfa, the first commit whose ECO bench checks ``irq`` low
with every ``IRQ_MASK`` bit set and no flag (run R35). ``make signoff THREADS=8`` of that commit from a clean checkout
with an empty build folder, with the release bars, rebuilt release 2.0's layout, applied the metal-only ECO of the
registered ``irq`` to it, ran the whole sign-off of both layouts side by side and the project's own checks on both,
in 57 minutes on the 15-core machine with nothing else running for most of it::

    SIGNOFF PASS dph_top: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS dph_irq_eco: 31 passed; not applicable: lock, rebuilt, levels
    signoff: base:checks-test passed ... signoff: base:footprint-test passed     (14 checks)
    signoff: eco:eco-bench-probes passed ... signoff: eco:irq-check passed      (9 checks)
    25 passed, 0 failed

``signoff/pending`` is empty. The clean checkout has no locked limits beside it, so the sign-off found nothing to
compare its limits with and gave ``lock`` as not applicable. The lock check of both configurations was run on the
same commit in the work tree, where the locked limits stand, and passed::

    signoff run signoff/dph_top.toml --only lock        PASS  lock  2 of 2 items passed
    signoff run signoff/dph_irq_eco.toml --only lock    PASS  lock  1 of 1 items passed

R34 (commit d1772b6) counted ``lock`` among its passed checks, which is why its counts are one higher.

The ECO
-------

The stage made the same choices as in R34 and wrote the same layout: the same OR net ``net2059``, cluster
``spare_east_end_1`` 148.47 um from it, the feed ``clock_pclk_feed_12`` 21.35 um from the register, the reset net
``net7545``, the same 9 nets routed again, every cell as released and 0 antenna violations by the timer's check. The
frozen check against release 2.0's database::

    PASS  frozen       5 of 5 items passed
    PASS  goals        6 of 6 items passed
    figures of the frozen check: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=9

``make eco-map`` on this run's ECO'd DEF drew a picture equal byte for byte to R34's (``runs/r34_irq_eco_map.png``),
and ``make readme-picture`` one equal to the README picture. The scan chains are 503 ``pclk`` registers (one used
spare) and 105 ``clk_fab`` registers.

Figures
-------

Every figure equals R34's except the mutants of the ECO's configuration and the bench times. Power figures are
estimates, since the SRAM views are typical only.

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
     - 85.38 mW; 0.054% (0.97 mV)
     - 85.38 mW; 0.054% (0.97 mV)
   * - coverage of lines and branches
     - 100% (843 of 843), 99.4% (358 of 360)
     - 100% (845 of 845), 99.4% (358 of 360)
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20 (R34: 26 of 30)
   * - twelve RTL runs, as the sign-off timed them
     - 21.5 s
     - 19.3 s
   * - faults caught
     - 1 of 1
     - 2 of 2 (``peak_dc_unzeroed``, ``irq_unregistered``)

The two configurations leave the same five drawn mutants alive, by place and change: ``u_window.part_valid`` and
``u_regs.gen_coeff[2].u_gate_coeff.enable_q`` never reset, ``u_peak.result_valid`` inverted in the FIFO store's busy
term (all), and ``u_result_fifo.fab_active_q`` never reset and the ignored-count term of ``events_pending`` inverted
(control). ``u_regs.flags_q[3]`` stuck at 1 in the ``irq`` term, R34's extra survivor, is caught by the ``flags``
run. The RTL runs took 21.5 and 19.3 s here, under the 24 s that ``design.json`` states, against 33.0 and 30.7 s in
R34, which ran beside other work; the sign-off's limit is 40 s.

``make views`` wrote the hand-off views from the ECO'd layout and ``make views-check`` read them back;
``make footprint-check`` found 0 differences from release 1.1.1's LEF. The pin table (``make pin-table
VIEW_RUN=R36``) and the clock plan's tables (``make clock-tables CLOCK_RUN=R36 CHECKS_DIR=build/checks_eco``) were
written again from this run and differ from R34's in their run names only.

CI
--

``.ci/run`` of commit f6a8dfa in a clean checkout with an empty ``HOME``, after the release run, passed every step in
31 minutes::

    ci: model-test passed ... ci: eco-regs-test passed
    10 passed, 0 failed

Worst paths
-----------

``python3 scripts/path_excerpts.py --signoff build/signoff/dph_irq_eco`` printed the same five setup paths at ss in
``func`` and the same three hold paths at ff in each mode as in R34, with equal slacks, stages and delays; R34's record
shows them in full with what would be tried next. The first of each::

    setup at ss_100C_1v60 in func, the 5 worst of build/signoff/dph_irq_eco/timing/func/ss_100C_1v60/setup.rpt
      slack +0.695 ns  clk_core  u_fft.g_radix2.u_rotate1.out_re[0]$_DFF_P_ -> u_fft.g_radix2.u_stage2.delay_re[0][18]$_DFF_P_  (26 stages, 11.687 ns)
    hold at ff_n40C_1v95 in func, the 3 worst of build/signoff/dph_irq_eco/timing/func/ff_n40C_1v95/hold.rpt
      slack +0.101 ns  clk_core  u_fft.u_stage1.delay_re[0][12]$_DFF_P_ -> u_fft.u_stage1.delay_re[1][12]$_DFF_P_  (3 stages, 0.199 ns)
    hold at ff_n40C_1v95 in shift, the 3 worst of build/signoff/dph_irq_eco/timing/shift/ff_n40C_1v95/hold.rpt
      slack +0.101 ns  clk_core  u_fft.u_stage1.delay_re[0][12]$_DFF_P_ -> u_fft.u_stage1.delay_re[1][12]$_DFF_P_  (3 stages, 0.199 ns)

The ``pclk`` trace by stage is R34's too (the clock plan's stage table, written again from this run): 2.755 ns
insertion and 0.366 ns skew, 0.245 ns and 0.134 ns inside the limits, set by the one coarse pad on the flags branch.

Open
----

* The ECO's ``IRQ_MASK`` check sets every enable at once and does not isolate one bit's term (run R35).
* The AND drives the repair chain in front of the ``irq`` port buffer rather than the port buffer's input, so that
  no cell of that chain is left without a load (run R31). The port keeps its buffer and place.
* The bench cannot raise a flag at a chosen ``pclk`` edge; it finds the event's edge from ``irq`` in the shot before
  each trial and checks it again after. A bench fault that moved both alike would not be seen.
* ``tests/test_regs_gates.py`` has no ``irq`` fault of its own; the bench's fault ``irq_unregistered`` stands for it.
* Release 2.0 holds no spare register on ``pclk``; the next register-file change must move a spare's clock as this one
  did (see the integration notes).
* ``pclk`` skew is set by one coarse pad on the flags branch, 0.134 ns below its limit.
* Carried from release 2.0: the gate spread misses the clock plan's aim (0.205 against 0.15 ns), the workload figure
  moves by about 3% between layouts, and no gate-level runs are made from the faults' copies. The RTL run time met
  ``design.json``'s 24 s in this run but not in R34, under load.
* The sign-off's ``rtl`` check passed with the note that it is not a full proof: 436 of 18,988 compare points of
  ``dph_top`` (437 of 18,991 of the ECO's) rest on 20,000 random cycles, the first named being the FFT rotator's
  ``u_fft.g_radix2.u_rotate1.im_cosine_high`` bits. The project's own ``make equivalence`` (in CI) proves release
  2.0's placed netlist equal to its RTL with a checked certificate (``EQUIVALENT`` in the CI run below); the ECO'd
  netlist has the sign-off's ``equiv`` check alone.
* The ECO's figures in ``runs/signoff.csv`` come from a run of the figure-giving checks (R33), not a whole run; this
  run's record check passed 17 of 17 items against them in both configurations.
