.. list-table:: Targets of release 3.0.2 at both grades (record run R43, release run R44 on the same layout), beside
   release 3.0 at 10.0 ns (release run R41, and run R42 with release 3.0.1's bench); figures resting on the SRAMs'
   typical-only views are estimates
   :header-rows: 1

   * - Target
     - Specification
     - Release 3.0, ``dph_top_100`` (100 MHz)
     - Release 3.0.2, ``dph_top_100`` (100 MHz)
     - Release 3.0.2, ``dph_top`` (75 MHz)
     - Source
   * - setup at ss 1.60 V 100 C with 5% OCV, ``func``
     - at least 0
     - +0.723 ns at 10.0 ns
     - +0.027 ns at 10.0 ns
     - +2.327 ns at 13.333 ns (a 9.5 ns crossing)
     - sign-off
   * - setup at ss, ``shift``
     - at least 0
     - +2.413 ns
     - +2.327 ns
     - +2.327 ns
     - sign-off
   * - hold at ff, both modes
     - at least 0
     - +0.073 ns
     - +0.087 ns
     - +0.087 ns
     - sign-off
   * - paths into and out of every SRAM pin at ss
     - at least 1.0 ns (own figure)
     - none below +1.0 ns (35 path ends below +1.0 ns, all at registers)
     - none below +1.0 ns (291 path ends below +1.0 ns, all at registers and enable flops)
     - as at 10.0 ns, with 3.333 ns more
     - ``make timing-study STUDY_SLACK=1.0``
   * - port budgets, drivers, loads, slew, capacitance, fanout
     - as locked
     - all met
     - all met
     - all met
     - sign-off
   * - frame drain, 256 bins
     - at most 4,200 cycles
     - 4,158
     - 4,158
     - 4,156
     - testbench goal
   * - ``clk_core`` insertion to every sink
     - at most 4.0 ns
     - 3.691 ns
     - 3.757 ns
     - the same layout
     - ``make clock-report``
   * - ``clk_core`` skew
     - at most 0.7 ns
     - 0.441 ns
     - 0.428 ns
     - the same
     - ``make clock-report``
   * - arrivals at the regional gates and their clones
     - within 0.25 ns (aim 0.15 ns)
     - 0.230 ns (aim not reached)
     - 0.190 ns (aim not reached)
     - the same
     - ``make clock-report``
   * - ``clk_core`` registers behind a regional gate
     - at least 90%
     - 91.4%
     - 91.4%
     - the same
     - ``make clock-report``
   * - ``pclk`` insertion, skew
     - 3.0 ns, 0.5 ns
     - 2.177 ns, 0.245 ns (509 sinks)
     - 2.756 ns, 0.441 ns (509 sinks)
     - the same
     - ``make clock-report``
   * - ``clk_fab`` insertion, skew
     - 3.0 ns, 0.5 ns
     - 1.740 ns, 0.127 ns
     - 2.170 ns, 0.243 ns
     - the same
     - ``make clock-report``
   * - idle standard-cell power against the workload, ss 1.60 V 100 C
     - at most 15% (aim 13.5%) at each clock
     - 11.45% (1.188 against 10.376 mW)
     - 11.07% (1.159 against 10.466 mW)
     - 12.51% (1.000 against 7.992 mW)
     - ``make idle-power``
   * - the same at tt 1.80 V 25 C
     - at most 15% (aim 13.5%) at each clock
     - 9.47% (1.197 against 12.641 mW)
     - 9.13% (1.164 against 12.747 mW)
     - 9.99% (0.966 against 9.668 mW)
     - ``make idle-power``
   * - static IR drop
     - at most 3% a rail (10.7 mW a SRAM at 100 MHz, 8 mW at 75 MHz)
     - 0.072% (1.30 mV)
     - 0.072% (1.30 mV)
     - 0.054% (0.97 mV)
     - sign-off
   * - outline, die, core, pins
     - release 2.1's; footprint 0 differences from release 1.1.1's LEF
     - met, 0 differences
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
     - at least 2.1's (100%, 99.4%)
     - 100% (845 of 845), 99.4% (358 of 360) with 3.0.1's bench (R42)
     - 100% (853 of 853), 99.45% (362 of 364)
     - the same
     - sign-off
   * - mutants caught, all and control
     - at least 2.1's (27 of 30, 18 of 20)
     - 27 of 30, 18 of 20 with 3.0.1's bench (R42)
     - 27 of 30, 18 of 20, release 2.1's five survivors
     - the same
     - sign-off
   * - testbench runs
     - every run passes
     - 12 of 12 with 3.0.1's bench (R42)
     - 12 of 12, ``reset_fab_held`` and ``reset_apb_load`` among them, and 1,176 of 1,176 in the bench sweep
     - 12 of 12
     - sign-off, ``make bench-sweep``
   * - twelve RTL runs, as the sign-off timed them
     - within ``design.json``'s 24 s and 40 s
     - 16.0 s (R42)
     - 15.3 s
     - 16.4 s
     - sign-off
   * - spare cells
     - about 1% of the placed cells, in every region, ``pclk`` spares among the register file
     - 317 spares (47 registers, 6 of them on ``pclk``) and 54 tie cells
     - 317 spares (47 registers, 6 of them on ``pclk``) and 54 tie cells
     - the same layout
     - ``make check-floorplan``
   * - size
     - about 37,000 cells (estimate)
     - 21,054 synthesised
     - 21,209 synthesised, 30,795 placed
     - the same
     - sign-off
   * - own checks
     - every one, on the layout
     - 18 of 18 (R41)
     - 19 of 19 (R44)
     - the same
     - ``make signoff``
