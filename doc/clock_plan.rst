Clock plan
==========

``clk_core`` enters on the west edge of the strip. A root buffer beside the pin feeds the free-running west end and
two gates: the presum gate ``u_gate_presum``, which sits on the free-running branch beside the presum logic, and the
trunk gate ``u_gate_trunk``. Behind the trunk gate a spine of clock buffers on met3 and met4, at double width and
spacing, runs east to two hub drivers near the middle of the strip, which branch to the thirteen trunk-fed regional
gates (banks 0 to 7, window, fft_a, fft_b, peak, fifo). Every gate's enable register sits beside it. The tree builder
makes the local tree below each gate, and every region, the free-running sinks and the trunk-only sinks are padded to
one leaf latency. ``pclk`` and ``clk_fab`` enter on the east edge, each with a root buffer beside its pin, and the
tree builder makes their trees.

Budget
------

The budget follows from the strip. At ss a clock buffer stage costs about 1 ns for each pF it drives, and the trunk
crosses about 2.6 mm to the hub and up to 2 mm more to a gate.

.. list-table::
   :header-rows: 1

   * - Segment (ss, 5% late derate)
     - Planned
     - Measured, run R07
   * - root to the trunk-fed regional gates' clock pins
     - 2.25 ns, spread 0.1 ns
     - 3.06 to 3.27 ns, spread 0.20 ns
   * - root to the presum gate's clock pin
     - as the others
     - 2.93 ns
   * - regional gate and local tree
     - 1.45 ns
     - 1.7 to 2.1 ns with the padding to one leaf latency
   * - insertion to every sink, SRAM clock pins included
     - 3.7 ns (target 4.0)
     - 5.32 ns
   * - skew
     - 0.4 ns (target 0.7)
     - 0.49 ns

Measured latency by region
--------------------------

The figures come from ``make clock-report`` on the ECO'd routed layout of run R07, with parasitics extracted by the
kit's maximum rules, at ss with the 5% late derate. The SRAM clock pins' figures rest on the macros' typical-only
views and are estimates.

.. list-table::
   :header-rows: 1

   * - Region
     - Registers / macros
     - Arrivals (ns)
     - Skew (ns)
   * - presum
     - 242 / 2
     - 4.85 to 5.00
     - 0.15
   * - bank0 to bank7
     - 86 / 2 each
     - 4.96 to 5.20
     - 0.03 to 0.18
   * - window
     - 410
     - 5.27 to 5.32
     - 0.05
   * - fft_a
     - 1,060
     - 5.23 to 5.27
     - 0.04
   * - fft_b
     - 229
     - 5.09 to 5.10
     - 0.01
   * - peak
     - 1,335
     - 5.23 to 5.28
     - 0.04
   * - fifo
     - 1,056
     - 5.14 to 5.17
     - 0.03
   * - free-running
     - 68
     - 4.83 to 4.85
     - 0.02
   * - trunk only
     - 402
     - 5.07 to 5.22
     - 0.15

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run R07
   * - ``clk_core`` insertion, every sink
     - at most 4.0 ns
     - 5.32 ns, missed
   * - ``clk_core`` skew
     - at most 0.7 ns
     - 0.49 ns
   * - spread of the regional gates' clock-pin arrivals
     - at most 0.25 ns
     - 0.34 ns, missed (0.20 ns without the presum gate)
   * - window between one gate's late and another's early arrival
     - reported
     - 0.62 ns
   * - ``pclk`` insertion and skew
     - 3.0 ns and 0.5 ns
     - 2.84 ns and 0.32 ns
   * - ``clk_fab`` insertion and skew
     - 3.0 ns and 0.5 ns
     - 1.87 ns and 0.12 ns
   * - share of ``clk_core`` registers behind a regional gate
     - at least 90%
     - 91.4% (5,020 of 5,490)
   * - idle standard-cell power against the sustained workload
     - at most 15%
     - 12.5% (1.18 against 9.40 mW, estimate)

Why the targets are missed
--------------------------

The gate clock pins are reached at about 3.1 ns rather than the planned 2.25 ns. Each buffer stage on the trunk costs
0.35 to 0.9 ns at ss with the wire it drives, and trials that repeated the spine more often made it slower, since the
added stage cost more than the wire it shortened. The local trees then take 1.1 to 1.4 ns, and since every region is
padded to the slowest, every sink lands near 5.0 to 5.3 ns. Setup and hold are met in both modes at every corner with
these latencies, because the clock is balanced across the strip.

The gate spread was 0.12 ns on run G16 and rose to 0.34 ns when the outer channels moved the bank gates. The presum
gate, padded on the free-running branch, is now reached 0.33 ns before the latest east gate. Both misses stand in
``signoff/pending``, and the trials are recorded in ``runs/``.

Gating
------

A region's request reaches its gate's enable register one edge before the gated edges it needs. The presum gate's
request comes from the sequencer's busy register through one cycle of logic, so the first sample of every shot is
summed. The trunk gate is on while a column write is pending, a frame is queued or draining, the Doppler pipeline holds
a bin, the FIFO is not empty as ``clk_core`` sees it, or a configuration load, an event transfer or a FIFO reset is
pending. With no shots, only the west end of the root, the 68 free-running registers, the ``clk_fab`` synchronisers
and the ``pclk`` register file's ungated registers toggle. In ``shift`` mode ``test_mode`` opens every gate through its
SCE pin.
