R04 Clock trunk trials, first routed layout and first full sign-off
====================================================================

The planned trunk was built on the placement of R02 and tried five times at the clock-tree stage before routing
(commit dd8474b).

.. list-table::
   :header-rows: 1

   * - Trial
     - Seen
     - Fix for the next trial
   * - T1
     - gates reached at 4.7 to 5.4 ns. A clkbuf_16 costs about 1 ns per pF at ss, and seven stages were too many
     - one spine stage and four branch groups
   * - T2
     - presum tree 3.5 ns with the sequencer placed at x 3,100 to 3,540. The tree builder added up to 820 ps for hold,
       and bank 7 got a chain nine deep
     - the input, sequencer and presum kept in a west region, trees built without balancing or timing
   * - T3
     - core control inside that region pulled pclk west, pclk tree 5.4 ns
     - core control taken out of the region
   * - T4
     - the region pushed the root and spine buffers to x = 650
     - clock cells join the region
   * - T5
     - the hub took 1.42 ns driving 0.5 pF
     - the hub split into west and east drivers

The layout was then routed twice.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ns)
     - TNS
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - F1
     - GDS, full sign-off
     - +0.809 (ss, sign-off)
     - 0
     - +0.077 (ff, sign-off)
     - 0
     - 3
     - 334,465
   * - F2
     - GDS
     - +0.43 (flow)
     - 0
     - +0.08 (flow)
     - 0
     - 0 (flow)
     - 

In F1 setup after the tree was -1.28 ns and hold -1.83 ns before repair. The clk_core gate clock pins were reached at
3.36 to 3.54 ns (spread 0.18 ns), but every local tree was padded to the slowest, so leaves lay at 5.4 to 6.2 ns. The
sign-off measured a mean clk_core arrival of 5.28 ns at ss and a skew of 0.80 ns, and pclk at 4.50 ns.

Sign-off of F1 (``signoff run signoff/dph_top.toml``) failed on:

* structure: ``apb_paddr[1:0]`` unread, which the interface specifies. Listed under ``[[allow]]``.
* bench: the reset_min runs of R03, fixed since.
* crossings: 1,411 crossings without an entry. Entries written for the reset synchronisers, the synchronised levels
  and the qualified configuration, event counts and FIFO words.
* rtl: 9 of 6,094 registers (``u_fft.u_stage1.delay_valid``, ``out_valid``) whose next state synthesis rewrote. The
  equivalence checker proves the netlist equal to the RTL, so they are listed under ``[[retimed]]``.
* antenna: 23 met4 nets, such as ``scan_core_in[0]`` at a ratio of 3,506 against 2,774. The flow's own check found none.
* drc: 3 npc.2 markers.
* slack in the shift mode only: -6.74 ns setup from ``rst_fab_n`` into a synchroniser, -0.90 ns removal from
  ``presetn``. The shift mode now holds the resets inactive, as the tester does.
* electrical: 43 pins over the 1.0 ns slew limit, 49 ports meeting logic without a buffer.
* record: no row yet.

Everything else passed, among it equivalence, gate-level simulation from random starts, the mutant check, placement,
routing, the power grid, IR drop (0.054% on VDD with 8 mW for each macro), LVS, the clock checks and the goal.
Workload power was 85.4 mW at tt, 75.9 mW of it the macros' assumed 8 mW each. F2 added port buffers, a slew margin and
antenna repair after detailed routing, and was not signed off.
