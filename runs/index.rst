Runs
====

Each row is a run that decided something. WNS and TNS are setup at ss in the functional mode, hold is the worst hold
slack at ff, both from the sign-off where the run was signed off and from the flow's own timing otherwise. Area is
the standard-cell area without fill, taps or decap. Figures that rest on the SRAMs' typical-only views (SRAM paths,
macro power) are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis
     - 67ecbc7
     - netlist, 18,964 cells
     - 
     - 
     - 
     - 
     - 
     - 244,702
     - :doc:`r01_first_synthesis`
   * - P1
     - 514961f
     - legal placement
     - +0.52 (ideal clocks)
     - 0
     - +0.21
     - 
     - 
     - 
     - :doc:`r02_trial_placement`
   * - bench
     - 67ecbc7
     - RTL, 12 runs
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`r03_first_bench`
   * - F1
     - dd8474b
     - GDS, full sign-off (FAIL)
     - +0.809
     - 0
     - +0.077
     - 0
     - 3
     - 334,465
     - :doc:`r04_first_route`
   * - F2
     - dd8474b
     - GDS
     - +0.43 (flow)
     - 0
     - +0.08 (flow)
     - 0
     - 0 (flow)
     - 
     - :doc:`r04_first_route`
   * - G16
     - c29d08e
     - GDS, sign-off stopped after power (FAIL)
     - +0.386
     - 0
     - +0.116
     - 0
     - 
     - 
     - :doc:`r05_clock_rework`
   * - R06
     - 797a713
     - GDS from a clean checkout, full sign-off (FAIL)
     - +0.386
     - 0
     - +0.116
     - 0
     - 5
     - 345,688
     - :doc:`r06_release_run`
   * - R07
     - f608efa
     - ECO'd GDS, full sign-off (PASS), own checks (2 misses)
     - +0.534
     - 0
     - +0.118
     - 0
     - 0
     - 341,131
     - :doc:`r07_final`
