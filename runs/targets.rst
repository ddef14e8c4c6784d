.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - setup at ss 1.60 V 100 C with 5% OCV, func (75 MHz)
     - met
     - +1.034 ns
     - R18, sign-off
   * - hold at ff, both modes
     - met
     - +0.105 ns
     - R18, sign-off
   * - port budgets, drivers, loads, slew, capacitance, fanout
     - as locked
     - all met
     - R18, sign-off
   * - register clock-pin slew at tt
     - at most 150 ps
     - met
     - R18, sign-off
   * - frame drain, 256 bins
     - at most 4,200 cycles
     - 4,155
     - R12, testbench goal
   * - clk_core insertion to every sink
     - at most 4.0 ns
     - 3.623 ns
     - R18, ``make clock-report``
   * - clk_core skew
     - at most 0.7 ns
     - 0.430 ns
     - R18, ``make clock-report``
   * - arrivals at the regional gates and their clones
     - within 0.25 ns
     - 0.216 ns
     - R18, ``make clock-report``
   * - pclk and clk_fab insertion, skew
     - 3.0 ns, 0.5 ns
     - 2.334 and 1.670 ns, 0.231 and 0.037 ns
     - R18, ``make clock-report``
   * - clk_core registers behind a regional gate
     - at least 90%
     - 91.4%
     - R18, ``make clock-report``
   * - idle standard-cell power against the workload
     - at most 15%
     - 14.35% (1.398 against 9.741 mW, estimate)
     - R18, ``make idle-power``
   * - outline
     - 4:1, long axis east-west, die at most 6.35 mm2
     - 4,960.6 x 1,248.5 um (3.97), 6.19 mm2
     - R12, sign-off goal
   * - starting utilisation
     - 45%
     - 45.0%
     - R18, ``make check-floorplan``
   * - pins
     - west and east edges only
     - met
     - R18, ``make check-floorplan``
   * - layers
     - signals on met1 to met4, power on met4 and met5
     - met
     - R12, sign-off
   * - static IR drop with 8 mW a macro
     - at most 3% a rail
     - met (estimate)
     - R12, sign-off
   * - DRC, LVS, antennas
     - clean
     - clean
     - R12, sign-off; antennas R18
   * - size
     - about 37,000 cells (estimate)
     - 19,150 synthesised
     - R12, sign-off
