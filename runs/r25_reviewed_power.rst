R25 Reviewed power changes and spare cells
==========================================

After the first review, the presum gate's root copy moved into the strip above the presum macro, behind the padding
that the presum and free-running sides share, and the free-running feeds hang from a ``clkbuf_16`` free branch. The
``pclk`` flags and each counter got a gate of their own, and the ungated ``pclk`` registers hang behind ``clkbuf_4``
feeds (trial D, commit e2bf7a6). At ss the idle ratio came to 13.62%, 0.01 mW over the design target of 13.5%, so
trial E (commit 2334918) clocked the ``pclk`` read data and event counts through gates whose latch takes a same-cycle
enable, and kept ``clk_fab``'s ungated registers on the tree's leaves. A second review accepted both (SR2 rows).
Trial F (commit 45a5715) added the spare cells. Each trial ran ``make eco THREADS=4`` from a clean build folder, then
``make idle-power`` and ``make clock-report`` on the routed layout:

.. list-table::
   :header-rows: 1

   * - Trial
     - ss idle / workload (mW)
     - ss ratio
     - tt ratio
     - Setup / hold (ns)
     - Insertion / skew / spread (ns)
     - ``pclk`` (ns)
   * - D
     - 1.100 / 8.077
     - 13.62%
     - 11.25%
     - +0.71 / +0.10
     - 3.686 / 0.412 / 0.180
     - 2.489 / 0.184
   * - E
     - 0.963 / 8.312
     - 11.59%
     - 9.20%
     - +0.31 / +0.10
     - 3.622 / 0.445 / 0.216
     - 2.843 / 0.334
   * - F, with spares
     - 1.003 / 7.894
     - 12.70%
     - 10.24%
     - +0.89 / +0.10 (sign-off)
     - 3.532 / 0.364 / 0.179
     - 2.416 / 0.300

Setup and hold are the flow's after the ECO, and the sign-off's timing group for trial F, whose slack, clocks,
electrical, crossings, SDC, constraint and exception checks all passed. On trial E the same group passed with the
read-data gate fed from ``apb_psel``, which settled SR2-4.

The workload figure moved by 0.4 mW between the trials with no change to the logic that it exercises. Trials D and E
differ only in the ``pclk`` register file, yet E's other logic drew 0.32 mW more in the workload: the repair buffers
on the long, busy nets of the Doppler pipeline drew 3.62 mW against 3.17 mW in release 1.1.1 (a per-instance report at
ss). The workload figure of a layout is therefore good to about 3%, and the target that it stays at or below release
1.1.1's is judged on the released layout only.

Trial F's presum read path is the macro's output and 22 um of wire into the capture register, with 5.5 ns of slack
(``make read-path``), against 17 cells and 2,197 um in release 1.1.1 (run R23). Its spares passed the floorplan check
(281 spares, 48 tie cells, every region covered).

Not checked: the trials ran no whole sign-off, and the idle figures rest on the SRAMs' typical views (estimates).
