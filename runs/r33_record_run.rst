R33 Record runs of release 2.1
==============================

Run R33 wrote the figures of both sign-off configurations to ``runs/signoff.csv`` (commit d1772b6), against which the
release run's ``record`` check compares its own. Each was a ``signoff run ... -j 8 --record`` in the work tree, side
by side with the other work of the day.

Release 2.0's layout
--------------------

``signoff run signoff/dph_top.toml --record`` of commit e8d9992, the first commit with ``stall_dc`` and
``reset_fab_dc`` setting ``DC_EXCLUDE``, ran every check::

    SIGNOFF PASS dph_top: 30 passed; not applicable: frozen, rebuilt, levels, record
    figures: bench_frame_drain_cycles=4155 bench_cycles=1.3602e+05 synth_cells=18924 ... setup_slack_ns=0.69473
      hold_slack_ns=0.10133

Its 15 figures are equal to R29's, so the file's rows for ``dph_top`` did not change: the two cases that now set
``DC_EXCLUDE`` run as many cycles as before. The sign-off timed the twelve RTL runs at 37.2 s, with the ECO's record
run, a CI run and a testbench build on the machine (R30: 35.3 s).

The ECO'd layout
----------------

The first whole run of ``signoff/dph_irq_eco.toml`` with ``--record`` (commit 7dba59f) failed the ``flags`` run in
bench, coverage, mutants and the gate-level runs::

    FAIL  bench        16 of 17 items passed
            fail run/test=flags,seed=1,then=flags_dc,cases=cases: BENCH FAIL, after: ERROR 208.9 ns:
            tests/cases/irq_timing.hex: 0 of 7 interrupt cases read

The runs of ``eco/design.json`` named the released case folder, ``tests/cases``, where the interrupt cases do not
exist: the patched model writes them into the patched copy only. The runs now name ``build/eco/source/tests/cases``
(commit 2fa5a62), as release 1.1's ECO did. Every other check of that run that ended passed.

The second whole run, of commit 2fa5a62, passed every check that it reached, bench included, and was lost at 25
minutes together with a sign-off started by mistake in the same folders. To keep time for the release run, the
figures were then recorded by a run of the checks that give them, on the same commit::

    signoff run signoff/dph_irq_eco.toml -j 8 --record --only lock,design,bench,size,structure,placement,routing,grid,
      slack,corners,power,frozen,sdc,exceptions,constrained,clocks
    SIGNOFF PARTIAL dph_irq_eco (not signed off): 16 passed; not applicable: record
    figures: bench_frame_drain_cycles=4155 bench_cycles=1.3602e+05 synth_cells=18965 ... power_mw=85.381
      setup_slack_ns=0.69473 hold_slack_ns=0.10133

The checks left out of that run (coverage, mutants, gatesim, equiv, rtl, crossings, macros, antenna, ir, drc, lvs,
parasitics, electrical, goals, faults) give no recorded figure. The release run R34 runs them all on both layouts.
The layout checks among them passed on the same layout in R32, and the RTL-to-netlist proof of the ECO'd netlist
passed in a run of its own with the RTL patch of commit df5b7a6 (46 minutes; 437 of 18,991 points rest on random
runs, as for release 2.0).
