R24 First release 2.0 trials: the fold, the kept outline and a presum root gate
===============================================================================

The first trials took the folded sources (DC exclusion in the RTL, its copy moved into the window unit), the core
held at release 1.1.1's 455 rows of 10,740 sites, and the presum macro's 32 read registers placed over its read
pins. Each ran the flow from a clean build folder with ``THREADS=4``. The base trial (commit da33652) reached global
routing with setup +0.97 ns and hold +0.10 ns at ss and ff, and the die came out at 4,960.64 x 1,248.48 um as released.

Trial C (commit f3234d6) added the first power changes chosen from run R23: a copy of the presum gate beside the free
root buffer ahead of the presum branch, the ``pclk`` flags and counters behind one gate, and ``pclk`` and ``clk_fab``
trees of ``clkbuf_4`` and ``clkbuf_8`` only. Idle power was estimated at global routing, with parasitics from the
placement, on both trials:

.. list-table::
   :header-rows: 1

   * - Trial
     - ss idle / workload (mW)
     - ss ratio
     - tt ratio
   * - base, root side as released
     - 1.543 / 8.220
     - 18.77%
     - 16.56%
   * - C, root copy at the root
     - 1.103 / 8.126
     - 13.57%
     - 11.22%

Trial C routed to +0.76 ns setup and +0.10 ns hold after the ECO, and its clock report on extracted parasitics met
every target: insertion 3.708 ns, skew 0.418 ns, gate spread 0.229 ns, ``pclk`` 2.435 and 0.214 ns, ``clk_fab`` 1.810
and 0.105 ns. Two trials of the tree stage alone showed that the root copy, driving the 400 um from the root to the
strip itself, read 0.1 ns late at the presum clones on the tree stage's estimate, so a ``clkbuf_8`` was put behind it.

The changes were then reviewed (doc/design_review.rst, PR rows). The review accepted the root gate with fixes, since
the two sides now parted at the root and widened their hold window, and rejected the smaller trees, which repeat run
R14. Run R25 holds the reworked changes.

Not checked: the trials' idle figures are estimates on placement parasitics, and no sign-off ran on them.
