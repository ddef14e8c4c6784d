.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - setup at ss 1.60 V 100 C with 5% OCV, func (75 MHz)
     - met
     - +0.695 ns
     - R30, sign-off
   * - hold at ff, both modes
     - met
     - +0.101 ns
     - R30, sign-off
   * - port budgets, drivers, loads, slew, capacitance, fanout
     - as locked
     - all met
     - R30, sign-off
   * - register clock-pin slew at tt
     - at most 150 ps
     - met
     - R30, sign-off
   * - frame drain, 256 bins
     - at most 4,200 cycles
     - 4,155
     - R30, testbench goal
   * - clk_core insertion to every sink
     - at most 4.0 ns
     - 3.622 ns
     - R30, ``make clock-report``
   * - clk_core skew
     - at most 0.7 ns
     - 0.399 ns
     - R30, ``make clock-report``
   * - arrivals at the regional gates and their clones
     - within 0.25 ns
     - 0.205 ns (aim 0.15 ns not reached)
     - R30, ``make clock-report``
   * - pclk and clk_fab insertion, skew
     - 3.0 ns, 0.5 ns
     - 2.754 and 1.882 ns, 0.366 and 0.131 ns
     - R30, ``make clock-report``
   * - clk_core registers behind a regional gate
     - at least 90%
     - 91.4% (functional registers; the 39 spare registers are all behind a gate)
     - R30, ``make clock-report``
   * - idle standard-cell power against the workload, at ss 1.60 V 100 C
     - at most 15% (release 2.0's aim: 13.5%)
     - 13.01% (1.022 against 7.855 mW, estimate)
     - R30, ``make idle-power``
   * - the same at tt 1.80 V 25 C
     - at most 15% (aim 13.5%)
     - 10.54% (1.003 against 9.513 mW, estimate)
     - R30, ``make idle-power``
   * - idle and workload standard-cell power against release 1.1.1 (run R23)
     - idle below, workload not above
     - idle 1.022 against 1.472 mW at ss, 1.003 against 1.566 mW at tt; workload 7.855 against 8.050 mW at ss,
       9.513 against 9.760 mW at tt (estimates)
     - R30 and R23, ``make idle-power``
   * - outline
     - 4:1, long axis east-west, die at most 6.35 mm2
     - 4,960.6 x 1,248.5 um (3.97), 6.19 mm2
     - R30, sign-off goal
   * - starting utilisation
     - 45%
     - 45.0% (47.2% routed)
     - R30, ``make check-floorplan`` and sign-off
   * - pins
     - west and east edges only, at release 1.1.1's names, layers and positions
     - met, 0 differences from release 1.1.1's LEF
     - R30, ``make check-floorplan`` and ``make footprint-check``
   * - layers
     - signals on met1 to met4, power on met4 and met5
     - met
     - R30, sign-off
   * - static IR drop with 8 mW a macro
     - at most 3% a rail
     - 0.054% (0.97 mV, estimate)
     - R30, sign-off
   * - DRC, LVS, antennas
     - clean
     - clean
     - R30, sign-off
   * - mutants, coverage
     - 85% and 70% caught, 90% of lines and branches
     - 90% and 90%, 100% and 99.4%
     - R30, sign-off
   * - spare cells
     - about 1% of the placed cells, in every region
     - 281 spares and 48 tie cells, 1.1%, in every region
     - R30, ``make check-floorplan``
   * - size
     - about 37,000 cells (estimate)
     - 18,924 synthesised, 28,017 placed
     - R30, sign-off
