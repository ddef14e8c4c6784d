R20 Release run of 1.0.1
========================

Commit 594a693 was cloned into an empty folder with an empty build folder, and ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` was run once. It took 83 minutes on the 15-core machine, with other work running beside it.
The commits since release 1.0 change only the GDS merge, the hand-off views, their check and the documents, so the
flow rebuilt the layout of release 1.0 unchanged and every figure of run R19 came back.

The merged GDS now holds 521 cells with ``dph_top`` as its only top cell, where R19's held 773 cells and 253 top cells.
The views gained a tt timing model, and ``make views-test`` now also shows the view check failing on a GDS with an
unused second top cell.

Excerpt of the sign-off report::

    PASS  lock         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       22 of 22 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dph_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and of the own checks::

    gds: dph_top 4960.64 x 1248.48 um at (0.00, 0.00), 521 cells, top cells dph_top
    signoff: views passed
      | failure: gds: 2 top cells, not dph_top alone: dph_top, views_test_unused
    signoff: views-test passed
    11 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - R19
     - R20
   * - setup slack at ss, func and shift; hold at ff
     - +1.034, +4.924; +0.105 ns
     - +1.034, +4.924; +0.105 ns
   * - ``clk_core`` insertion, skew, gate spread
     - 3.623, 0.430, 0.216 ns
     - 3.623, 0.430, 0.216 ns
   * - idle power (estimate)
     - 14.35%
     - 14.35%
   * - GDS cells, top cells
     - 773, 253
     - 521, 1
   * - timing models
     - ss, ff
     - ss, tt (+6.645 ns setup, +0.417 ns hold through the block), ff

The written figures in ``runs/signoff.csv`` equal R19's, so the file is unchanged. Not run: layout rules or LVS on
the views' GDS beyond the sign-off's own checks of the same file.
