R11 Clones of eight registers, shared presum padding, buffers kept in their regions
===================================================================================

The flow of commit c668804 with the trunk routing hook of commit 8e914d0 was run to the ECO'd GDS, then ``make
clock-report``, ``make idle-power`` and ``signoff run ... --only clocks,electrical,slack``. Each clone and feed now
clocks at most eight registers within 60 um, for the clock-pin slew at the typical corner, and the presum branches
share one buffer and one chain of delay cells. Cells that repair adds join the region that they stand in before each
legalisation, and the west end keeps the logic that only its registers feed and read.

.. list-table::
   :header-rows: 1

   * - Stage of the latest trunk-fed path
     - Budget (ns)
     - Measured (ns)
   * - port to the trunk gate's clock pin
     - 0.30 (the port's ``buf_2``)
     - 0.122
   * - trunk gate and the inverter beside it
     - 0.48
     - 0.485
   * - trunk stages 1 to 3
     - 0.39, 0.44, 0.46
     - 0.309, 0.313, 0.355
   * - trunk stage 4 to the branch inputs
     - 0.57
     - 0.43 to 0.65
   * - branch
     - 0.56
     - 0.36 to 0.46
   * - leaf
     - 0.38
     - 0.30 to 0.40
   * - gate clone and its registers (8)
     - 0.48
     - 0.46
   * - insertion
     - 4.05
     - 3.66

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R11
   * - ``clk_core`` insertion
     - 3.590 ns
     - 3.662 ns
   * - ``clk_core`` skew
     - 0.456 ns
     - 0.398 ns
   * - spread over the gate clones (978)
     - 0.264 ns
     - 0.216 ns
   * - ``pclk``, ``clk_fab`` insertion and skew
     - 2.49/0.26, 1.81/0.03 ns
     - 2.38/0.23, 1.83/0.11 ns
   * - register clock pins over 150 ps at tt (sign-off)
     - 1,992 (R09)
     - 0
   * - setup and hold, sign-off
     - 
     - +0.919 ns, +0.057 ns
   * - electrical (sign-off)
     - 28 pins (R09)
     - 4 presum SRAM outputs over their capacitance limit, one bank address pin at 1.001 ns

The budget reads the trunk stages 0.08 to 0.15 ns slower than extraction, since it puts all of a stage's wire
capacitance at its driver from the platform's wire model. The clock report passes. The four SRAM outputs were buffered
in the global routing stage on the estimated wires and came out over their limit once extracted, which the next run
repairs on the extracted parasitics in the ECO stage.
