R05 Clock tree rework and the second full sign-off
===================================================

Run F1 (R04) missed the ``clk_core`` insertion and skew targets and the ``pclk`` insertion target, and idle power read
18.8% of the workload. The trees were reworked over sixteen routed or tree-stage runs (commit c29d08e), each judged
with ``make clock-report`` and ``make idle-power``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - G1
     - fences for every unit
     - stopped at the tree stage: about 17,900 unnamed cells had no rows left (GPL-0301)
   * - G2
     - core control in the west region, trunk-only registers tapped from the nearest trunk cell, padding measured
       again before each cell is added
     - ``clk_core`` 5.55 ns, skew 0.54 ns, spread 0.23 ns. ``pclk`` 6.73 ns from a clkbuf_1 pad driving a whole tree
   * - G3
     - register bands beside each bank, a window region, the register file fenced at the east end, no hub cell
     - skew 0.40 ns, but spread 0.38 ns and ``pclk`` skew 2.55 ns
   * - G4
     - the spine repeated in two stages of 1.3 mm
     - ``clk_core`` 6.18 ns and WNS -1.16 ns. Reverted
   * - G5, G7
     - a large buffer driving every tree root, the fab gate beside its registers, a clkbuf_16 beside the ``pclk`` and
       ``clk_fab`` pins
     - ``pclk`` 2.88 ns, ``clk_fab`` 1.98 ns
   * - G8 to G10
     - trunk layers at the tree stage, measured delay steps, the hub cell back
     - each worse (up to 5.96 ns). Reverted
   * - G11, G12
     - gate pads aimed 0.15 ns below the latest gate, since the estimate reads trunk wires late
     - spread 0.12 to 0.13 ns, ``clk_core`` 5.35 ns. Partial sign-off: slack passed, 52 slew pins, 74 antenna nets
   * - G13
     - two diodes on every SRAM input net
     - 119 antenna nets. Reverted
   * - G14, G15
     - a 30 um strip outside the end regions for the port buffers, fixed port nets
     - 20 slew pins, 68 antenna nets
   * - G16
     - scan controls freed for repair, always-on feed cells shrunk to clkbuf_4
     - sign-off slack passes (setup +0.386 ns, hold +0.116 ns), 1 slew pin, 68 antenna nets

Figures of G16 (``make clock-report``, ``make idle-power``):

.. list-table::
   :header-rows: 1

   * - Figure
     - F1
     - G16
     - Target
   * - ``clk_core`` insertion
     - 5.95 ns
     - 5.46 ns
     - 4.0 ns
   * - ``clk_core`` skew
     - 0.84 ns
     - 0.40 ns
     - 0.7 ns
   * - gate clock-pin spread
     - 0.26 ns
     - 0.12 ns
     - 0.25 ns
   * - ``pclk`` insertion
     - 4.89 ns
     - 2.72 ns
     - 3.0 ns
   * - ``clk_fab`` insertion
     - 2.24 ns
     - 2.33 ns
     - 3.0 ns
   * - idle against workload power
     - 18.8%
     - 14.75%
     - 15%

The ``clk_core`` insertion stays missed after three different approaches (a spine repeated more often, fenced
regions that shorten the local trees, and padding aimed below the slowest region). The gate clock pins are reached at
about 3.1 ns, since each trunk stage costs 0.35 to 0.9 ns at ss, and the local trees take 1.1 to 1.4 ns. It stays a
listed miss with its best figure.

The second sign-off of G16 stopped after its power check, when the process that had started it ended, so drc, lvs
and the checks after them did not run on it (R06 ran them on the same flow). Up to there it passed slack, structure,
equivalence, crossings, bench, coverage, placement, the grid and power, and failed on antenna (68 nets, 66 of them SRAM inputs, most on the write
ports, whose pins lie on the core edge with no rows beside them for a diode) and electrical (bank 0 ``din0[10]`` at
1.02 ns against 1.0 ns, on one of those nets).
