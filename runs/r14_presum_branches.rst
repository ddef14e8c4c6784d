R14 Strong presum branches, small pclk and clk_fab cells
========================================================

The flow of R13 with the presum branches back at ``clkbuf_16``, and with ``clkbuf_8`` roots and tree cells for ``pclk``
and ``clk_fab``, was run to the ECO'd GDS (not committed by itself), then ``make clock-report`` and ``make idle-power``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
     - R14
   * - ``clk_core`` insertion, skew
     - 3.680, 0.447 ns
     - 3.627, 0.393 ns
   * - spread over the gate clones
     - 0.285 ns
     - 0.235 ns
   * - ``pclk`` insertion and skew
     - 2.36, 0.22 ns
     - 2.73, 0.27 ns
   * - idle against workload (estimate)
     - 14.48%
     - 15.09% (1.519 against 10.069 mW), missed
   * - presum side, ``pclk`` and ``clk_fab`` trees at idle
     - 0.32, 0.32 mW
     - 0.38, 0.33 mW

The smaller ``pclk`` and ``clk_fab`` cells gave more cells and no saving, so they were taken back. Against extraction
the estimate read the branch inputs of trunk stages 1 to 4 slow by 0.039, 0.060, 0.079 and 0.099 ns on average, each
stage within 0.01 ns of its mean: about 0.02 ns for the trunk gate and for each stage. That left the east Doppler
clones the earliest (2.94 ns) and the west banks and presum the latest (3.18 ns), and it is taken into the padding in
R15.
