Wimborne-DPH specification
==========================

Wimborne-DPH is the Doppler back end of a one-channel pulsed coherent wind lidar. It takes one complex sample per
``clk_core`` cycle, sums each range bin over 8 or 16 shots, collects 16 such sums per bin as slow-time columns of a
corner-turn matrix, and for every range bin sends one 64-bit AXI4-Stream beat with the Doppler peak, the powers beside
it and a noise floor. You configure it over APB. The block is one flat level, ``dph_top``, on sky130hd at 100 MHz with
nine SRAM macros, laid out as a 4:1 strip with the data flowing from west to east. Release 3.0 is the 100 MHz speed
grade and also replaces release 2.1 in 75 MHz systems, so every target holds at both clocks.

The ports, the registers and everything that you can observe at them are specified in :doc:`interface`. This document
gives the function, the arithmetic, the internal organisation, the clocking, the resets and the floorplan. A
bit-exact reference model of the function is in ``model/dph_model.py``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk_core``
     - 10.0 ns (100 MHz), or 13.333 ns (75 MHz)
     - samples, presum, corner turn, Doppler pipeline, write side of the result FIFO
   * - ``pclk``
     - 40 ns (25 MHz)
     - APB register file
   * - ``clk_fab``
     - 20 ns (50 MHz)
     - read side of the result FIFO and the stream output

The function is defined in ``clk_core`` cycles, and every latency below holds at either ``clk_core`` period. The
three clocks are asynchronous to each other. The block has two modes. In ``func`` every clock runs at its own
period with ``test_mode`` and ``scan_en`` low. In ``shift`` every clock runs at 40 ns, ``test_mode`` and ``scan_en`` are
high, every clock gate is open and the reset synchronisers are bypassed.

The parameter ``DOPPLER_CMULT`` of ``dph_top`` chooses the FFT structure: 2 gives a radix-2 single-path delay feedback
(SDF) pipeline with two general complex multipliers, 1 gives a radix-2\ :sup:`2` SDF pipeline with one. Throughput is
the same. The arithmetic of both is defined below, and results differ between them only in rounding.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Clock
   * - ``dph_input``
     - registers ``smp_i``, ``smp_q``, ``smp_valid`` and ``smp_trigger`` at the west edge
     - ``clk_core``, free-running
   * - ``dph_sequencer``
     - detects the trigger, opens the range window, counts bins, shots and columns
     - trigger logic and busy register free-running, counters on the presum clock
   * - ``dph_presum``
     - read-modify-write of each bin's sums in the 256x32 macro, column bus to the banks
     - presum
   * - ``dph_bank`` (8)
     - one 512x32 corner-turn bank with its write, read-address and capture registers and its stage of the read chain
     - bank0 to bank7
   * - ``dph_drain``
     - frame queue, overrun rule, read schedule, FIFO room, bin tags, result assembly
     - trunk
   * - ``dph_window``
     - coefficient copies and the window multiply
     - window
   * - ``dph_fft``
     - 16-point SDF FFT
     - fft_a (stages 1 and 2), fft_b (stages 3 and 4)
   * - ``dph_power``
     - squared magnitude
     - peak
   * - ``dph_peak``
     - peak index, neighbour powers, noise floor, float conversion
     - peak
   * - ``dph_result_fifo``
     - 16 x 66-bit clock-crossing FIFO and the registered stream output
     - fifo (storage), trunk (write pointer), ``clk_fab`` (read side)
   * - ``dph_core_control``
     - enable and configuration load, core-active flag, trunk gate request, event transfer to ``pclk``
     - ``clk_core``, free-running and trunk
   * - ``dph_regs``
     - APB register file, flags, counters, interrupt
     - ``pclk``

The wrappers ``dph_sram_256x32``, ``dph_sram_512x32``, ``dph_clock_gate``, ``dph_sync_bit`` and ``dph_reset_sync`` hold
every SRAM macro, clock gate and synchroniser of the design. No other module instantiates a kit cell or a macro, or
samples a signal of another clock.

Range window and presum
-----------------------

A trigger is a rising edge of ``smp_trigger`` as sampled on ``clk_core``: high at one edge and low at the edge before.
The sample taken at the trigger's edge is range bin 0, and the sample taken ``b`` edges later is bin ``b``, for ``b`` from 0
to ``L - 1``, where ``L`` is the window length (16 to 256 bins of 2 m). Range bins follow time. A cycle inside the window
with ``smp_valid`` low still advances the bin and adds zero, and it is counted as an invalid sample.

A trigger is accepted only while the block is enabled and no window is open. A window is open from the trigger's edge
through the edge of bin ``L - 1``, so the next trigger can come at the edge after bin ``L - 1``. A trigger that comes while
a window is open is ignored and counted. A trigger while the core's run enable is low is ignored and not counted, even
while a window is still open.

Shots are counted in groups of ``N`` (8 or 16, the presum count). For every bin, shot 0 of a group writes the sample
alone into the presum macro, and every later shot writes the sum of the stored value and the sample. The sums are 16-bit
two's complement for I and for Q and never overflow, since 16 samples of 12 bits fit. The last shot of a group sends
each bin's finished sum east as one column of the corner-turn matrix. Sixteen columns, numbered 0 to 15 in order, make
a frame.

The presum macro is read on port 1 and written on port 0. Bin ``b`` of a shot is read once and written once, and the
write of a bin and the read of the same bin never meet, because a window is at least 16 bins long and the pipeline is
shorter than that. From the trigger's edge to the write of bin 0 into the presum macro takes ``T_WB`` edges, the same on
every shot (``T_WB`` is at most 7, see Latencies).

Corner turn
-----------

Column ``c`` goes to bank ``c / 2`` (integer division) at address ``{c mod 2, b}`` for bin ``b``, so bank ``k`` holds
columns ``2k`` and ``2k + 1``. A column is written into its bank one bin per cycle while the last shot of the group
arrives, ``T_COL`` edges after the sample of that bin was taken.

A frame is complete when bin ``L - 1`` of column 15 has been written. Complete frames enter the frame queue. The drain
reads the frame at the head of the queue bin by bin, and for each bin the 16 columns in order, one read per cycle, so
that the 16 samples of a bin reach the window in 16 consecutive cycles. The read order within a bin is banks
0, 0, 1, 1, ..., 7, 7, so each bank is read twice in every 16-cycle slot. Every read has the same latency from the drain
to the window input, whichever bank it reads.

The drain starts a bin only when the result FIFO has room for that bin and for every bin already in flight (started but
not yet written into the FIFO). The result path holds 17 beats, 16 in the FIFO and one in the stream output register.
No result is ever dropped for want of room. Between bins the drain may leave gaps of any length, but the 16 reads of
one bin are always issued in 16 consecutive cycles.

Frame queue and overrun
~~~~~~~~~~~~~~~~~~~~~~~

The banks hold one frame's worth of slots. A slot is one (bin, column) pair. The queue holds at most two complete
frames: the head, which is draining or waiting for room, and a waiting frame behind it. The frame being written is not
in the queue.

An overrun is a column write into a slot that still holds unread data of a queued frame. The slot holds the data of the
newest queued frame, so the write damages the waiting frame if there is one, and otherwise the head. A slot of the head
counts as read once the drain's read of it has reached the macro's port 1, and a write that reaches port 0 in the same
cycle as that read, or earlier, is an overrun. The write goes ahead. The overrun flag and counter are set (one event for
each overrunning write), and the damaged frame is marked.

When a frame completes while the queue already holds two frames, the new frame replaces the waiting one. The replaced
frame sends no beats and is counted as dropped. A frame whose columns were not all written (see Enable and disable) never
enters the queue.

With presum 16, 256 bins and back-to-back triggers, the next frame's column 0 follows the drain slot behind slot and is
no overrun. With presum 8 at 256 bins and back-to-back triggers, column 0 of the next frame overtakes the drain near bin
120, and every frame is damaged. A slow stream (``axis_tready`` low for long) fills the queue, damages the waiting frame
and drops it when the next one completes.

Damage marking on the stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame can be damaged after some of its beats have left. ``axis_tuser`` therefore gives the damage state as it stood
when each beat was written into the result FIFO: low before the first overrun of that frame and high from then on. The
beat with ``axis_tlast`` carries the verdict for the whole frame, since the last slot of a frame has been read before its
last beat is written. Firmware discards a frame whose last beat has ``axis_tuser`` high.

Doppler pipeline
----------------

Every bin passes the window, the FFT, the power and the peak picker as a block of 16 samples ``x[n]``, ``n = 0`` to 15, in
column order. The arithmetic below is exact and is followed bit for bit by the RTL and the model. All values are
two's complement unless stated, and ``>>>`` is an arithmetic shift right (rounding towards minus infinity).

Window
~~~~~~

The presum word is ``{q[15:0], i[15:0]}`` (I in the low half). Each of I and Q is multiplied by the 16-bit unsigned
coefficient ``w[n]`` of its column and cut back to 16 bits::

    xw = (x * w[n]) >>> 16

A coefficient of 0xFFFF is a gain of 65535/65536. The coefficients reset to 0xFFFF, a rectangular window.

FFT
~~~

The FFT computes ``X[k] = sum over n of x[n] W^(nk)`` with ``W = exp(-j 2 pi / 16)``, decimation in frequency, in four
butterfly stages. A butterfly on a pair ``(a, b)`` gives ``a + b`` and ``a - b`` and widens by one bit. The stage outputs
are 18, 19, 20 and 21 bits wide for I and for Q. The extra bit over the usual growth of one bit a stage covers the
growth of a component under rotation, so no stage can overflow.

Twiddle factors are ``W^m = C[m] - j S[m]`` with ``C[m] = round(16384 cos(2 pi m / 16))`` and
``S[m] = round(16384 sin(2 pi m / 16))``, rounded to nearest:

.. list-table::
   :header-rows: 1

   * - m
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - C[m]
     - 16384
     - 15137
     - 11585
     - 6270
     - 0
     - -6270
     - -11585
     - -15137
     - -16384
     - -15137
   * - S[m]
     - 0
     - 6270
     - 11585
     - 15137
     - 16384
     - 15137
     - 11585
     - 6270
     - 0
     - -6270

A rotation of ``a + jb`` by ``W^m`` gives::

    re = (a * C[m] + b * S[m] + 8192) >>> 14
    im = (b * C[m] - a * S[m] + 8192) >>> 14

at the width of its input. Rotations by ``W^0``, ``W^4`` (``-j``) and ``W^8`` are exact under this rule, so an
implementation may do them by swapping and negating. Let ``A``, ``B``, ``C``, ``D`` be the outputs of stages 1 to 4,
indexed 0 to 15.

With ``DOPPLER_CMULT = 2`` (radix-2)::

    stage 1, n = 0..7:            A[n] = x[n] + x[n+8]
                                  A[n+8] = rot(x[n] - x[n+8], n)
    stage 2, h in {0, 8}, n = 0..3:   B[h+n] = A[h+n] + A[h+n+4]
                                  B[h+n+4] = rot(A[h+n] - A[h+n+4], 2n)
    stage 3, q in {0,4,8,12}, n = 0..1:  C[q+n] = B[q+n] + B[q+n+2]
                                  C[q+n+2] = rot(B[q+n] - B[q+n+2], 4n)
    stage 4, p even:              D[p] = C[p] + C[p+1]
                                  D[p+1] = C[p] - C[p+1]

With ``DOPPLER_CMULT = 1`` (radix-2\ :sup:`2`), with ``g = 8 k1 + 4 k2`` for ``k1, k2`` in {0, 1} and
``neg_j(v) = rot(v, 4)``::

    stage 1, n = 0..7:            A[n] = x[n] + x[n+8]
                                  A[n+8] = x[n] - x[n+8]
    stage 2, n3 = 0..3:           B[g+n3] = A[8 k1 + n3] + (-1)^k2 * neg_j^k1(A[8 k1 + 4 + n3])
                                  then B[g+n3] = rot(B[g+n3], n3 * (k1 + 2 k2))
    stage 3, m2 = 0..1, k3a in {0, 1}:  C[g+2 k3a+m2] = B[g+m2] + (-1)^k3a * B[g+m2+2]
    stage 4, k3b in {0, 1}:       D[g+2 k3a+k3b] = C[g+2 k3a] + (-1)^k3b * neg_j^k3a(C[g+2 k3a+1])

In both, the output ``D[i]`` is ``X[r(i)]``, where ``r`` reverses the four bits of ``i``. The FFT gives its 16 outputs of a
bin in the order ``i = 0`` to 15.

Power and peak
~~~~~~~~~~~~~~

The power of each output is ``P = re^2 + im^2``, an unsigned value of up to 41 bits. For each bin the peak picker finds
the Doppler index ``k`` of the largest ``P[k]`` (the lowest ``k`` on a tie), the powers ``P[(k - 1) mod 16]`` and
``P[(k + 1) mod 16]``, and the noise floor::

    noise = floor((sum of all 16 P - P[k] - P[k-1] - P[k+1]) / 13)

Indices 0 to 7 are positive Doppler shifts and 8 to 15 negative ones. Each power goes out as a 13-bit unsigned float
``{e[4:0], m[7:0]}`` with value ``m * 2^e``. For ``P`` below 256, ``e = 0`` and ``m = P``. Otherwise ``e`` is the bit
length of ``P`` less 8 and ``m = P >> e`` (truncated, so ``m`` is 128 to 255). A value that would need ``e`` over 31
saturates to 0x1FFF.

From release 1.1, you can leave the zero-Doppler bin out of the peak search by setting ``DC_EXCLUDE`` in
``PEAK_CONTROL``. This bin holds the return of the telescope's optics and of hard targets, which in the near range
bins often outweighs the wind signal. While ``DC_EXCLUDE`` is set, the peak picker takes ``P[0]`` as zero wherever it
uses it and chooses ``k`` from 1 to 15 only, the lowest on a tie. ``P[0]`` is therefore zero in the noise sum, in
``P[k - 1]`` for ``k = 1`` and in ``P[k + 1]`` for ``k = 15``, and ``k`` is 1 when ``P[1]`` to ``P[15]`` are all zero.
The noise formula and the beat format are unchanged. While ``DC_EXCLUDE`` is clear, every beat is exactly as in
release 1.0.

Result beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - range bin ``b``
   * - 55:52
     - peak Doppler index ``k``
   * - 51:39
     - float of ``P[k]``
   * - 38:26
     - float of ``P[(k - 1) mod 16]``
   * - 25:13
     - float of ``P[(k + 1) mod 16]``
   * - 12:0
     - float of the noise floor

``axis_tlast`` is high on bin ``L - 1`` of a frame, and ``axis_tuser`` as given under Damage marking.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - Name
     - Edges
     - From
     - To
   * - ``T_WB``
     - 6
     - trigger sampled (bin 0 taken)
     - write of bin 0 into the presum macro
   * - ``T_COL``
     - 7
     - sample of bin ``b`` taken on the last shot of a group
     - write of bin ``b`` into its bank
   * - ``T_DRAIN``
     - at most 16 L + 104 for L bins (4,200 for 256)
     - write of bin ``L - 1`` of column 15
     - write of the frame's last result into the result FIFO, with ``axis_tready`` high
   * - ``irq``
     - 1 ``pclk`` edge (from release 2.1)
     - ``pclk`` edge that changes ``flags_q & irq_mask_q``
     - the same change at ``irq``

The frame drain time ``T_DRAIN`` is at most 4,200 cycles for 256 bins. It is the 4,096 reads plus the pipeline. The
budget and the RTL compare as follows, in cycles (the RTL's figures for ``DOPPLER_CMULT = 2``):

.. list-table::
   :header-rows: 1

   * - Step
     - Budget
     - RTL
   * - drain start, to the first read command
     - 4
     - 2
   * - read path, command to window input
     - 4
     - 4
   * - window
     - 3
     - 3
   * - FFT, sample in to the same index out
     - 24
     - 23 (21 with ``DOPPLER_CMULT = 1``)
   * - power
     - 3
     - 3
   * - peak picker, from the bin's last power
     - 22
     - 19
   * - FIFO write
     - 2
     - 2
   * - total beyond the 4,096 reads
     - 62
     - 56

Release 3.0 keeps these figures at 10.0 ns: synthesis builds the sums and products of each step for the shorter
clock, and no register is added. At most 16 cycles may be added to the drain path in a later change, and the drain's
count of bins in flight must then cover them (see :doc:`design_review`, RR-17). The testbench measures 4,155 cycles at
the ports for 256 bins at 13.333 ns and 4,158 at 10.0 ns (run R38), which includes the FIFO crossing and so bounds
``T_DRAIN`` from above.

Enable and disable
------------------

The configuration (window length, presum count, the 16 coefficients and, from release 1.1, ``DC_EXCLUDE``) is
written in ``pclk`` registers and used from ``clk_core`` copies. The copies are loaded only when ``clk_core`` starts a
run.

``ENABLE`` crosses to ``clk_core`` through a synchroniser. The run enable rises at most 16 ``clk_core`` cycles after
the ``pclk`` edge that ends the ``CONTROL`` write, or after ``rst_core_n`` rises while ``ENABLE`` is set. When the synchronised enable is high and the core is idle (no
window, no partial group or frame, nothing in the frame queue, the drain or the Doppler pipeline), ``dph_core_control``
opens the clock gates of the copies and loads the whole configuration from the ``pclk`` registers at two edges. It
raises the core's run enable, which lets triggers in, at the fourth edge after the last load edge, and only if the
synchronised enable has stayed high until then. The load is repeated at every enable and after every release of
``rst_core_n``.

A configuration write is refused while ``ENABLE`` is set (see :doc:`interface`), so the ``pclk`` registers are static
during the load unless ``presetn`` returns them to their reset values. A ``presetn`` during the load can leave the
copies with any mix of the written and the reset values. It also clears ``ENABLE``, and the cleared ``ENABLE`` reaches
the synchronised enable by the third edge after the last load edge, even after a metastable first sample, because the
crossing is bounded at 9.5 ns. The run enable then stays low, so no trigger uses such copies, and the next enable loads
them again.

When the synchronised enable falls, the run enable falls at once and no further trigger is accepted. It falls at most
4 ``clk_core`` cycles after the ``pclk`` edge that ends the ``CONTROL`` write, or after ``presetn`` falls. A trigger
sampled at a later edge is ignored and not counted. A window already open finishes and its bins are written back.
Then the partial presum group and the partial frame are discarded, their counters are cleared with the presum gate
open, and the next run starts with shot 0 of column 0. Complete frames in the
queue still drain and are delivered. Once the core is idle it lowers its core-active flag, which reaches ``pclk`` through
a synchroniser. A ``presetn`` alone clears ``ENABLE`` and so acts as a disable. Outside a load it never changes the
``clk_core`` copies.

Events
------

Events are counted in ``clk_core`` and transferred to ``pclk`` by a four-phase request and acknowledge handshake, so no
event is lost however close together they come. Each transfer carries the number of each kind of event since the last
transfer (8 bits each, saturating). The logic that holds them keeps its clock on until the acknowledge has returned.
The ``pclk`` side adds each count to its counter and sets the sticky flag of any kind with a non-zero count. A reset of
either domain returns its half of the handshake to idle, and no transfer is recorded for a request that the reset
removed. A request that is already high when the ``pclk`` side leaves reset may have been recorded before the reset,
so it is acknowledged and not recorded. Its events are lost with the counters that ``presetn`` cleared.

.. list-table::
   :header-rows: 1

   * - Event
     - Source
   * - overrun
     - each overrunning column write
   * - invalid sample
     - each cycle inside a window with ``smp_valid`` low
   * - ignored trigger
     - each trigger refused because a window was open
   * - dropped frame
     - each waiting frame replaced by a newer one
   * - abandoned frame
     - each frame whose delivery a reset cut short, counted by the side that was not reset (after ``rst_fab_n``, only
       if its last result had not yet entered the result FIFO)
   * - frame done
     - each frame whose last result entered the result FIFO

Interrupt
---------

``dph_regs`` forms the interrupt from the sticky flags ``flags_q`` (``FLAGS``) and the enables ``irq_mask_q``
(``IRQ_MASK``). From release 2.1 a register ``irq_q`` on the free-running ``pclk`` takes ``|(flags_q & irq_mask_q)``
at every edge, and ``irq`` is ``irq_q`` ANDed with the domain's synchronised reset. ``irq`` therefore rises and falls
one ``pclk`` cycle after its condition (see Latencies), and it is low while ``presetn`` is asserted. ``irq_q`` has
no reset of its own. It takes zeros at every edge during reset, because the flags and the mask are cleared, so
``irq`` is also low in the first cycle after the release.

The flags and the mask sit behind different clock gates (see Clocks and gating). Release 2.0 drove ``irq`` from them
without a register, so ``irq`` could dip when a ``FLAGS`` write cleared one flag at the edge at which another was set,
or pulse when an ``IRQ_MASK`` write cleared an enable at the edge at which its flag was set. Release 2.1 adds the
register by a change of metal alone on the routed layout of release 2.0, from spare cells. A register fed from the
next state of the flags and the mask would have kept the old timing, but those registers are gated, and it would need
about a dozen multiplexers that the spare cells do not hold.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and released through a two-stage reset
synchroniser in its own domain. In ``shift`` mode ``test_mode`` bypasses the synchronisers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``rst_core_n``
     - 80 ns
     - Clears the sequencer, presum control, frame queue, drain, Doppler pipeline valids, configuration copies, run
       enable and the ``clk_core`` half of the event handshake. Pending events and queued frames are lost. The FIFO
       is reset on both sides as described below.
   * - ``rst_fab_n``
     - 80 ns
     - Clears the stream output and the FIFO read side. The core abandons the frame being delivered.
   * - ``presetn``
     - 160 ns
     - Returns every register to its reset value, which clears ``ENABLE`` and so disables the core as above. The
       ``clk_core`` copies keep their values until the next load. A ``presetn`` during a load can change them, and no
       run then starts on them. ``irq`` is held low from the assertion on.

The minimum lengths cover at least three cycles of the slowest clock that must see each reset, plus one cycle of
margin, and the internal handshakes below. The three resets may overlap in any way.

Result FIFO and the resets
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each side of the result FIFO sees the other domain's reset state through a two-stage synchroniser, for assertion and
release alike. A side holds its pointers at zero while its own reset or the other side's is asserted.

When the ``clk_fab`` side sees ``rst_core_n``, a beat that is already valid at the stream output stays valid until the
sink accepts it, as AXI4-Stream requires, and no further beat is presented. The ``clk_fab`` side then clears its
pointers and stays in reset until it sees ``rst_core_n`` released. The ``clk_core`` side holds its write pointer at zero
and shows no room to the drain until it has seen the ``clk_fab`` side leave reset, so both sides restart from empty
together.

When the ``clk_fab`` side first sees ``rst_core_n``, it counts one abandoned frame if the last beat that it moved to
the output since the previous ``rst_core_n`` had ``axis_tlast`` low, or if the FIFO held beats in the cycle before. At
most one is counted for each ``rst_core_n``.

When the ``clk_core`` side sees ``rst_fab_n``, the drain abandons the frame being delivered: it starts no further bin of
that frame, and every result still in the Doppler pipeline is discarded as it arrives. The drain starts the next frame in
the queue from bin 0 once the pipeline is empty and both sides of the FIFO are out of reset. One abandoned-frame event is
counted if the drain had started a frame and not yet written its last result into the FIFO. Beats already in the FIFO
are lost with the ``clk_fab`` side's reset and are not counted again. A held ``rst_fab_n`` alone does not make the
core active. With nothing in the frame queue, the drain or the Doppler pipeline the core is idle, so an enable starts a
run and a disable opens the configuration. Frames completed under the reset wait in the queue by the queue rule, and
the core stays active until they have drained after the release.

After any reset the first beat on the stream is bin 0 of a frame. A sink that was not reset discards a partly
delivered frame when it sees bin 0 arrive without a ``axis_tlast`` before it.

Clocks and gating
-----------------

``clk_core`` enters on the west edge. Beside the pin the root splits into a free-running branch for the west end and
the trunk gate ``u_gate_trunk``, which feeds the rest of the strip through a trunk of inverter stages along the centre
line. Each regional gate is a ``dph_clock_gate`` with its enable register. In the ``pclk`` register file, the read data
and the captured event counts are clocked through a ``dph_clock_gate_direct``, whose latch takes an enable settled
within the same cycle. The layout clones each regional gate among its
registers, and every clone shares the region's enable register. The clock plan gives the tree and the measured
latencies per region.

.. list-table::
   :header-rows: 1

   * - Gate
     - Fed by
     - Registers behind it
   * - ``u_gate_trunk``
     - ``clk_core`` root
     - everything east of the presum
   * - ``u_gate_presum``
     - free-running branch, padded, through the gate's root stage in the strip
     - presum, sequencer counters, presum macro
   * - ``u_gate_bank_0`` to ``u_gate_bank_7``
     - trunk
     - one bank and its macro each
   * - ``u_gate_window``
     - trunk
     - window, coefficient copies and the ``DC_EXCLUDE`` copy
   * - ``u_gate_fft_a``, ``u_gate_fft_b``
     - trunk
     - FFT stages 1 and 2, stages 3 and 4
   * - ``u_gate_peak``
     - trunk
     - power and peak picker
   * - ``u_gate_fifo``
     - trunk
     - result FIFO storage
   * - ``u_gate_fab``
     - ``clk_fab``
     - FIFO read side, gated while the FIFO is empty

A region's request reaches its enable register one edge before the gated edges that it needs (a direct gate's enable
settles in the cycle before the edge it passes), and every request ends one
edge after the region's last capture or write, so that valid and select registers are cleared before the gate closes.
The trunk gate is enabled while a column write is pending or under way, a frame is queued or draining, the Doppler
pipeline holds a bin, the result FIFO is not empty as ``clk_core`` sees it, a configuration load or an event transfer is
pending, or a FIFO reset is being handled. The presum gate has a root stage (``dph_clock_gate_rooted``) ahead of its clones, which shares their
enable and stops the presum branch while no shot comes. With no shots, only the free-running west end, the
``clk_fab`` synchronisers and the ``pclk`` register file's unconditional registers toggle.

Only 68 ``clk_core`` registers run free: the input registers and one delay stage of the sample (52), the trigger
logic and busy register, the enable registers of the trunk and presum gates, the reset synchroniser and the
synchronisers and load sequence that must see an enable or a clear while idle.

The targets for ``clk_core`` are an insertion of at most 4.0 ns to every sink, a skew of 0.7 ns and a spread of 0.25 ns
over the arrivals at the clones of every regional gate. The presum gate's root stage, like the trunk gate, stands
ahead of them and counts in the insertion only. A new ``clk_core`` gate or stage fits only where it replaces delay of
its own size. The tree is built from a budget per stage at ss with the 5%
late derate, given below.

Clock stage budget
~~~~~~~~~~~~~~~~~~

``scripts/clock_budget.py`` walks the latest trunk-fed path of ``flow/clock_stages.json`` through the ss 1.60 V 100 C
Liberty tables, at the transition that each stage receives from the one before, with the platform's met3 and met4
wire model and the 5% late derate. A stage's delay includes the wire it drives. The model puts all of a stage's wire
capacitance at its driver, so it reads the long stages slow. The measured column comes from the clock report on the
final routed layout with extracted parasitics: the trunk rows from the trunk itself (the last up to the latest branch
input), and the branch, leaf and clone rows from the traced path of the latest sink behind the trunk gate, whose
delay cells are given apart.

.. include:: ../runs/clock_stages.inc

Three earlier trunks of ``clkbuf_16`` stages that each drove 2 to 2.6 mm reached the gates at about 3.1 ns. A
``clkbuf_16`` costs about 0.17 ns intrinsic and 1.0 ns for each pF, against 0.05 ns and 0.65 ns for a ``clkinv_16``,
and the study in the script gives 0.39 ns for each mm of ``clkinv_16`` stages at 1 mm against 0.64 ns for
``clkbuf_16``. Shorter stages cost more than the wire they shorten, and longer ones pass on edges slower than 0.3 ns.
A gate that drove a local tree cost 1.1 to 1.4 ns below its clock pin, and a clone of eight registers costs about
0.46 ns.

Floorplan
---------

The die is a 4:1 strip with its long axis east-west. Release 2.0 keeps the core and die of release 1.1.1, whose size
followed from the synthesised cell area with scan registers and the macro area at 45% starting utilisation. At the
RTL freeze of release 1.0 the cells take 284,178 um2 (6,088 scan
registers) and the nine macros 2,467,020 um2, so the core is 6,113,773 um2. At an aspect of 4:1 on whole rows and
sites that gives a core of 4,940.4 x 1,237.6 um (455 rows of 10,740 sites) and a die of 4,960.6 x 1,248.5 um (aspect
3.97, 6.19 mm2 against the outline goal of 6.35 mm2), with 10 um between the core and the die on every side.

Across the strip the two bank rows take 2 x 416.5 um. Each bank stands 48.3 um (seven 6.9 um routing cells) inside the
core's long edge, which leaves its write port an outer channel with rows, taps and room for antenna diodes, and the
centre channel takes the remaining 308 um.

.. list-table::
   :header-rows: 1

   * - x from west (um)
     - Contents
   * - 0 to 650
     - root split and trunk gate, input, sequencer, presum, presum macro (south edge)
   * - 650 to 3,600
     - banks 0 to 3 along the north edge (MX) and 4 to 7 along the south edge (R0), 60 um apart, bank logic, drain,
       trunk, write bus and read chain in the centre channel
   * - 3,620 to 4,120
     - window, FFT, power and peak, the result FIFO's ``clk_core`` side and storage, full height
   * - 4,120 to 4,515
     - no registers, the FIFO's read path and the register file's configuration wires cross it
   * - 4,515 to east edge
     - the result FIFO's ``clk_fab`` side, stream output and register file

The read port of every bank (``dout1``, ``addr1``, ``clk1``) faces the centre channel and the write port faces the outer
channel, where each bank's write registers sit. The power grid is met1 rails, met4 stripes running north-south and met5 stripes running east-west, with met5
straps over the macros. Signals and clocks use met1 to met4.

The two long crossings of the strip, the column write bus from the presum to the banks and the read chain from the
banks to the window input, are single register hops with a budget of 6 ns each.

Scan
----

Every register except the SRAM contents is on a scan chain. There are four ``clk_core`` chains (``scan_core_in[3:0]``
to ``scan_core_out[3:0]``), one ``pclk`` chain (``scan_pclk_in`` to ``scan_pclk_out``) and one ``clk_fab`` chain
(``scan_fab_in`` to ``scan_fab_out``), each of one clock only, so no lockup latch is needed. The RTL ties the scan
outputs low, and the flow stitches the chains by location after the first global placement. No chain ends on the first
stage of a synchroniser.
