R41 Release run of release 3.0
===============================

``make signoff THREADS=8`` of commit 5717786, from a clean clone with an empty build folder and the sign-off's
release bars, took 53 minutes. It rebuilt every stage from RTL to GDS, ran the whole sign-off of both grades side by
side and the project's own checks on the layout, each to its end::

    SIGNOFF FAIL dph_top_100 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, faults; ...
    SIGNOFF PASS dph_top: 30 passed; not applicable: lock, frozen, rebuilt, levels
    19 passed, 1 failed

The layout is byte for byte that of the record run R40 (``7_eco.def``), and the pin table, the clock plan's tables
and the layout picture written again from it equal the committed ones. The clone has no locked limits beside it, so
``lock`` was not applicable; in the work tree it passes for both configurations.

The 100 MHz grade fails only on the items that ``signoff/pending`` lists, each of which the release bars fail: the
``stall``, ``flags`` and ``reset_apb`` runs of the locked bench at 10.0 ns and their gate-level runs, coverage and
mutants, which the sign-off measures only when every run passes, and the planted ``irq`` fault, which only the
``flags`` run catches (see the verification plan, Clock ratios). Every other check of ``dph_top_100`` passes, its
record included (17 of 17 figures within 2% of R40's). The 75 MHz grade passes whole on the same RTL, netlists and
layout, with every bench run, coverage, mutants, the two faults and its record.

Figures
-------

==========================================  ===================================  ==================================
Figure                                      ``dph_top_100`` (10.0 ns)            ``dph_top`` (13.333 ns)
==========================================  ===================================  ==================================
setup at ss, ``func`` and ``shift``         +0.723 ns, +2.413 ns                 +2.413 ns, +2.413 ns
hold at ff, both modes                      +0.073 ns                            +0.073 ns
IR drop                                     0.072% (10.7 mW a SRAM)              0.054% (8 mW a SRAM)
workload power, whole block (estimate)      114.04 mW                            85.46 mW
frame drain, 256 bins                       4,158 cycles                         4,155 cycles
coverage; mutants                           not measured (listed)                100%, 99.4%; 27 of 30, 18 of 20
==========================================  ===================================  ==================================

The own checks, 18 of 18: ``checks-test``, ``bench-probes`` (9 runs and the 3 listed misses at 10.0 ns, 12 runs at
13.333 ns), ``bench-checks-test``, ``check-floorplan``, ``scan-sim``, ``xcheck``, ``clock-report`` (insertion 3.691 ns,
skew 0.441 ns, gate spread 0.230 ns, ``pclk`` 2.177 and 0.245 ns, ``clk_fab`` 1.740 and 0.127 ns, 91.4% gated),
``idle-power`` (11.45% and 9.47% at 10.0 ns, 12.96% and 10.40% at 13.333 ns, ss and tt, estimates), ``regs-test``,
``irq-check``, ``irq-check-test``, ``timing-study-test``, ``grade-design-test``, ``bench-misses-test``, ``views``,
``views-test``, ``footprint-check`` (0 differences from release 1.1.1's LEF) and ``footprint-test``.

Worst paths
-----------

The five worst setup paths at ss in ``func`` at 10.0 ns, with their largest stages::

    +0.723  u_fft.u_stage1.delay_valid[1] -> u_core_control.step_q[2]          24 stages  or4b_1 1.172 ns
    +0.846  u_fft.g_radix2.u_rotate1.re_cosine_low[14] -> u_rotate1.out_re[17]  20 stages  fa_1 SUM 1.168 ns
    +0.862  u_window.i_low[1] -> u_window.out_i[14]                             21 stages  fa_2 COUT 0.835 ns
    +0.886  u_fft.g_radix2.u_rotate1.out_im[0] -> u_stage2.delay_im[0][17]      20 stages  fa_1 SUM 0.940 ns
    +0.893  u_fft.u_stage1.out_index[2] -> u_rotate1.re_cosine_high[22]         25 stages  fa_1 SUM 1.110 ns

The three worst hold paths at ff, the same in both modes::

    +0.073  u_presum.stage2_bin_q[3] -> u_presum.stage3_bin_q[3]
    +0.093  smp_q[0] -> u_input.input_q_q[0]
    +0.094  u_fft.g_radix2.u_stage3.delay_im[0][3] -> u_fft.g_radix2.u_stage3.out_re[3]

What would be tried next: the worst path is now control (the core control's step counter from the FFT's valid
delay line, through a wide OR), which a register of the FFT's valid ahead of it would shorten without touching any
data cycle; the rotator sums still end in full-adder cells, which a higher synthesis effort on the rotators would
rebuild. Hold rests on delay-line shifts next to each other, padded by the repair's margin.

CI
--

``.ci/run`` of commit 6117be2 (the release commit's sources with the integration notes) in a clean clone with an
empty ``HOME`` passed 11 of 11 steps in 33 minutes, the own equivalence proof of the placed netlist included
(``EQUIVALENT`` with a checked certificate).

Open
----

* ``dph_top_100`` is not signed off under the release bars, for the listed items above. They come from the locked
  bench's schedule at the 100 MHz clock ratio, not from the design, and stand until a bench that schedules its APB
  and stream events in ``clk_core`` cycles is locked.
* The regional gate spread is 0.230 ns (limit 0.25 ns, aim 0.15 ns), set by one lone clone of ``bank3``.
* The reset sweep reaches FIFO fills 0 to 14 at either clock.
* The sign-off's RTL check rests part of its compare points on random cycles; the own equivalence proof covers the
  placed netlist.
