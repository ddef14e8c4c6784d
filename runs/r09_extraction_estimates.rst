R09 Estimates from the extraction rules
=======================================

The flow of commit b875724 (R08's tree, with every layout stage estimating wires from the kit's slow extraction rules)
was run to the ECO'd GDS. The tree stage put the gate clones within 0.18 ns of each other on its estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R09
   * - ``clk_core`` insertion
     - 3.788 ns
     - 3.829 ns
   * - ``clk_core`` skew
     - 0.589 ns
     - 0.603 ns
   * - spread over the gate clones
     - 0.303 ns
     - 0.311 ns, missed

Extraction read the clones 0.13 ns later than the estimate on average, and the clones of the long east branches 0.17
to 0.18 ns later, while the west and presum branches agreed within 0.05 ns. The trunk's inputs agreed within 0.03 ns
stage by stage, and the last trunk stage's net, with its 26 taps routed at double width and spacing, came out 0.11 ns
slower than estimated. The next run routes trunk and branches at the default width and spacing, which the estimate
assumes.

``signoff run ... --only clocks,electrical`` on this layout failed the clock-pin slew at the typical corner on 1,992 of
6,088 register clock pins (worst 194 ps against 150 ps, behind a ``clkbuf_4`` feed with 16 registers), and found 28
outputs of the presum SRAM over their capacitance limit, whose buffers legalisation had pushed 290 um out of the west
end's region. Both are fixed in R11.
