R38 The first layout at 10 ns
=============================

The RTL of release 2.1, unchanged, was synthesised at the 10 ns clock and laid out with release 2.0's floorplan, trunk
and gate clones, as run R37's plan asks. This is the first trial of that plan: commit b5a7e8e (release 2.1 folded into
the sources, ``constraints/func.sdc`` at 10.0 ns), ``make gds FLOW_DIR=build/f100a THREADS=8``, then the whole
sign-off of ``signoff/dph_top_100.toml`` on that folder and the own clock, power and timing-study checks. The flow took
7 minutes.

Synthesis, placement and routing
--------------------------------

Synthesis gave 21,063 cells with 6,098 registers (18,933 for release 2.1 at 13.333 ns), and its estimate met the
clock with 0.09 ns to spare. Placement reached 47.0% utilisation in release 2.0's die. Placed timing at ss with scan
flops, clock gates, OCV and uncertainty, before the clock tree:

================================  =========  ================================================
Group                             Worst ns   Endpoint
================================  =========  ================================================
``clk_core`` (ideal clocks)       +0.04      ``u_fft.g_radix2.u_rotate1.out_re[17]``
recovery from the reset inputs    -0.29      ``u_gate_window.enable_q`` (before the reset tree)
crossings and reset bounds        +1.90      ``u_sequencer.length_q[8]``
================================  =========  ================================================

Both are within 5% of the period. Global routing first found 158 tracks of overflow on 29 gcell edges over the result
FIFO's storage at the east end, which its rerouting cleared, and detailed routing ended with no violation and no
antenna. The flow's own timer reports one path from ``presetn`` through the reset synchroniser's test-mode multiplexer
to ``irq`` at -11.9 ns, against the 9.5 ns bound less the port's 18 ns budget. The sign-off's timer, which holds
``test_mode`` at 0, does not time that path, and the flow's repair leaves it.

Sign-off
--------

::

    PASS  slack        42 of 42 items passed
    figures: period_ns=10 setup_slack_ns=0.5607 hold_slack_ns=0.097626 ...
    FAIL  bench        14 of 17 items passed
    ERROR coverage     1 of 2 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  gatesim      18 of 24 items passed
    PASS  rtl          7 of 7 items passed

Every layout, timing and logic check passed: placement, macros, grid, routing, antenna, power, IR drop with 10.7 mW a
SRAM, DRC, LVS, corners, parasitics, slack, clocks, electrical, SDC, constraints, exceptions, equivalence, RTL
match, structure and crossings. Three bench runs fail at 10.0 ns on the unchanged RTL, by the locked bench's own
schedule (see the verification plan, Clock ratios), and so do their gate-level runs. Coverage and mutants need
every run to pass and were not measured.

The five worst setup paths at ss in ``func`` (``scripts/path_excerpts.py``) are all still arithmetic, with full-adder
cells of the sum trees among their largest stages::

    +0.561  u_fft.g_radix2.u_rotate1.out_im[1] -> u_fft.g_radix2.u_stage2.delay_im[0][17]  (20 stages, 8.658 ns)
    +0.572  u_fft.u_stage1.out_index[1] -> u_fft.g_radix2.u_rotate1.im_sine_high[18]      (22 stages, 8.383 ns)
    +0.597  u_fft.g_radix2.u_stage4.out_im[12] -> u_power.q_cross[16]                      (25 stages, 8.590 ns)
    +0.634  u_window.sample_column[1] -> u_window.q_high[20]                                (34 stages, 8.475 ns)
    +0.671  u_fft.g_radix2.u_stage4.delay_im[0][0] -> u_fft.g_radix2.u_stage4.delay_im[0][20] (25 stages, 8.403 ns)

Hold at ff is +0.098 ns in both modes, on delay-line shifts in the butterflies. The timing study at +1.0 ns
(``make timing-study STUDY_SLACK=1.0``) lists 182 path ends, none of them at an SRAM pin, so every path into and out
of the macros keeps more than 1.0 ns at ss.

Own checks
----------

``make clock-report`` on the routed layout with extracted parasitics:

=============================  ====================  ================
Figure                         R38                   Limit
=============================  ====================  ================
``clk_core`` insertion         3.755 ns              4.0 ns
``clk_core`` skew              0.452 ns              0.7 ns
regional gate spread           0.188 ns              0.25 ns
gated share                    91.4%                 90%
``pclk`` insertion, skew       2.378 ns, 0.252 ns    3.0 ns, 0.5 ns
``clk_fab`` insertion, skew    1.788 ns, 0.055 ns    3.0 ns, 0.5 ns
=============================  ====================  ================

``make idle-power`` at both periods (estimates, since the SRAM views are typical only):

==========  ================  =========  =============  =======
Period      Corner            Idle (mW)  Workload (mW)  Ratio
==========  ================  =========  =============  =======
10.0 ns     ss 1.60 V 100 C   1.204      10.408         11.57%
10.0 ns     tt 1.80 V 25 C    1.216      12.666         9.60%
13.333 ns   ss 1.60 V 100 C   1.041      7.955          13.08%
13.333 ns   tt 1.80 V 25 C    1.013      9.614          10.53%
==========  ================  =========  =============  =======

Outcome
-------

The plan of run R37 holds without an RTL change: setup +0.561 ns at 10 ns, every SRAM path above 1.0 ns, the clock
targets met with the ``pclk`` skew 0.248 ns inside its limit, and idle power under 13.5% at both clocks. No register
is added, so no cycle of the drain, the picker or the presum changes. What would be tried next on the setup paths is a
higher synthesis effort on the rotators and butterflies, or a carry-save form of the rotator's product sums; neither
is needed for the targets. This layout has no spare registers on ``pclk`` yet (run R39 adds them).
