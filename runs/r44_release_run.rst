R44 Release run of release 3.0.2
================================

``make signoff THREADS=8`` of commit d4c810d, from a clean clone with an empty build folder, beside the locked files,
with the sign-off's release bars, took 86 minutes. It rebuilt every stage from RTL to GDS, ran the whole sign-off of
both grades side by side and the project's own checks on the layout, each to its end::

    SIGNOFF PASS dph_top_100: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS dph_top: 31 passed; not applicable: frozen, rebuilt, levels
    21 passed, 0 failed

The layout is byte for byte that of the record run R43 (``7_eco.def``, md5 291ecb7a9e705d9776ee7044536c31e5), and
``record`` passed at both grades: every figure of ``runs/signoff.csv`` was measured again within its tolerance.
``lock`` passed at both grades, with the two locked limits files and the locked pending list beside the clone, and
``signoff/pending`` is empty. Release 3.0.2 is signed off at 10.0 ns and at 13.333 ns.

Figures
-------

==========================================  ===================================  ==================================
Figure                                      ``dph_top_100`` (10.0 ns)            ``dph_top`` (13.333 ns)
==========================================  ===================================  ==================================
setup at ss, ``func`` and ``shift``         +0.027 ns, +2.327 ns                 +2.327 ns, +2.327 ns
hold at ff, both modes                      +0.087 ns                            +0.087 ns
IR drop (estimate)                          0.072% (1.30 mV)                     0.054% (0.97 mV)
workload power, whole block (estimate)      114.14 mW                            85.54 mW
frame drain, 256 bins                       4,158 cycles                         4,156 cycles
coverage, lines and branches                100% (853 of 853), 99.45% (362/364) the same
mutants, all and control                    27 of 30, 18 of 20                   27 of 30, 18 of 20
twelve RTL runs, as the sign-off timed them 19.9 s                               20.3 s
==========================================  ===================================  ==================================

The RTL runs took longer than in R43 (15.3 s and 16.4 s) because CI ran beside this run's bench. They stay within
``design.json``'s 24 s and the limit of 40 s.

The own checks, 19 of 19: ``checks-test``, ``bench-probes``, ``bench-checks-test``, ``check-floorplan`` (317 spares
and 54 tie cells), ``scan-sim`` (six chains), ``xcheck``, ``clock-report`` (insertion 3.757 ns, skew 0.428 ns, gate
spread 0.190 ns, ``pclk`` 2.756 and 0.441 ns, ``clk_fab`` 2.170 and 0.243 ns, 91.4% gated), ``idle-power`` (11.07%
and 9.13% at 10.0 ns, 12.51% and 9.99% at 13.333 ns, ss and tt, estimates), ``regs-test``, ``irq-check``,
``irq-check-test``, ``timing-study-test``, ``grade-design-test``, ``bench-misses-test``, ``bench-sweep`` (1,176 of
1,176 runs in 245 s, 8 side by side), ``views``, ``views-test``, ``footprint-check`` (0 differences from release
1.1.1's LEF) and ``footprint-test``.

CI
--

``.ci/run`` of commit d4c810d, in a clean clone beside the locked files with an empty ``HOME``, passed 13 of 13 steps
in 52 minutes, beside this run. Its three sign-off steps judged ``lock`` with every other item and passed on the
sign-off's own verdict.

Open
----

What the README lists as open in release 3.0.2: setup at 10.0 ns of +0.027 ns, ``pclk`` skew of 0.441 ns against
0.5 ns, the gate spread of 0.190 ns above the 0.15 ns aim, the five-cycle trigger bound of ``config``, and the run
enable that the ports cannot see.
