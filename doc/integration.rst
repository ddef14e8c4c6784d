Integration notes
=================

``dph_top`` is delivered as a hard block: routed GDS, LEF, Liberty timing views, the netlist, SPEF and the constraints
of both modes. This document tells you what the chip around it must provide. The ports and registers are specified in
:doc:`interface`.

Placement in the chip
---------------------

The block is a strip of about 5,130 x 1,290 um with its long axis east-west. The sample interface, ``clk_core`` and
the west scan ports are on the west edge. APB, the stream, their clocks and resets and the east scan ports are on the
east edge. No pin is on the long edges, so the laser transmit controller to the north and the processor's memory to
the south can abut it.

Signals and clocks inside the block use met1 to met4. The supplies ``VPWR`` and ``VGND`` are on met4 stripes and met5
straps, and the chip grid connects to the met5 straps. The nine SRAM macros are inside the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk_core``
     - 13.333 ns
     - the front end's sample clock from the chip clock generator
   * - ``pclk``
     - 40 ns
     - the APB clock
   * - ``clk_fab``
     - 20 ns
     - the stream fabric clock

The three clocks are asynchronous to each other, and every crossing inside the block is synchronised. In scan shift
all three ports carry the 25 MHz scan clock. Each reset is asynchronous and must be held for at least its minimum
length (``rst_core_n`` and ``rst_fab_n`` 80 ns, ``presetn`` 160 ns). Any order of the resets is allowed.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - Budget
   * - samples and trigger
     - func
     - inputs arrive at most 5.3 ns after ``clk_core``
   * - stream
     - func
     - 10 ns in and out of ``clk_fab``
   * - APB and ``irq``
     - func
     - 18 ns in and out of ``pclk``
   * - every port
     - shift
     - 12 ns in and out

Budgets count from the mean clock arrival at the block's registers. Every input is assumed driven by
``sky130_fd_sc_hd__buf_2`` and every output loaded with 15 fF.

Test
----

Tie ``test_mode`` and ``scan_en`` low in functional use. In scan shift, set both high. Every clock gate then opens and
the reset synchronisers are bypassed. The four ``clk_core`` chains, the ``pclk`` chain and the ``clk_fab`` chain each
hold registers of one clock only.

Firmware
--------

A typical start-up is:

#. Release the three resets.
#. Write ``WINDOW_LENGTH``, ``PRESUM_COUNT`` and the 16 ``WINDOW_COEFF_n``, for example a Hann window.
#. Write ``IRQ_MASK``, then set ``ENABLE`` in ``CONTROL``.
#. Start the laser triggers.

To change the configuration, clear ``ENABLE``, wait for ``STATUS.CONFIG_OPEN``, write the registers and set ``ENABLE``
again. Frames that completed before the disable are still delivered. Discard a frame whose last beat has
``axis_tuser`` high. After a reset, a sink that was not reset discards a partly delivered frame when a beat with range
bin 0 arrives without an ``axis_tlast`` before it.
