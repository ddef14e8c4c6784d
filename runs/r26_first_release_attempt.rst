R26 First release attempt of release 2.0 (failed)
=================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of commit 52701ef from a clean checkout rebuilt the layout of trial F
(run R25) and failed at once: the sign-off will not record figures in a release run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A whole sign-off with ``--record`` and without the release bars then ran on the same layout, and the project's own
checks ran to their end. Both found faults that a release must not carry:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Fix
   * - sign-off ``equiv`` and ``rtl``
     - ``1 registers of the final netlist have no partner: u_gate_presum.u_cell_root``, and the presum clones and
       the presum macro's clock pins differed behind it
     - the root stage is part of the RTL (``dph_clock_gate_rooted``), and the tree stage places it rather than adds
       it (commit 65b8db5)
   * - ``make footprint-check``
     - 196 pins compared, many moved against release 1.1.1, since the pins were placed afresh for the new netlist
     - the floorplan holds every pin at its 1.1.1 position, read from the footprint reference (commit 96db1b4)
   * - ``make bench-checks-test``
     - ``tb/dph_tb_resets.svh differs from the RTL``
     - reset list written again from the RTL (commit 3d6131c)
   * - ``make bench-probes``
     - the runner named a log after ``+cases=tests/cases`` and failed on the slash
     - the slash is left out of log names (same commit)

Every other sign-off check passed on that layout (DRC, LVS, antennas, IR drop, gate-level runs, mutants, coverage,
timing), and so did the other own checks (scan shift, unknown outputs, clock report, idle power, views, the
footprint and register-file tests).

The first trial of the fixed flow then read a gate spread of 0.251 ns, and a second of 0.262 ns, against 0.25 ns:
the presum clones had no delay cell behind the root stage for the ECO to size, and one bank's leaf sat at the late
end. The tree stage now leaves 0.3 ns of the presum padding behind the root stage, and the ECO gives the leaf driver of
the latest clone a larger size, or that of the earliest a smaller one, while that narrows the spread (commits f7c5d52
and a2d50d4). On the next trial it read 0.205 ns.
