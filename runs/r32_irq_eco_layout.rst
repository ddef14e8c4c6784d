R32 Layout sign-off of the registered-interrupt ECO (release 2.1)
=================================================================

Run R32 judged the layout of R31's ECO before the patched model and testbench existed:
``signoff run signoff/dph_irq_eco.toml -j 8 --only`` with every layout and netlist check, on the work tree of commit
df5b7a6, into ``build/signoff/eco_layout_trial``. All 21 checks passed::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  frozen       5 of 5 items passed
    PASS  clocks       22 of 22 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    figures: synth_cells=18965 ... setup_slack_ns=0.69473 hold_slack_ns=0.10133

The frozen check found no change in the base layers, pins, outline, ``via4`` or ``met5``, with 0 cells added,
removed, moved or resized and 9 nets rerouted. The equivalence check proved the ECO'd netlist equal to the synthesis
of the patched RTL (18,965 cells against release 2.0's 18,924). Setup (+0.695 ns) and hold (+0.101 ns) are release
2.0's, since their worst paths do not pass the changed nets.

Paths through the used spares
-----------------------------

``make eco-paths`` times the ECO'd layout on its extracted parasitics at ss (max rules) and ff (min rules), with the
5% derates of the clock report, in both modes. The worst paths through the two used spares are:

.. list-table::
   :header-rows: 1

   * - Path
     - Mode, corner
     - Slack (ns)
   * - ``u_reset_sync_pclk.release_second_q`` through the reset AND and the port chain to ``irq``
     - func, ss
     - +15.765
   * - the OR of ``FLAGS & IRQ_MASK`` to the register's D
     - func, ss
     - +35.722
   * - the register's Q to the next scan input, ``u_regs.counter_q[3][8]``, hold
     - func and shift, ff
     - +0.252
   * - ``u_regs.gen_counter[0].u_gate_counter.enable_q`` to the register's SCD, hold
     - shift, ff
     - +0.220
   * - the OR to the register's D, hold
     - shift, ff
     - +0.330

The register's clock pin is reached at 2.469 ns with a 0.090 ns slew at ss (0.924 ns at ff), between the earliest
(2.389 ns) and latest (2.755 ns) ``pclk`` sinks, so the ``pclk`` skew stays 0.366 ns. The worst path to ``irq``
arrives at 7.479 ns against a required time of 23.244 ns (40 ns less the 18 ns output delay and 1.2 ns of
uncertainty, from the capture clock's arrival).

Not run
-------

The function checks (lock, design, bench, coverage, mutants, gatesim, faults), ``rtl``, power and the record were
left out, because the patched model and testbench were still being written.
