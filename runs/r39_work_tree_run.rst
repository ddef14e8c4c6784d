R39 Whole run with the register file's spares, and the gate spread
==================================================================

Run R38's layout had no spare registers on ``pclk``. Commit a506d8e adds six clusters among the register file, and
commit 97a0d3c was run whole from a clean clone: ``make signoff SIGNOFF_BARS= THREADS=8``, both grades' sign-offs
and every own check, without the release bars. Its layout is byte for byte the one of a trial of commit a506d8e, so
the spares alone moved it from run R38's.

Sign-off
--------

==========================  ==========================  ==========================
Figure                      ``dph_top_100`` (10.0 ns)   ``dph_top`` (13.333 ns)
==========================  ==========================  ==========================
setup at ss, ``func``       +0.854 ns                   +1.423 ns (a crossing)
hold at ff                  +0.097 ns                   +0.097 ns
IR drop                     0.072%                      0.054%
mutants                     not measured (pending)      27 of 30, 18 of 20
verdict                     open: bench, coverage,      fail: record only
                            mutants, gatesim; fail:
                            faults, record
==========================  ==========================  ==========================

The 75 MHz grade's worst ``func`` path is the ``clk_fab`` to ``clk_core`` crossing into
``u_core_control.u_fab_reset_sync``, under the 9.5 ns bound, which does not scale with the period. ``faults`` failed at
10.0 ns because the planted ``irq`` fault is caught by the ``flags`` run alone, which fails there by the bench's
schedule; it now stands in ``signoff/pending``. ``record`` had no rows for release 3.0 and is written by the release
run. The five survivors of the 75 MHz grade's mutants are release 2.1's.

Own checks
----------

Ten passed and eight failed. Each failure had its cause, and its fix landed before the release run:

=====================  ==================================================================  ==========
Check                  Cause                                                               Fix
=====================  ==================================================================  ==========
``bench-probes``,      the three runs that fail at 10.0 ns by the bench's schedule were    eb76ebf
``bench-checks-test``  not yet listed as the project's own misses
``clock-report``       regional gate spread 0.286 ns against 0.25 ns (below)               2009320
``idle-power``         the constraints' ``core_period`` overwrote the power script's        d1e8d4a
                       variable of that name, so the 13.333 ns runs were timed at 10 ns
``irq-check``          synthesis builds the ``pclk`` reset select as an inverting          4b4eb7f
                       ``mux2i`` with an inverter after it, which the check read as the
                       reset inverted
``views``,             the views' flow folder referred to itself in make                   d1e8d4a
``views-test``,
``footprint-check``
=====================  ==================================================================  ==========

On this layout after the fixes, ``make idle-power`` gives 11.53% and 9.56% at 10.0 ns and 13.04% and 10.48% at
13.333 ns (ss and tt), the views are written and read back, the footprint check finds 0 differences from release
1.1.1's LEF, ``make irq-check`` passes, and ``make bench-checks-test`` passes 9 of 9.

The gate spread
---------------

The clock report read the clones of the regional gates from 2.929 ns (``bank4``) to 3.215 ns (one clone of ``bank3``).
The tree stage balances each leaf to the latest leaf's middle with pads and then sizes the leaf driver. The west
banks' leaves of two or three clones stayed 0.13 ns early: the shortest pad would carry them past the target by more
than the 0.02 ns tolerance, so none went in, and they were already at the smallest size that the table held. The ECO's
sizing then has nothing to take them up with (it narrowed its own reading from 0.254 to 0.248 ns).

Commit 2009320 picks each leaf's size by the error nearest its target, and gives a leaf that still lies early the pad
that brings it nearest, even past the target. On the same placement, rerun from the clock tree:

====================  ===========  ===========  ======
Figure                R39          fix          Limit
====================  ===========  ===========  ======
leaf misses (est.)    -0.129 to    -0.078 to
                      +0.021 ns    +0.087 ns
gate spread           0.286 ns     0.230 ns     0.25 ns
``clk_core`` skew     0.456 ns     0.441 ns     0.7 ns
``pclk`` skew         0.246 ns     0.245 ns     0.5 ns
setup, hold           +0.854,      +0.723,
                      +0.097 ns    +0.073 ns
====================  ===========  ===========  ======

Two other tries did not help and were not kept: a clkbuf_2 leaf size under the old rule (0.345 ns, a lone clone of
``bank3`` went later), and timing the ECO's sizing by the rising edge alone (no change). The remaining 0.04 ns between
the ECO's reading (0.187 ns) and the report's comes from that lone ``bank3`` clone, on a leaf that also drives a
free-running feed, which routing after the ECO's sizing makes later. The aim of 0.15 ns is not reached.
