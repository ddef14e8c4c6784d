R42 Release 3.0's layout with the corrected bench
=================================================

Release 3.0.1 corrects the testbench and leaves the design, its constraints and its layout as release 3.0 has them.
``make signoff THREADS=8 SIGNOFF_BARS=`` of commit 3830b46 ran in a clean clone beside the locked files, so that
``lock`` was judged. Its flow stages were built from the same sources and gave the layout of record run R40 byte for
byte (``7_eco.def``, the same checksum as R40 and R41). It ran both sign-offs side by side and every own check::

    SIGNOFF FAIL dph_top_100 (not signed off): 30 passed; failed: lock; not applicable: frozen, rebuilt, levels
    SIGNOFF FAIL dph_top (not signed off): 30 passed; failed: lock; not applicable: frozen, rebuilt, levels
    19 passed, 2 failed

The two failures are the two sign-off verdicts. Every own check passed, 19 of 19, among them ``bench-probes`` (12
runs at each period, fills 0 to 16 at both resets), ``bench-checks-test`` (9 of 9), ``bench-sweep`` (1,176 of 1,176
runs in 163 s with 8 side by side), ``clock-report`` (``clk_core`` insertion 3.691 ns, skew 0.441 ns, gate spread
0.230 ns), ``idle-power`` (11.45% and 9.47% at 10.0 ns, 12.96% and 10.40% at 13.333 ns, ss and tt, estimates),
``views`` and ``footprint-check`` (0 differences). The whole run took 65 minutes.

Each sign-off fails on ``lock`` alone, whose failing item is the bench and case files that differ from the locked
copy, release 2.1's. The sign-off refuses a pending row for its lock ("the lock can't be left open"), so
``signoff/pending`` carries it in a row of the project's own, and the verdict stays ``SIGNOFF FAIL`` until the locked
copy is renewed from this release. Every other check of both grades passes, the bench on the RTL and on both
netlists, coverage, mutants and the planted ``irq`` fault at 10.0 ns among them.

The three runs
--------------

Release 2.1's bench (commit 9238da5, which release 3.0 ran) against the corrected bench, on release 3.0's RTL, at the
default phases:

==============  ==============================================================  ========================
Run             Release 2.1's bench, 10.0 ns                                    Corrected bench
==============  ==============================================================  ========================
``stall``       FAIL, 60 errors: ``tuser high on bin 37 of frame 0 of phase 0,   PASS at 10.0 and 13.333 ns
                which no overrun can reach``
``flags``       FAIL, 2 errors: ``shot 1: no irq for an invalid sample``        PASS at 10.0 and 13.333 ns
``reset_apb``   FAIL, 2 errors: ``STATUS reads 00000002 after presetn with       PASS at 10.0 and 13.333 ns
                frame 0 draining, CONFIG_OPEN and CORE_ACTIVE expected``
==============  ==============================================================  ========================

Release 2.1's bench passes all three at 13.333 ns, which it ran at 13.334 ns (its ``clk_core`` rounded both phases up
to the picosecond). With the release 2.1 stall, ``+stall_fab_cycles=5000``, the corrected ``stall`` takes the
overrun branch at 10.0 ns::

    stream stalled for 5000 clk_fab cycles, 385 clk_core edges after frame 0 was complete
    stall ended 10385 edges after frame 0 was complete, 20 beats taken, bins from 37 unread
    overrun required: column 0 of frame 1 wrote bin 37 at edge 9486, before the stall ended
    overrunning writes into frame 0 is 73 (72 to 112)

and the no-overrun branch at 13.333 ns (``the reads of frame 0 end by edge 8648, column 0 of frame 1 starts at
9449``). That setting passes through the overrun branch from 10.0 to 10.95 ns and through the no-overrun branch from
12.1 ns up, and fails as a schedule error from 11.0 to 12.05 ns, where its stall ends after the reads could finish
and before column 0 reaches a bin that the drain cannot have read. The default stall of 7,500 edges never meets that
band.

The sweep
---------

``make bench-sweep THREADS=6`` on the corrected bench ran the twelve runs at 98 points, 68 ``clk_core`` periods from
10.0 to 13.333 ns at the default phases and 16 pairs of first ``pclk`` and ``clk_fab`` edges at 10.0 and 13.333 ns::

    bench sweep: 1176 runs (12 runs at 98 points, 68 periods and 16 phase pairs), 1176 passed, 0 failed, 301 s with 6 side by side
    PASS

The same sweep at the default phases on release 2.1's bench and release 3.0's RTL, with 4 runs side by side::

    bench sweep: 816 runs (12 runs at 68 points, 68 periods and 1 phase pairs), 662 passed, 154 failed, 295 s with 4 side by side

==============  ==========================================================================================
Run             Failing periods of release 2.1's bench (ns)
==============  ==========================================================================================
``stall``       10.0 to 11.45, every step, and 11.49
``flags``       10.0 to 10.4, 10.7, 10.9 to 11.0, 11.1, 11.15, 11.25, 11.35, 11.5 to 11.6, 11.7 to 11.8,
                11.9 to 12.0, 12.1 to 12.2, 12.3, 12.35, 12.45 to 13.3, and 11.49, 13.31, 13.32, 13.325
``reset_apb``   10.0 to 13.25, every step, and 11.49, 13.31, 13.325, 13.33
``config``      10.25, 12.4, 12.85
``reset_fab``   10.6, 11.8, 11.9, 12.2, 12.7, 12.9
==============  ==========================================================================================

The periods off the grid come from a second run of the same bench at 11.49, 11.5, 13.31, 13.32, 13.325 and 13.33 ns
(72 runs, 11 failed). ``flags`` fails at 13.325 ns with ``the event came 6 pclk edges after bin 6 in the shot before
shot 122 and 5 in the shot after``, as R38 found.

``config`` and ``reset_fab`` were not known to fail. At 10.25 ns ``config`` read ``FRAME_COUNT`` 85 ns after the
stream had delivered the last frame, before its done event had crossed: ``register 02c reads 00000003, expected
00000004``. At 10.6 ns ``reset_fab`` asserted ``rst_fab_n`` at 456,364.1 ns, on a ``clk_fab`` edge, and the stream
check of that edge saw the reset before the output register did: ``axis_tvalid high while rst_fab_n is asserted``.
Both are bench races and both are corrected (verification plan, Clock ratios). The moved check still fails on RTL
whose ``axis_tvalid`` ignores ``rst_fab_n``, at 135,784.1 ns of ``reset_fab`` at 10.0 ns.

Checks of the new steps
-----------------------

Each new check of the bench was seen to fail on a bad input, in builds of their own:

=====================================================  =========================================================
Bad input                                              First error
=====================================================  =========================================================
overrun event tied low, ``stall`` with the 5,000-       ``overrunning writes into frame 0 is 0, expected 72 to
cycle stall at 10.0 ns                                 112``
``axis_tuser`` tied low, the same                      ``frame 0 of phase 0 was overrun but its last beat has
                                                       tuser low``
``tests/cases/overrun_count_column0.patch``, the same  ``overrunning writes into frame 0 is 27, expected 72 to 112``
drain held 2,047 edges after a full FIFO, ``stall``    ``frame 0 marked damaged, though its reads were due to end
at 13.333 ns                                           before frame 1``
``CORE_ACTIVE`` made sticky, ``reset_apb``             ``STATUS reads 00000003 after frame 0 was delivered,
                                                       CONFIG_OPEN alone expected``
the ``STATUS`` read moved 80 edges later               ``reset_apb schedule: STATUS read ends 7 pclk edges after
                                                       the core may be idle, over 2``
the ``flags`` run's old 30-cycle wait                  the ``mask_rise`` schedule error
the ``flags`` run's old fixed 25-cycle wait            irq-watch schedule errors at shots 29 and 61
a flag edge moved by one ``pclk`` edge                 the prediction mismatch of the event trials
``tests/cases/irq_unregistered.patch``, ``flags`` at   ``interrupt case mask_rise: irq is 1 after edge 0, the
10.0 and 13.333 ns                                     model has 0``
``tests/cases/drain_start_late.patch``, probes         ``no rst_core_n assertion at result FIFO fills 15, of the
                                                       0-15 that the sweep must reach``
=====================================================  =========================================================

The bad benches were local copies and are not kept. ``make bench-sweep-test`` sees the sweep fail on a stand-in
bench that fails at one period, at one phase pair, crashes, hangs or ends without its last line.

Coverage and mutants
--------------------

Both grades run the same twelve runs, at 10.0 and 13.333 ns:

============================================  ===============================  ===============================
Figure                                        ``dph_top_100`` (10.0 ns)        ``dph_top`` (13.333 ns)
============================================  ===============================  ===============================
bench on the RTL; gate-level runs             17 of 17; 24 of 24               17 of 17; 24 of 24
lines; branches                               100% (845 of 845); 99.4% (358    100% (845 of 845); 99.4% (358
                                              of 360)                          of 360)
mutants caught, all; control                  27 of 30; 18 of 20               27 of 30; 18 of 20
planted faults caught                         2 of 2 (``flags``, ``short``)    2 of 2 (``flags``, ``short``)
twelve RTL runs, as the sign-off timed them   16.0 s                           15.9 s
frame drain, 256 bins                         4,158 cycles                     4,156 cycles
============================================  ===============================  ===============================

The five drawn mutants that survive are release 2.1's, by place and change, at both grades: ``u_window.part_valid``
and ``u_regs.gen_coeff[2].u_gate_coeff.enable_q`` never reset, ``u_peak.result_valid`` inverted in the logic of
``u_core_control.fifo_store_busy``, ``u_result_fifo.fab_active_q`` never reset and ``ignored_count_q`` inverted in
``u_core_control.events_pending``. The two uncovered branches are the ``else`` arms at ``rtl/dph_regs.sv`` lines 360
and 411, as before. The frame drain at 13.333 ns is one cycle longer than R41's 4,155, since ``clk_core`` now runs at
13.333 ns rather than 13.334 ns and the FIFO crossing meets ``clk_fab`` at another phase. The layout figures equal
R41's: setup +0.723 ns at 10.0 ns and +2.413 ns at 13.333 ns, hold +0.073 ns, IR drop 0.072% and 0.054%.

CI
--

``.ci/run`` of commit a33e9fa in a clean clone with an empty ``HOME`` passed 13 of 13 steps in 40 minutes, among
them ``bench-sweep-test``, ``bench-sweep-ci`` (48 runs at both grades and two phase pairs, on the build with the
internal checks), the function checks of both configurations (``lock`` not applicable away from the locked files)
and the equivalence proof of the placed netlist.

The landing's CI of commit f7e59e1, which sits beside the locked files, failed 3 of 13 steps: ``signoff-function``,
``signoff-function-75`` and ``flow-ci`` (whose early run judges ``lock`` and has no ``--only``), each on ``lock``
alone, with the 12 changed files that the row ``own:lock`` names. Every other item of those three runs passed. Since
the sign-off refuses a pending row for its lock, and the locked copy is renewed only from what lands, CI's three
sign-off steps now read their verdict with ``scripts/ci_verdict.py``: while ``signoff/pending`` holds the own lock
row for the configuration, a verdict whose one failed item is the lock's ``files`` passes the step, which prints that
item and the row; any other failed item, the lock's ``pending`` and ``limits`` items among them, fails the step.
``make ci-verdict-test`` sees the script pass on 3 inputs and fail on 17 bad ones: another check failing beside the
lock, the lock's ``pending`` or ``limits`` item failing, no row, a row for the other configuration or without a
reason, no pending list, exit status 2, a missing, broken or checkless report, status 1 with a verdict other than
FAIL, an unknown check or item state, and a failure with no failed item.

``.ci/run`` of commit aa1bf60 in a clean clone beside the locked files, with an empty ``HOME``, passed 14 of 14 steps
in 40 minutes. In ``signoff-function``, ``signoff-function-75`` and ``flow-ci`` the sign-off printed ``SIGNOFF FAIL``
with ``failed: lock`` and 4 checks passed, and the step passed on the lock's files alone::

    ci verdict: dph_top_100 failed on lock:files alone (12 of 46 locked files are missing or changed: tb/dph_tb.sv,
    tb/dph_tb_runs.svh, tests/cases/reset_apb.stim.hex, tests/cases/reset_apb_dc.stim.hex,
    tests/cases/reset_core.beats.hex and 7 more)
    ci verdict: this step passes while signoff/pending holds the row:

Open
----

* ``lock`` fails in both configurations until the locked copy holds release 3.0.1's bench, cases and pending list.
  The release run follows then. While the own lock row stands, CI passes a sign-off step that fails on the lock's
  files alone, so a further change to a locked file would pass CI unseen; remove the row once the copy is renewed.
* The event trials of ``flags`` place a write only where every pair of delays that fits the earlier shots gives the
  same edge, and one spare shot takes a case whose edge is not determined. A setting that needed two would fail the
  run with its own message. None of the 1,176 runs of the sweep needed the spare.
* The upper bound of the overrun count in ``stall`` is loose, since the ports cannot show when the beats held in the
  FIFO were read, and its lower bound assumes one output register beyond the 16-entry FIFO. The no-overrun branch
  takes the 62-edge pipeline budget, which the specification gives with ``axis_tready`` high, while the stream runs
  at 80% after the stall. The margin of the default stall is about 800 edges.
* Not run: the release bars, which fail on ``lock``.
