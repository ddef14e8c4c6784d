Clock plan
==========

``clk_core`` enters at mid-height on the west edge. Beside the pin the port drives the trunk gate ``u_gate_trunk`` and
a root buffer for the side that runs while every gate is off. Behind the trunk gate a ``clkinv_16`` stands beside it,
and four ``clkinv_16`` stages of 1 mm run east along the centre line on met3 to the east end of the Doppler region
near x = 4,060 um. Branches tap the stage that passes them through a ``clkbuf_16`` (behind a ``clkinv_2`` where that
stage is inverted) and run north or south on met4, each to at most five leaf buffers. Every regional gate (banks 0 to
7, window, fft_a, fft_b, peak, fifo) is cloned among its registers: each clone clocks at most eight registers within 60
um, an SRAM clock pin counting as three, with no driver between the clone and them, and every clone shares its
region's enable register. A leaf buffer drives up to six clones within 150 um. The registers that only the trunk gate
clocks hang in groups of up to eight behind ``clkbuf_8`` feeds, which the leaves drive as they drive clones. On the root
side, a ``clkbuf_8`` beside the pin drives one chain of delay cells to a split buffer in the strip above the presum
macro. Behind the split, a copy of the presum gate (``u_gate_presum.u_cell_root``) drives a ``clkbuf_16`` and the
leaves of the presum clones, and a ``clkbuf_16`` free branch drives the ``clkbuf_4`` feeds of the 68 free-running
registers, gathered within 120 um. The root stage shares the clones' enable and test enable, so it passes exactly their
edges. It is a stage ahead of the clones that counts in the insertion, and the gate spread is taken over the clones.
``pclk`` and ``clk_fab`` enter on the east edge, each with a root buffer beside its pin, and the tree builder makes
their trees. The ungated ``pclk`` registers hang behind ``clkbuf_4`` feeds.

The branches, and then the leaves, are padded to the latest with delay cells, less 0.02 ns for each trunk stage that
they do not cross, since the tree stage's wire estimate reads each trunk stage that much slower than extraction. The
stage budget behind these choices is in the specification's Clocks and gating section. On the extracted layout, the ECO
stage sizes the delay cell behind the presum gate's root stage to centre the presum clones, and gives the leaf driver
of the latest clone a larger size while that narrows the spread over the clones.

Gating
------

A region's request reaches its gate's enable register one edge before the gated edges it needs. The presum gate's
request comes from the sequencer's busy register, so that the presum clock passes the edge after that register rises
and the first sample of every shot is summed. The trunk gate is on while a column write is pending, a frame is queued
or draining, the Doppler pipeline holds a bin, the FIFO is not empty as ``clk_core`` sees it, or a configuration load,
an event transfer or a FIFO reset is pending. With no shots, only the root side ahead of the presum gate's root stage
(root buffer, delay cells, split buffer, the root stage's clock pin, the free branch and feeds), the 68 free-running
registers, the ``clk_fab`` synchronisers and the ``pclk`` register file's ungated registers toggle. In the ``pclk``
register file the flags and each counter have a gate of their own, and the read data and the captured event counts
are clocked only through gates whose latch takes the same cycle's enable. In ``shift`` mode ``test_mode`` opens every gate through its SCE pin.

Measured latency by region
--------------------------

.. include:: ../runs/clock_regions.inc
