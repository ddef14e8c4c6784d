R13 Small cells on the root side
================================

The flow of R12 with the root buffer and the presum branches as ``clkbuf_8`` and the free-running feeds and presum
leaves as ``clkbuf_4`` was run to the ECO'd GDS (not committed by itself), then ``make clock-report`` and ``make
idle-power``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12
     - R13
   * - idle against workload standard-cell power (estimate)
     - 15.68%
     - 14.48% (1.441 against 9.948 mW)
   * - presum side and root side at idle
     - 0.39 and 0.21 mW
     - 0.32 and 0.14 mW
   * - ``clk_core`` insertion, skew
     - 3.659, 0.396 ns
     - 3.680, 0.447 ns
   * - spread over the gate clones
     - 0.216 ns
     - 0.285 ns, missed
   * - presum clones, east Doppler clones
     - 3.12 to 3.20, 2.99 to 3.16 ns
     - 3.08 to 3.24, 2.95 to 3.13 ns

The estimate read the presum branches of ``clkbuf_8`` about 0.07 ns early against extraction, so the presum clones
came late. R14 keeps ``clkbuf_16`` for the presum branches.
