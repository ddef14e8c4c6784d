R43 Record run of release 3.0.2
===============================

``make signoff THREADS=8 SIGNOFF_BARS= SIGNOFF_FLAGS=--record`` of commit ce734cd, in the work tree, without the
release bars. It synthesised the repaired RTL, took it through every flow stage to GDS, and ran the whole sign-off of
both grades side by side, which wrote the figures below to ``runs/signoff.csv``::

    SIGNOFF PASS dph_top_100: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS dph_top: 30 passed; not applicable: frozen, rebuilt, levels, record

The project's own checks ran to ``bench-misses-test`` (14 of 14 passed). The run was then stopped, so that the release
run could start on an unloaded machine, before ``bench-sweep``, ``views``, ``views-test``, ``footprint-check`` and
``footprint-test`` had run. On the same layout, ``make views`` and ``make footprint-check`` (0 differences) passed by
hand, and the bench sweep of the committed bench passed 1,176 of 1,176 runs in 243 s with 6 side by side. The release
run R44 runs every own check to its end.

The repair
----------

Release 3.0's RTL failed two rules of the specification (Enable and disable):

* ``dph_drain`` set its abandon flag whenever the stream side was in reset and counted it as busy, so a held
  ``rst_fab_n`` kept an idle core active. No enable started a run, ``STATUS`` read 0x3 and a disable left the
  configuration closed. The flag no longer counts as busy. It still stops the start of a bin, and bins in flight
  still keep the core busy while their results are discarded.
* ``dph_core_control`` raised the run enable at the second load edge from a synchronised enable two edges behind
  ``ENABLE``. A ``presetn`` within about two cycles of that edge let the copies take reset values (256 bins, a window
  that counted 254 invalid samples), and a copy mixed by skew within the capture could take a length of 0 or 272,
  which never ends a window. The run enable now rises at the fourth edge after the last load edge, and only if the
  synchronised enable stays high from the last load edge on. The crossing is bounded at 9.5 ns, so the cleared
  ``ENABLE`` reaches the synchronised enable by the third edge even after a metastable first sample.

The new runs ``reset_fab_held`` and ``reset_apb_load`` fail on release 3.0's RTL at both grades (18 and 19 errors,
first ``STATUS reads 00000003 20 pclk cycles into a held rst_fab_n with the core idle, 00000002 expected`` and
``presetn in cycle 4 at 0.3, trigger at edge 6: INVALID_COUNT reads 88, at most the 16 bins written expected``), and
pass on the repair. The internal ``config copies`` check fails on ``tests/cases/run_enable_unsettled.patch``.

Layout
------

The first layout of the repaired RTL met timing by +0.851 ns at 10.0 ns, but the floorplan check failed: the
register-file spares behind the ``irq_mask`` and ``flags`` gates sat 76 and 53 um from those registers, against 50 um,
because placement put the registers about 100 um north of their gates. The two clusters were moved among the
registers (commit dc09272), which the check now finds 16 and 7 um away. That layout is the one recorded here.
Synthesis gives 21,209 cells against 21,054, from the settle count and its compare.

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
twelve RTL runs, as the sign-off timed them 15.3 s                               16.4 s
==========================================  ===================================  ==================================

The five survivors are release 2.1's. The worst setup path at 10.0 ns runs from ``u_window.sample_column[1]`` to
``u_window.q_high[22]`` through 37 stages, with two full adders of 1.09 ns each; it has +0.027 ns.

The own checks on this layout, by hand or in the run: ``clock-report`` (``clk_core`` insertion 3.757 ns, skew
0.428 ns, gate spread 0.190 ns, gated share 91.4%, ``pclk`` 2.756 and 0.441 ns, ``clk_fab`` 2.170 and 0.243 ns),
``idle-power`` (11.07% and 9.13% at 10.0 ns, 12.51% and 9.99% at 13.333 ns, ss and tt, estimates), ``check-floorplan``
(317 spares and 54 tie cells), ``scan-sim``, ``irq-check``, ``views`` and ``footprint-check``.

Open
----

* Setup at 10.0 ns has +0.027 ns, against +0.723 ns in release 3.0. It meets the limit at ss with 5% OCV.
* ``pclk`` skew is 0.441 ns against its 0.5 ns limit.
* The gate spread of 0.190 ns misses the 0.15 ns aim and meets the 0.25 ns limit.
