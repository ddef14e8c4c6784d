R10 Trunk and branches at the default width
===========================================

The flow of R09 with the double-width rule taken off the trunk and branch nets, which stay on met3 and met4, was run
to the ECO'd GDS (an intermediate state between commits b875724 and c668804, not committed by itself).

.. list-table::
   :header-rows: 1

   * - Figure
     - R09
     - R10
   * - ``clk_core`` insertion
     - 3.829 ns
     - 3.590 ns
   * - ``clk_core`` skew
     - 0.603 ns
     - 0.456 ns
   * - spread over the gate clones
     - 0.311 ns
     - 0.264 ns, missed
   * - trunk stages 1 to 3 (routed)
     - 0.34 to 0.39 ns
     - 0.31 to 0.34 ns
   * - idle against workload standard-cell power at tt (estimate)
     - 
     - 14.30% (1.432 against 10.009 mW)

The trunk came out 0.24 ns faster. The leaf balance left 0.24 ns on the tree stage's estimate, since the shortest delay
cell adds about 0.15 to 0.2 ns in front of a leaf, and a rule that took the nearer of undershoot and overshoot let the
latest leaves pass the target. That rule was taken out again, and the next run clones among fewer registers for the
clock-pin slew.
