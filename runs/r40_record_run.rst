R40 Record run of release 3.0
==============================

The sign-off compares a release run's figures with ``runs/signoff.csv`` and refuses to write that record in a run
with the release bars, so the figures of release 3.0 were written first in a run of their own. A clean clone of
commit 2009320 built the layout (``make signoff THREADS=8``, stopped once the sign-off had refused ``--record``
beside ``--release``), and both grades were then run whole on it, side by side, without the bars::

    signoff run signoff/dph_top_100.toml -j 8 --record
    signoff run signoff/dph_top.toml -j 8 --record

=====================================  ====================================  ====================================
Figure                                 ``dph_top_100`` (10.0 ns)             ``dph_top`` (13.333 ns)
=====================================  ====================================  ====================================
verdict                                SIGNOFF OPEN: bench, coverage,        SIGNOFF PASS: 29 passed
                                       mutants, gatesim, faults open (all
                                       listed), 24 passed
setup at ss, ``func``                  +0.723 ns                             +2.413 ns (a 9.5 ns crossing)
setup at ss, ``shift``                 +2.413 ns                             +2.413 ns
hold at ff, both modes                 +0.073 ns                             +0.073 ns
``clk_core`` latency, skew (sign-off)  3.366 ns, 0.420 ns                    the same
power of the workload (all cells)      114.04 mW                             85.46 mW
IR drop                                0.072% (1.30 mV, 10.7 mW a SRAM)      0.054% (0.97 mV, 8 mW a SRAM)
bench runs                             14 of 17 items (3 listed)             17 of 17 items
coverage, lines and branches           not measured (listed)                 100% (845 of 845), 99.4% (358 of 360)
mutants, all and control               not drawn (listed)                    27 of 30, 18 of 20
RTL runs as the sign-off timed them    15.7 s                                16.7 s
synthesised, placed cells              21,054, 30,971                        the same layout
=====================================  ====================================  ====================================

The five surviving mutants are release 2.1's, by place and change. The record check is not applicable in a run that
writes the record.

On the same layout the own checks gave, in the clone (``make views clock-report scan-sim idle-power check-floorplan
irq-check``): views written and read back; clock insertion 3.691 ns, skew 0.441 ns, gate spread 0.230 ns, ``pclk``
2.177 ns and 0.245 ns over 509 sinks, ``clk_fab`` 1.740 ns and 0.127 ns, 91.4% gated; scan shift through every chain;
idle power 11.45% (ss) and 9.47% (tt) at 10.0 ns, 12.96% and 10.40% at 13.333 ns (estimates, since the SRAM views are
typical only); the floorplan and ``irq`` structure checks pass. ``make timing-study STUDY_SLACK=1.0`` lists 35 path
ends below +1.0 ns, every one at a register, so every SRAM pin keeps more than 1.0 ns at ss.

The pin table, the clock plan's stage and region tables and the layout picture were written from this layout, and
``runs/signoff.csv`` from these two runs, in commit 5717786. The rows of release 2.1's ECO configuration left the
record with it.
