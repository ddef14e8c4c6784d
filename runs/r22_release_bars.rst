R22 DC exclusion inside the sign-off's own runs, judged with the release bars (release 1.1.1)
=============================================================================================

Release 1.1.1 changes no RTL and neither layout. It brings every case of release 1.1 into the twelve runs of the ECO's
design file, adds a deliberate-bug fault to the ECO's sign-off, and has ``make signoff`` pass the sign-off's release
bars. ``make signoff THREADS=8`` of commit 3669b29 from a clean checkout with an empty build folder rebuilt the 1.0.1
layout and the ECO, and ran both sign-offs with ``--release`` side by side, then the project's own checks on both
layouts::

    signoff: whole run of signoff/dph_top.toml --release into build/signoff/dph_top
    signoff: whole run of signoff/dph_dc_exclude.toml --release into build/signoff/dph_dc_exclude
    SIGNOFF PASS dph_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS dph_dc_exclude: 32 passed; not applicable: rebuilt, levels
    signoff: eco:scan-sim passed
    signoff: eco:xcheck passed
    signoff: eco:clock-report passed
    signoff: eco:idle-power passed
    signoff: eco-check-floorplan passed
    17 passed, 0 failed

The run took 99 minutes on the 15-core machine. ``signoff/pending`` is empty, and under the release bars
nothing may be open, so both verdicts are whole. Run R21 was made without the bars; with them, two checks pass that
were not applicable there: ``record``, since R22 was not run with ``--record`` and is compared with R21's figures, and
``faults``, which has the new fault to plant.

Runs
----

The patched bench takes a second case in ``+then=``. Once the first part has ended, the bench returns its
scoreboard, drivers and stream checks to the state of a fresh run, reseeds its random numbers, and runs the second
case from its own power-on reset. These are the twelve runs of ``eco/design.json``, with the two parts' simulated end
and the beats compared, as the sign-off's gate-level run of the final netlist from its first random start printed them:

.. list-table::
   :header-rows: 1

   * - Run
     - First part, beats compared
     - Second part, beats compared
     - Ends at
   * - ``workload``
     - 512
     - none
     - 1.842 ms
   * - ``short``, then ``short_dc``
     - 165
     - 165
     - 0.824 ms
   * - ``stall``, then ``stall_dc``
     - 192
     - 192
     - 1.046 ms
   * - ``overrun``, then ``dc_exclude``
     - 330
     - 168
     - 1.945 ms
   * - ``drop``, then ``drop_dc``
     - 54
     - 54
     - 0.619 ms
   * - ``config``, then ``config_dc``
     - 72
     - 72
     - 0.790 ms
   * - ``flags``, then ``flags_dc``
     - 272
     - 272
     - 2.649 ms
   * - ``reset_core``, then ``reset_core_dc``
     - 16
     - 16
     - 1.970 ms
   * - ``reset_fab``, then ``reset_fab_dc``
     - 20
     - 20
     - 1.992 ms
   * - ``reset_apb``, then ``reset_apb_dc``
     - 64
     - 64
     - 0.454 ms
   * - ``reset_min``, seeds 1 and 2
     - 194
     - none
     - 1.515 ms

Each part compares exactly the beats of the same case run alone, which a trial with the 21 cases as separate runs
showed part by part. The ``workload`` run and its ``FIGURE`` line are unchanged: ``bench_frame_drain_cycles`` is 4,155
and ``bench_cycles`` 136,020. The sign-off timed the twelve runs at 23.6 s together on the RTL (``rtl_simulation_s``),
against its limit of 40 s, while the other configuration's sign-off ran beside it.

The sign-off's gate-level check ran all twelve runs on the synthesised and on the final netlist of the ECO, from three
random starts and from all ones, and every one of the 96 runs passed. On the final netlist, ``dc_exclude`` printed::

    1945288.9 ns: 168 beats judged on the peak rule: 32 with peak 0 clear, 41 with peak 1 and 5 with peak 15 set
    1945288.9 ns: part dc_exclude: 168 beats taken, 168 compared, 9 frames delivered, 0 skipped, 0 cut
    BENCH PASS

So ``DC_EXCLUDE`` is exercised on both netlists: ties at the lowest ``k`` from 1 (the impulse and minimum phases), the
zeroed DC bin as the neighbour of ``k`` = 1 and ``k`` = 15, the noise sum without ``P[0]``, the register's reset value
and read-back, its refusal while the core runs, and the bit changed between frames while ``ENABLE`` is clear.

Coverage and mutants of the ECO stay at release 1.1's: 100% of lines (833 of 833), 99.4% of branches (352 of 354,
the two register-file arms that no reset reaches), and 27 of 30 and 17 of 20 mutants with the same six survivors. The
draw's one mutant in the changed ``take`` rule (``best_from_held`` stuck at 0) is caught, and no survivor lies in the
changed logic.

Fault
-----

``tests/cases/peak_dc_unzeroed.patch`` is a ``[[fault]]`` of ``signoff/dph_dc_exclude.toml``. It takes the zeroing of
``P[0]`` out of ``eco/rtl.patch``, and ``make eco-source`` builds the patched copy from it. The fault check planted it
in a copy of the project, and the bench failed::

    caught by bench:run/test=short,seed=1,then=short_dc,cases=cases: BENCH FAIL, after: ERROR 815284.1 ns:
    bin 0 beat 00abd34bcad154f7 user 0 matches no expected frame (next is 8 of 9)

Layouts
-------

Both layouts came out as in R21. The ``record`` check found every main figure of both configurations within 2% of
R21's in ``runs/signoff.csv``, and these are equal:

.. list-table::
   :header-rows: 1

   * - Figure
     - R21
     - R22
   * - cells added, removed, moved, resized by the ECO
     - 147, 20, 0, 0
     - 147, 20, 0, 0
   * - nets rerouted by the ECO
     - 327
     - 327
   * - ``frozen`` items (ports, pins, pin order, outline, placement, clock tree)
     - 0 changes outside ``except``
     - 0 changes outside ``except``
   * - setup at ss, hold at ff, ECO'd layout
     - +1.034 ns, +0.105 ns
     - +1.034 ns, +0.105 ns
   * - placed cells, standard-cell area, ECO'd layout
     - 28,323, 363,690 um2
     - 28,323, 363,693 um2
   * - setup and hold, 1.0.1 layout
     - +1.034 ns, +0.105 ns
     - +1.034 ns, +0.105 ns
   * - ``clk_core`` insertion, skew, gate spread, gated share, ECO'd layout (``make clock-report``)
     - 3.623 ns, 0.430 ns, 0.216 ns, 91.4%
     - 3.623 ns, 0.430 ns, 0.216 ns, 91.4%
   * - ``pclk`` insertion and skew, ECO'd layout
     - 2.340 ns, 0.233 ns
     - 2.340 ns, 0.233 ns
   * - idle power against the workload, ECO'd layout (``make idle-power``, an estimate)
     - 14.37%
     - 14.37%

Release bars
------------

Before these changes, a trial run of both configurations with ``--release`` on the R21 state (commit 41f94f3, built in
the working folder) passed both: ``SIGNOFF PASS dph_top: 30 passed`` and ``SIGNOFF PASS dph_dc_exclude: 31 passed``.
What the bars changed there was the bench: they leave out the extra bench, so the nine release 1.1 runs were not run
at all, and branch coverage of the ECO fell to 99.2% with the zeroing in ``rtl/dph_peak.sv`` unreached. That was fixed
at its cause, by the runs above. The bars found nothing else, so ``signoff/pending`` stays empty.

Open
----

* Two of the drawn ``_dc`` cases never set ``DC_EXCLUDE``. The case generator draws the bit once for each set of
  coefficients, and ``stall_dc`` (one set) and ``reset_fab_dc`` drew it clear, so those parts repeat their release 1.0
  case on other seeds and add nothing on the new logic. ``dc_exclude`` and the other six ``_dc`` parts set it.
* The design file states 20 s for the bench, and the sign-off measured 23.6 s in this run (16.4 s for the base's twelve
  runs against its stated 8 s). Both stay under the 40 s limit.
* The gate-level runs from the fault's copy were not made: the fault check stops at the first failing bench run.
