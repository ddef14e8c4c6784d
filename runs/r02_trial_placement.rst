R02 Trial floorplan and placement
=================================

The first layout placed the full RTL (``make place``, commit 514961f) on a 4:1 strip sized for 45% utilisation
of cells with scan flops and macros over the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 5,127.6 x 1,289.3 um (aspect 3.98)
   * - utilisation at the floorplan
     - 45.0%
   * - clk_core chains
     - 1,373 / 1,372 / 1,373 / 1,372 flops
   * - pclk and clk_fab chains
     - 493 and 104 flops
   * - placed setup slack at ss, ideal clocks
     - +0.52 ns, TNS 0
   * - placed hold slack
     - +0.21 ns
   * - early sign-off of the placed DEF
     - PARTIAL, no failure

The macro area (2,467,020 um2) is nine tenths of what the core holds, so the strip is set by the macros. The logic
fills the centre channel and the east end. The south banks sit 0.48 um above a 6.9 um routing grid line, the north
banks 1.24 um, since the outline took priority over the row grid.

Not checked in this run: clock tree, routing, IR drop.
