R29 Release 2.0 layout: whole sign-off with ``--record``
========================================================

Commit 8784cc1 holds the layout of run R28 (its flow files are those of commit 1775943). In the working folder, with
an empty ``build/flow``, ``make signoff THREADS=8 SIGNOFF_BARS= SIGNOFF_FLAGS=--record OWN_CHECKS=`` rebuilt every
stage to GDS in 12 minutes and ran the whole sign-off with ``--record`` and without the release bars, since the two
flags don't combine::

    PASS  slack        42 of 42 items passed, 750 s
    PASS  coverage     3 of 3 items passed, 763 s
    PASS  mutants      2 of 2 items passed, 2457 s
    PASS  drc          3 of 3 items passed, 3005 s
    PASS  rtl          7 of 7 items passed, 5042 s
    PASS  faults       1 of 1 items passed, 320 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dph_top: 30 passed; not applicable: frozen, rebuilt, levels, record

The figures went into ``runs/signoff.csv`` in commit 5ac33a3, which also took out the rows of the ``dph_dc_exclude``
configuration that release 2.0 removed. The layout came out as in R28: setup +0.695 ns at ss, hold +0.101 ns at ff,
18,924 synthesised cells, 28,017 placed cells and 361,609 um2 of standard cells, 2.81 m of wire, and 85.4 mW for
the whole block at tt with 8 mW for each SRAM (an estimate). Coverage is 100% of lines (843 of 843) and 99.4% of
branches (358 of 360, the two register-file arms that no reset reaches), and 27 of 30 and 18 of 20 mutants are
caught. The sign-off timed the twelve RTL runs at 33.8 s (``rtl_simulation_s``, limit 40 s) while the own checks
below ran beside it, against the 24 s that ``design.json`` states.

The RTL-to-netlist proof took 84 minutes and is the longest check. In R28 it had not ended at the stop.

While the sign-off ran, ``make clock-report``, ``idle-power``, ``views``, ``read-path`` and ``footprint-check`` ran
on the same layout at ``THREADS=4`` and gave R28's figures: insertion 3.622 ns, skew 0.399 ns, gate spread 0.205 ns,
gated share 91.4%; idle 13.01% at ss (1.0216 against 7.8549 mW) and 10.54% at tt (1.0030 against 9.5133 mW),
estimates; the presum read path 1 cell and 24.8 um; 0 footprint differences.

Not run here: the release bars and the other own checks, which the release run R30 makes from a clean checkout.
