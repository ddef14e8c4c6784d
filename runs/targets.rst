.. list-table:: Targets of release 2.1 (run R36) and release 3.0 at both grades (record run R40, release run R41 on the
   same layout, and run R42 of the same layout with release 3.0.1's bench; figures resting on the SRAMs' typical-only
   views are estimates)
   :header-rows: 1

   * - Target
     - Specification
     - Release 2.1 (75 MHz)
     - Release 3.0, ``dph_top_100`` (100 MHz)
     - Release 3.0, ``dph_top`` (75 MHz)
     - Source
   * - setup at ss 1.60 V 100 C with 5% OCV, ``func``
     - at least 0
     - +0.695 ns at 13.333 ns
     - +0.723 ns at 10.0 ns
     - +2.413 ns at 13.333 ns (a 9.5 ns crossing)
     - sign-off
   * - setup at ss, ``shift``
     - at least 0
     - +4.209 ns
     - +2.413 ns
     - +2.413 ns
     - sign-off
   * - hold at ff, both modes
     - at least 0
     - +0.101 ns
     - +0.073 ns
     - +0.073 ns
     - sign-off
   * - paths into and out of every SRAM pin at ss
     - at least 1.0 ns (3.0: own figure)
     -
     - none below +1.0 ns (35 path ends below +1.0 ns, all at registers)
     - as at 10.0 ns, with 3.333 ns more
     - ``make timing-study STUDY_SLACK=1.0``
   * - port budgets, drivers, loads, slew, capacitance, fanout
     - as locked
     - all met
     - all met
     - all met
     - sign-off
   * - frame drain, 256 bins
     - at most 4,200 cycles; at most 16 added to 2.1's drain path
     - 4,155
     - 4,158 (0 cycles added)
     - 4,155
     - testbench goal
   * - ``clk_core`` insertion to every sink
     - at most 4.0 ns
     - 3.622 ns
     - 3.691 ns
     - the same layout
     - ``make clock-report``
   * - ``clk_core`` skew
     - at most 0.7 ns
     - 0.399 ns
     - 0.441 ns
     - the same
     - ``make clock-report``
   * - arrivals at the regional gates and their clones
     - within 0.25 ns (aim 0.15 ns)
     - 0.205 ns
     - 0.230 ns (aim not reached)
     - the same
     - ``make clock-report``
   * - ``clk_core`` registers behind a regional gate
     - at least 90%
     - 91.4%
     - 91.4%
     - the same
     - ``make clock-report``
   * - ``pclk`` insertion, skew
     - 3.0 ns, 0.5 ns, skew at least 0.2 ns inside by structure (3.0)
     - 2.755 ns, 0.366 ns (503 sinks)
     - 2.177 ns, 0.245 ns (509 sinks)
     - the same
     - ``make clock-report``
   * - ``clk_fab`` insertion, skew
     - 3.0 ns, 0.5 ns
     - 1.882 ns, 0.131 ns
     - 1.740 ns, 0.127 ns
     - the same
     - ``make clock-report``
   * - idle standard-cell power against the workload, ss 1.60 V 100 C
     - at most 15% (aim 13.5%) at each clock
     - 13.02%
     - 11.45% (1.188 against 10.376 mW)
     - 12.96% (1.028 against 7.931 mW)
     - ``make idle-power``
   * - the same at tt 1.80 V 25 C
     - at most 15% (aim 13.5%) at each clock
     - 10.56%
     - 9.47% (1.197 against 12.641 mW)
     - 10.40% (0.998 against 9.594 mW)
     - ``make idle-power``
   * - static IR drop
     - at most 3% a rail (10.7 mW a SRAM at 100 MHz, 8 mW at 75 MHz)
     - 0.054% (0.97 mV)
     - 0.072% (1.30 mV)
     - 0.054% (0.97 mV)
     - sign-off
   * - outline, die, core, pins
     - release 2.1's; footprint 0 differences from release 1.1.1's LEF
     - met
     - met, 0 differences
     - the same layout
     - ``make check-floorplan``, ``make footprint-check``
   * - layers
     - signals on met1 to met4, power on met4 and met5
     - met
     - met
     - met
     - sign-off
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - clean
     - sign-off
   * - coverage of lines and branches
     - at least 2.1's
     - 100%, 99.4%
     - not measured at 10.0 ns in 3.0 (three runs of release 2.1's bench fail); 100% (845 of 845), 99.4% (358 of
       360) with 3.0.1's bench (R42)
     - 100% (845 of 845), 99.4% (358 of 360)
     - sign-off
   * - mutants caught, all and control
     - at least 2.1's (27 of 30, 18 of 20)
     - 27 of 30, 18 of 20
     - not drawn at 10.0 ns in 3.0; 27 of 30, 18 of 20, release 2.1's five survivors, with 3.0.1's bench (R42)
     - 27 of 30, 18 of 20, release 2.1's five survivors
     - sign-off
   * - testbench runs
     - every run passes
     - 12 of 12
     - 9 of 12 in 3.0 (``stall``, ``flags``, ``reset_apb`` fail by release 2.1's bench's schedule); 12 of 12 with
       3.0.1's bench, and 1,176 of 1,176 in the bench sweep (R42)
     - 12 of 12
     - sign-off
   * - twelve RTL runs, as the sign-off timed them
     - within ``design.json``'s 24 s and 40 s
     - 19.3 s
     - 15.7 s; 16.0 s with 3.0.1's bench (R42)
     - 16.7 s; 15.9 s with 3.0.1's bench (R42)
     - sign-off
   * - spare cells
     - about 1% of the placed cells, in every region, ``pclk`` spares among the register file (3.0)
     - 279 free spares and 48 tie cells
     - 317 spares (47 registers, 6 of them on ``pclk``) and 54 tie cells
     - the same layout
     - ``make check-floorplan``
   * - size
     - about 37,000 cells (estimate)
     - 18,965 synthesised
     - 21,054 synthesised, 30,971 placed
     - the same
     - sign-off
   * - own checks
     - every one, on the layout
     - all passed
     - 18 of 18 (R41)
     - the same
     - ``make signoff``
