.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - setup at ss 1.60 V 100 C with 5% OCV, func (75 MHz)
     - met
     - +0.534 ns
     - R07, sign-off
   * - setup in shift (25 MHz)
     - met
     - +5.621 ns
     - R07, sign-off
   * - hold at ff, both modes
     - met
     - +0.118 ns
     - R07, sign-off
   * - port budgets, drivers, loads, slew, capacitance, fanout
     - as locked
     - all met
     - R07, sign-off
   * - frame drain, 256 bins
     - at most 4,200 cycles
     - 4,155
     - R07, testbench goal
   * - clk_core insertion to every sink
     - at most 4.0 ns
     - **5.32 ns, open**
     - R07, ``make clock-report``
   * - clk_core skew
     - at most 0.7 ns
     - 0.49 ns
     - R07, ``make clock-report``
   * - arrivals at the regional gates
     - within 0.25 ns
     - **0.34 ns, open**
     - R07, ``make clock-report``
   * - pclk and clk_fab insertion, skew
     - 3.0 ns, 0.5 ns
     - 2.84 and 1.87 ns, 0.32 and 0.12 ns
     - R07, ``make clock-report``
   * - clk_core registers behind a regional gate
     - at least 90%
     - 91.4%
     - R07, ``make clock-report``
   * - idle standard-cell power against the workload
     - at most 15%
     - 12.5% (estimate)
     - R07, ``make idle-power``
   * - outline
     - 4:1, long axis east-west
     - 5,129.0 x 1,289.3 um (3.98)
     - R07
   * - starting utilisation
     - 45%
     - 45.0% (46.9% routed)
     - R07, ``make check-floorplan``
   * - pins
     - west and east edges only
     - met
     - R07, ``make check-floorplan``
   * - layers
     - signals on met1 to met4, power on met4 and met5
     - met
     - R07, sign-off
   * - static IR drop with 8 mW a macro
     - at most 3% a rail
     - 0.054% (estimate)
     - R07, sign-off
   * - DRC, LVS, antennas
     - clean
     - clean
     - R07, sign-off
   * - size
     - about 37,000 cells (estimate)
     - 19,158 synthesised, 26,254 placed
     - R07, sign-off
