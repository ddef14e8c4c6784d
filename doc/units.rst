Wimborne-DPH units
==================

This document gives the ports of each unit and the conventions between them, for readers of the RTL. The function is
in :doc:`specification`.

Conventions
-----------

Every module has one clock input for each clock it uses and the synchronised, active-low reset of that domain
(``rst_n``). Resets are asserted asynchronously. Datapath registers that carry no control need no reset. Valid, select,
request and state registers are always reset.

A region's clock gate takes a request from the logic around it. The request is captured by the gate's enable register
at one edge, and the gate passes the next edge. A request in cycle ``t`` therefore clocks the region at the edge that
ends cycle ``t + 1``. A lead signal is high exactly one cycle before the valid that it announces, so that the next
region can open its gate in time. A region's request is the OR of its input lead, its input valid and every valid
register inside it, including valid bits held in delay lines. It ends one edge after the last valid leaves, which
clears every valid register before the gate closes.

Top-level resets
----------------

``dph_top`` synchronises each reset once with ``dph_reset_sync`` and distributes ``rst_core_sync_n``,
``rst_fab_sync_n`` and ``presetn_sync_n``. In ``shift`` mode ``test_mode`` bypasses the synchronisers.

Doppler pipeline
----------------

.. list-table:: ``dph_window``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - window clock, core reset
   * - ``coeff_load``
     - in
     - 1
     - load the 16 coefficient copies and the ``DC_EXCLUDE`` copy at this edge
   * - ``coeff_values``
     - in
     - 256
     - coefficient ``n`` in bits ``16n+15:16n``, static ``pclk`` registers
   * - ``dc_exclude_value``
     - in
     - 1
     - ``PEAK_CONTROL.DC_EXCLUDE``, static ``pclk`` register
   * - ``dc_exclude``
     - out
     - 1
     - ``clk_core`` copy of ``DC_EXCLUDE`` for the peak picker, which sits beside it in the Doppler region
   * - ``in_lead``, ``in_valid``, ``in_first``
     - in
     - 1 each
     - from ``dph_drain``, aligned with the read chain data
   * - ``in_data``
     - in
     - 32
     - ``{q, i}`` from the end of the bank read chain
   * - ``out_lead``, ``out_valid``, ``out_first``
     - out
     - 1 each
     - to ``dph_fft``
   * - ``out_i``, ``out_q``
     - out
     - 16 each
     - windowed sample
   * - ``request``
     - out
     - 1
     - window region gate request

The window's input register is the register at the end of the read chain. ``in_first`` marks sample ``n = 0`` of a bin,
and the samples of a bin are always valid in 16 consecutive cycles.

.. list-table:: ``dph_fft``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_a``, ``clk_b``, ``rst_n``
     - in
     - 1
     - stages 1 and 2, stages 3 and 4, core reset
   * - ``in_lead``, ``in_valid``, ``in_first``, ``in_i``, ``in_q``
     - in
     - 1, 1, 1, 16, 16
     - from ``dph_window``
   * - ``out_lead``, ``out_valid``, ``out_first``
     - out
     - 1 each
     - 16 consecutive valid cycles a bin, ``out_first`` on ``D[0]``
   * - ``out_i``, ``out_q``
     - out
     - 21 each
     - ``D[i]`` for ``i = 0`` to 15
   * - ``request_a``, ``request_b``
     - out
     - 1 each
     - fft_a and fft_b gate requests

.. list-table:: ``dph_power``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - peak region clock, core reset
   * - ``in_valid``, ``in_first``, ``in_i``, ``in_q``
     - in
     - 1, 1, 21, 21
     - from ``dph_fft``
   * - ``out_lead``, ``out_valid``, ``out_first``, ``out_power``
     - out
     - 1, 1, 1, 41
     - squared magnitude in FFT output order
   * - ``busy``
     - out
     - 1
     - any valid register set

.. list-table:: ``dph_peak``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - peak region clock, core reset
   * - ``dc_exclude``
     - in
     - 1
     - take ``P[0]`` as zero and search ``k`` from 1 to 15
   * - ``fft_lead``, ``fft_valid``, ``power_busy``
     - in
     - 1 each
     - the peak region's request terms from upstream
   * - ``in_valid``, ``in_first``, ``in_power``
     - in
     - 1, 1, 41
     - from ``dph_power``
   * - ``result_lead``, ``result_valid``
     - out
     - 1 each
     - one result a bin, in bin order
   * - ``result_data``
     - out
     - 56
     - beat bits 55:0
   * - ``request``
     - out
     - 1
     - peak region gate request

Corner turn and drain
---------------------

The presum drives the column bus: a valid bit, the column number and the bin, and the 32-bit sum, from registers in
the presum region. Each bank decodes its own columns into a local write register beside its macro. ``dph_drain``
broadcasts read commands (valid, bank, address) from its own registers, and each bank captures them in a local
read-address register. The bank's capture register on ``dout1`` feeds its stage of the read chain, a 2:1 multiplexer
that passes either the chain from the west or its own capture, into the window's input register. Every read has the
same latency from the drain's command register to the window input. The drain also gives each bank a read request and
the presum a write request for each bank's gate.

``dph_drain`` writes the result FIFO. It keeps a queue of the bins in flight (bin number, last bin of the frame, frame
identity) and pairs each ``result_valid`` of ``dph_peak`` with the oldest entry. ``axis_tuser`` is the damage bit of the
frame at that moment.

.. list-table:: ``dph_result_fifo``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``, ``clk_store``, ``rst_core_n``
     - in
     - 1
     - trunk clock (pointers), fifo region clock (storage), core reset
   * - ``write_valid``, ``write_data``
     - in
     - 1, 66
     - ``{user, last, data[63:0]}``
   * - ``write_free``
     - out
     - 5
     - free entries as ``clk_core`` sees them, 0 while the write side is held in reset
   * - ``write_ready``
     - out
     - 1
     - write side out of reset on both sides
   * - ``fab_reset_seen``
     - out
     - 1
     - the ``clk_fab`` side is in reset, synchronised to ``clk_core``
   * - ``not_empty``
     - out
     - 1
     - for the trunk gate request
   * - ``clk_fab``, ``clk_fab_gated``, ``rst_fab_n``
     - in
     - 1
     - stream clock, its gated copy, stream reset
   * - ``fab_request``
     - out
     - 1
     - ``u_gate_fab`` request
   * - ``axis_*``
     - 
     -
     - the stream port
   * - ``abandon_request``, ``abandon_acknowledge``
     - out, in
     - 1 each
     - four-phase abandoned-frame event to ``dph_regs``, raised when ``rst_core_n`` cuts a frame on the stream

Control and registers
---------------------

``dph_core_control`` holds the ``clk_core`` side of the enable, the configuration load, the core-active flag and the
event transfer. ``dph_regs`` holds the ``pclk`` side.

.. list-table:: Signals between ``dph_regs`` and the ``clk_core`` side
   :header-rows: 1

   * - Signal
     - From
     - Width
     - Crossing
   * - ``enable``
     - ``dph_regs``
     - 1
     - synchroniser in ``dph_core_control``
   * - ``window_length``, ``presum_16``, ``coeff_values``
     - ``dph_regs``
     - 9, 1, 256
     - static while loaded, qualified by the synchronised enable
   * - ``core_active``
     - ``dph_core_control``
     - 1
     - synchroniser in ``dph_regs``
   * - ``event_request``
     - ``dph_core_control``
     - 1
     - synchroniser in ``dph_regs``
   * - ``event_counts``
     - ``dph_core_control``
     - 48
     - static while ``event_request`` is high: overrun [7:0], invalid sample [15:8], ignored trigger [23:16], dropped
       frame [31:24], abandoned frame [39:32], frame done [47:40]
   * - ``event_acknowledge``
     - ``dph_regs``
     - 1
     - synchroniser in ``dph_core_control``
