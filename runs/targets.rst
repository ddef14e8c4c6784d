.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - setup at ss 1.60 V 100 C with 5% OCV, func (75 MHz)
     - met
     - +1.034 ns
     - R22, sign-off
   * - hold at ff, both modes
     - met
     - +0.105 ns
     - R22, sign-off
   * - port budgets, drivers, loads, slew, capacitance, fanout
     - as locked
     - all met
     - R22, sign-off
   * - register clock-pin slew at tt
     - at most 150 ps
     - met
     - R22, sign-off
   * - frame drain, 256 bins
     - at most 4,200 cycles
     - 4,155
     - R22, testbench goal
   * - clk_core insertion to every sink
     - at most 4.0 ns
     - 3.623 ns
     - R22, ``make clock-report``
   * - clk_core skew
     - at most 0.7 ns
     - 0.430 ns
     - R22, ``make clock-report``
   * - arrivals at the regional gates and their clones
     - within 0.25 ns
     - 0.216 ns (aim 0.15 ns not reached)
     - R22, ``make clock-report``
   * - pclk and clk_fab insertion, skew
     - 3.0 ns, 0.5 ns
     - 2.340 and 1.670 ns, 0.233 and 0.037 ns
     - R22, ``make clock-report``
   * - clk_core registers behind a regional gate
     - at least 90%
     - 91.4%
     - R22, ``make clock-report``
   * - idle standard-cell power against the workload
     - at most 15%
     - 14.37% (1.402 against 9.761 mW, estimate)
     - R22, ``make idle-power``
   * - outline
     - 4:1, long axis east-west, die at most 6.35 mm2
     - 4,960.6 x 1,248.5 um (3.97), 6.19 mm2
     - R22, sign-off goal
   * - starting utilisation
     - 45%
     - 45.0% (47.2% routed)
     - R22, ``make check-floorplan`` and sign-off
   * - pins
     - west and east edges only
     - met
     - R22, ``make check-floorplan``
   * - layers
     - signals on met1 to met4, power on met4 and met5
     - met
     - R22, sign-off
   * - static IR drop with 8 mW a macro
     - at most 3% a rail
     - 0.054% (0.97 mV, estimate)
     - R22, sign-off
   * - DRC, LVS, antennas
     - clean
     - clean
     - R22, sign-off
   * - mutants, coverage
     - 85% and 70% caught, 90% of lines and branches
     - 90% and 85%, 100% and 99.4%
     - R22, sign-off
   * - size
     - about 37,000 cells (estimate)
     - 18,909 synthesised (patched RTL), 28,323 placed
     - R22, sign-off
