.. list-table:: Targets, release run R36 (figures resting on the SRAMs' typical-only views are estimates)
   :header-rows: 1

   * - Target
     - Specification
     - Release 2.0 layout (``dph_top``)
     - Release 2.1 layout (``dph_irq_eco``)
     - Source
   * - setup at ss 1.60 V 100 C with 5% OCV, func (75 MHz)
     - met
     - +0.695 ns
     - +0.695 ns
     - sign-off
   * - hold at ff, both modes
     - met
     - +0.101 ns
     - +0.101 ns
     - sign-off
   * - paths through the used spares, both modes
     - met
     -
     - +15.765 ns setup at ss, +0.220 ns hold at ff
     - ``make eco-paths``, run R32
   * - port budgets, drivers, loads, slew, capacitance, fanout
     - as locked
     - all met
     - all met
     - sign-off
   * - register clock-pin slew at tt
     - at most 150 ps
     - met
     - met
     - sign-off
   * - frame drain, 256 bins
     - at most 4,200 cycles
     - 4,155
     - 4,155
     - testbench goal
   * - ``irq`` from a free-running ``pclk`` register through the reset AND
     - release 2.1
     - fails, as it must (combinational)
     - met
     - ``make irq-check``, ``irq-check-test``
   * - metal-only change against release 2.0
     - no cell added, removed, moved or resized; base layers, pins, outline kept
     -
     - 0, 0, 0, 0; 9 nets rerouted
     - sign-off frozen check and goals
   * - clk_core insertion to every sink
     - at most 4.0 ns
     - 3.622 ns
     - 3.622 ns
     - ``make clock-report``
   * - clk_core skew
     - at most 0.7 ns
     - 0.399 ns
     - 0.399 ns
     - ``make clock-report``
   * - arrivals at the regional gates and their clones
     - within 0.25 ns
     - 0.205 ns (aim 0.15 ns not reached)
     - 0.205 ns
     - ``make clock-report``
   * - pclk insertion, skew
     - 3.0 ns, 0.5 ns
     - 2.754 ns, 0.366 ns (502 sinks)
     - 2.755 ns, 0.366 ns (503 sinks)
     - ``make clock-report``
   * - clk_fab insertion, skew
     - 3.0 ns, 0.5 ns
     - 1.882 ns, 0.131 ns
     - 1.882 ns, 0.131 ns
     - ``make clock-report``
   * - clk_core registers behind a regional gate
     - at least 90%
     - 91.4%
     - 91.4%
     - ``make clock-report``
   * - idle standard-cell power against the workload, at ss 1.60 V 100 C
     - at most 15% (aim 13.5%)
     - 13.01% (1.022 against 7.855 mW)
     - 13.02% (1.023 against 7.856 mW)
     - ``make idle-power``
   * - the same at tt 1.80 V 25 C
     - at most 15% (aim 13.5%)
     - 10.54% (1.003 against 9.513 mW)
     - 10.56% (1.004 against 9.515 mW)
     - ``make idle-power``
   * - outline
     - 4:1, long axis east-west, die at most 6.35 mm2
     - 4,960.6 x 1,248.5 um (3.97), 6.19 mm2
     - the same
     - sign-off goal
   * - pins
     - west and east edges only, at release 1.1.1's names, layers and positions
     - met
     - met, 0 differences from release 1.1.1's LEF
     - ``make check-floorplan``, ``make footprint-check``
   * - layers
     - signals on met1 to met4, power on met4 and met5
     - met
     - met
     - sign-off
   * - static IR drop with 8 mW a macro
     - at most 3% a rail
     - 0.054% (0.97 mV)
     - 0.054% (0.97 mV)
     - sign-off
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - sign-off
   * - mutants, coverage
     - 85% and 70% caught, 90% of lines and branches
     - 27 of 30 and 18 of 20 caught; 100% of lines, 99.4% of branches
     - 27 of 30 and 18 of 20 caught, the same five survivors as release 2.0; 100% and 99.4%
     - sign-off
   * - spare cells
     - about 1% of the placed cells, in every region
     - 281 spares and 48 tie cells, 1.1%, in every region
     - 279 free spares (2 used) and 48 tie cells, in every region
     - ``make check-floorplan``
   * - size
     - about 37,000 cells (estimate)
     - 18,924 synthesised, 28,017 placed
     - 18,965 synthesised (patched RTL), cells as in 2.0
     - sign-off
