R15 Padding by the trunk stages crossed, one presum buffer
==========================================================

The flow of commit 618a6fe with the ``pclk`` and ``clk_fab`` cells of R14 was run to the ECO'd GDS, then ``make
clock-report`` and ``make idle-power``. Each branch and leaf is padded 0.02 ns less for each trunk stage that it does
not cross, and one ``clkbuf_16`` drives the presum leaves, with no branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R15
   * - ``clk_core`` insertion, skew
     - 3.627, 0.393 ns
     - 3.657, 0.417 ns
   * - spread over the gate clones
     - 0.235 ns
     - 0.171 ns
   * - east Doppler clones, west banks, presum clones
     - 2.94 to 3.11, 3.00 to 3.18, 3.06 to 3.17 ns
     - 3.03 to 3.18, 3.03 to 3.20, 3.12 to 3.19 ns
   * - idle against workload (estimate)
     - 15.09%
     - 14.25% (1.423 against 9.984 mW)

Both clock figures and idle power pass. The final configuration takes the ``pclk`` and ``clk_fab`` cells of R12 back
(commit 618a6fe).
