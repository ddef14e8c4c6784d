R08 Gate clones and an inverter trunk
=====================================

The flow of commit 13ad72b was run from the floorplan to the ECO'd GDS, and ``make clock-report`` read the routed
layout with its extracted parasitics. The tree is the first of the revised plan: every regional gate and the presum
gate cloned among at most 16 registers within 100 um, the trunk gate feeding four ``clkinv_16`` stages of 1 mm along
the centre line, branches of up to five leaves and leaves of up to six clones. The trunk and branches were routed at
double width and spacing, and the tree stage estimated wires from the platform's wire model.

.. list-table::
   :header-rows: 1

   * - Stage of the latest path (ss, 5% late derate)
     - Budget (ns)
     - Measured (ns)
   * - port to the trunk gate's output
     - 0.48
     - 0.566
   * - trunk stages 1 to 4
     - 0.39, 0.44, 0.44, 0.53
     - 0.261, 0.343, 0.351, 0.424
   * - branch
     - 0.53
     - 0.665
   * - leaf, sized down to ``clkbuf_2``
     - 0.38
     - 0.553
   * - gate clone and its registers (16)
     - 0.66
     - 0.625

.. list-table::
   :header-rows: 1

   * - Figure
     - R07
     - R08
   * - ``clk_core`` insertion
     - 5.317 ns
     - 3.788 ns
   * - ``clk_core`` skew
     - 0.485 ns
     - 0.589 ns
   * - spread over the gates (13 in R07, 508 clones here)
     - 0.336 ns
     - 0.303 ns, missed
   * - setup and hold after routing, the flow's own timing
     - +0.29 ns, +0.11 ns
     - +0.14 ns, +0.07 ns

The insertion met its target at the first try. The spread missed because the tree stage balanced the leaves on an
estimate that read the gate clones 0.11 ns early on average against extraction, spread over 0.27 ns. The same tree
estimated from the kit's slow extraction rules read them 0.02 ns late on average, spread over 0.14 ns, so the next run
estimates from the rules (commit b875724).
