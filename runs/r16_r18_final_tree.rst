R16 to R18 The final tree
=========================

R16 (commit 64f75f5) is R15 with the ``pclk`` and ``clk_fab`` cells of R12 back. R17 adds a buffer beside each SRAM
output whose loads lie over 100 um away, at the tree stage. R18 (commit 09bba13) also buffers such outputs again in the
ECO after repair, lets every cell that repair adds join its placement region before the next repair step, and sizes the
delay cell next to the presum buffer on the extracted layout so that the presum clones centre on the trunk-fed ones.
Each was run to the ECO'd GDS, then ``make clock-report`` and ``make idle-power``; R17 and R18 also ``signoff run
... --only electrical,slack,clocks`` (R18 with ``antenna``). A whole ``make signoff`` of R16 was stopped when its
electrical check failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - R17
     - R18
   * - ``clk_core`` insertion, skew
     - 3.651, 0.420 ns
     - 3.648, 0.449 ns
     - 3.623, 0.430 ns
   * - spread over the gate clones
     - 0.205 ns
     - 0.253 ns, missed
     - 0.216 ns
   * - presum clones against the trunk-fed clones' middle
     - 
     - +0.11 ns
     - +0.04 ns
   * - ``pclk``, ``clk_fab`` insertion
     - 2.37, 1.82 ns
     - 2.32, 1.67 ns
     - 2.33, 1.67 ns
   * - idle against workload (estimate)
     - 14.12%
     - 
     - 14.35% (1.398 against 9.741 mW)
   * - SRAM outputs over their capacitance limit (sign-off)
     - 1 (46.9 fF)
     - 
     - 0
   * - setup and hold (sign-off)
     - 
     - +1.155, +0.106 ns
     - +1.034, +0.105 ns

In R16 and R17 the router's repair had buffered presum SRAM outputs about 300 um from their pins, at the edge of the
west end's region, because timing repair legalised the new buffers, and so moved them out of the region, before they
joined it. The ECO's own repair could not mend them (RSZ-9601). The spread moves by about 0.04 ns between runs of the
same tree, with the presum clones' place against the trunk-fed ones; the ECO's presum step takes most of that out.

The stage budget against the measured stages of R18:

.. include:: clock_stages.inc
