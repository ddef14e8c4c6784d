Wimborne-DPH interface
======================

This document specifies what you can see at the ports and registers of ``dph_top``, fully enough to verify the block
from them. The function behind it is in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - sample clock, 100 MHz (or 75 MHz)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - ``clk_core`` domain reset, active low
   * - ``smp_i``, ``smp_q``
     - in
     - 12 each
     - ``clk_core``
     - complex sample, two's complement
   * - ``smp_valid``
     - in
     - 1
     - ``clk_core``
     - sample valid
   * - ``smp_trigger``
     - in
     - 1
     - ``clk_core``
     - shot trigger, a rising edge starts a window
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 25 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - ``pclk`` domain reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, zero outside a read access
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - low only while the ``pclk`` domain is in reset
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - refused access, valid in the access phase
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - level interrupt, ``FLAGS & IRQ_MASK`` not zero, one cycle late from release 2.1 (see Interrupt)
   * - ``clk_fab``
     - in
     - 1
     -
     - stream clock, 50 MHz
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - ``clk_fab`` domain reset, active low
   * - ``axis_tdata``
     - out
     - 64
     - ``clk_fab``
     - result beat
   * - ``axis_tvalid``, ``axis_tlast``, ``axis_tuser``
     - out
     - 1 each
     - ``clk_fab``
     - stream control, from registers
   * - ``axis_tready``
     - in
     - 1
     - ``clk_fab``
     - sink ready
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan shift enable, test mode (tie low in functional use)
   * - ``scan_core_in``, ``scan_core_out``
     - in, out
     - 4 each
     - ``clk_core``
     - scan chains
   * - ``scan_pclk_in``, ``scan_pclk_out``
     - in, out
     - 1 each
     - ``pclk``
     - scan chain
   * - ``scan_fab_in``, ``scan_fab_out``
     - in, out
     - 1 each
     - ``clk_fab``
     - scan chain

Every input is sampled on the rising edge of its clock, and every output changes only after a rising edge of its clock.

Sample interface
----------------

A sample is taken at every rising edge of ``clk_core``. A trigger is ``smp_trigger`` high at an edge and low at the edge
before. The sample taken at the trigger's edge is range bin 0 of that shot, and bin ``b`` is taken ``b`` edges later. The
rules for accepting a trigger, counting invalid samples and forming frames are in :doc:`specification`. The first
trigger after reset is judged against a previous sample of ``smp_trigger`` of zero.

Result stream
-------------

Each beat is one range bin, in the format of the result beat table in :doc:`specification`. Beats of a frame leave in
bin order, 0 to ``L - 1``, and frames leave in the order they completed. ``axis_tvalid``, once high, stays high with
``axis_tdata``, ``axis_tlast`` and ``axis_tuser`` unchanged until ``axis_tready`` is high at an edge, also when
``rst_core_n`` is asserted. ``axis_tvalid`` is low while ``rst_fab_n`` is asserted.

With ``axis_tready`` high, the stream keeps up with the core: the result FIFO is read faster than the drain can fill it.
The block never drops a result for want of FIFO room. When the sink holds ``axis_tready`` low, the drain stops, the
frame queue fills, and later frames are damaged and dropped by the overrun rule.

APB
---

The APB port is APB3. An access is a setup cycle (``apb_psel`` high, ``apb_penable`` low) followed by one or more
access cycles (``apb_penable`` high), the last of which has ``apb_pready`` high. ``apb_pready`` is high whenever the
``pclk`` domain is out of reset, so accesses take no wait states in normal use. While ``presetn`` is asserted, and until
the third rising edge of ``pclk`` after it rises, ``apb_pready`` is low, and an access that has started waits and is
served once the domain is out of reset. A write takes effect at the end of the last access cycle, and a read returns
the value that the register holds during that cycle. ``apb_pslverr`` is high in the
access cycle of a refused access. A refused write changes nothing.

An access is refused when:

* the address holds no register (a read of it returns zero),
* it writes a read-only register,
* it writes ``WINDOW_LENGTH``, ``PRESUM_COUNT``, ``WINDOW_COEFF_n`` or, from release 1.1, ``PEAK_CONTROL`` while the
  configuration is locked (``STATUS.CONFIG_OPEN`` low),
* it writes ``WINDOW_LENGTH`` with a value outside 16 to 256, or ``PRESUM_COUNT`` with a value other than 8 or 16.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CONTROL``
     - RW
     - 0x0
     - [0] ``ENABLE``
   * - 0x004
     - ``WINDOW_LENGTH``
     - RW
     - 0x100
     - [8:0] bins in the range window, 16 to 256
   * - 0x008
     - ``PRESUM_COUNT``
     - RW
     - 0x10
     - [4:0] shots summed per column, 8 or 16
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x2
     - [0] ``CORE_ACTIVE``, [1] ``CONFIG_OPEN``
   * - 0x010
     - ``FLAGS``
     - W1C
     - 0x0
     - [0] ``OVERRUN``, [1] ``SAMPLE_INVALID``, [2] ``TRIGGER_IGNORED``, [3] ``FRAME_DROPPED``,
       [4] ``FRAME_ABANDONED``, [5] ``FRAME_DONE``
   * - 0x014
     - ``IRQ_MASK``
     - RW
     - 0x0
     - [5:0] one enable for each bit of ``FLAGS``
   * - 0x018
     - ``OVERRUN_COUNT``
     - RW, write clears
     - 0x0
     - [15:0]
   * - 0x01C
     - ``INVALID_COUNT``
     - RW, write clears
     - 0x0
     - [15:0]
   * - 0x020
     - ``IGNORED_COUNT``
     - RW, write clears
     - 0x0
     - [15:0]
   * - 0x024
     - ``DROPPED_COUNT``
     - RW, write clears
     - 0x0
     - [15:0]
   * - 0x028
     - ``ABANDONED_COUNT``
     - RW, write clears
     - 0x0
     - [15:0]
   * - 0x02C
     - ``FRAME_COUNT``
     - RW, write clears
     - 0x0
     - [15:0]
   * - 0x030
     - ``PEAK_CONTROL``
     - RW
     - 0x0
     - [0] ``DC_EXCLUDE``, leaves the zero-Doppler bin out of the peak search (from release 1.1)
   * - 0x040 + 4n
     - ``WINDOW_COEFF_n`` (n = 0 to 15)
     - RW
     - 0xFFFF
     - [15:0] coefficient of column n, unsigned

Unused bits read as zero and ignore writes, except in ``WINDOW_LENGTH`` and ``PRESUM_COUNT``, where the whole written
word is judged, so that 0x00010100 is refused rather than taken as 256. The counters saturate at 0xFFFF. ``CORE_ACTIVE`` is the core-active flag of
:doc:`specification` after its synchroniser. It is high while the core's run enable is high, and after a disable until
the core is idle. ``CONFIG_OPEN`` is high while ``ENABLE`` is low and ``CORE_ACTIVE`` has been
seen low since the last write of ``CONTROL``, whatever its value. It is high after ``presetn``. An access that starts
before the fourth ``pclk`` edge after ``presetn`` rises reads ``CORE_ACTIVE`` as 0.

``PEAK_CONTROL`` is part of the configuration from release 1.1. It is reset by ``presetn`` and takes effect at the
next configuration load, as ``WINDOW_LENGTH`` and ``PRESUM_COUNT`` do. In release 1.0 the address 0x030 holds no
register, so an access to it is refused.

Interrupt
---------

``irq`` is high while any bit of ``FLAGS`` is set together with its enable in ``IRQ_MASK``. From release 2.1 it is
driven by a register on ``pclk``, so it follows ``FLAGS & IRQ_MASK`` one ``pclk`` cycle (40 ns) later. It rises at the
``pclk`` edge after the one at which a flag and its enable are both set, and it falls at the edge after the one that
ends the write clearing the last such flag or its enable. It changes only at rising edges of ``pclk`` and when
``presetn`` is asserted, so it does not glitch when a write and an event meet (see Where requests meet). Release 2.0,
whose ``FLAGS`` and ``IRQ_MASK`` change under different clock gates, formed ``irq`` from them without a register, so
``irq`` changed just after the edge that changed them and could dip or pulse for a moment in those cases.

Because ``irq`` falls one cycle after the clearing write has ended, an interrupt routine on a level-sensitive
controller that returns within that cycle is entered again with nothing to serve. To avoid this, the routine must read
any register of the block after its last clearing write and before it returns. An APB read takes two ``pclk`` cycles,
so it ends after ``irq`` has fallen.

``irq`` is low while ``presetn`` is asserted, from the assertion on and without waiting for a ``pclk`` edge. It stays
low in the first cycle after the domain leaves reset and until a flag and its enable are set again, since ``FLAGS``
and ``IRQ_MASK`` reset to zero.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An event arrives in the ``pclk`` cycle in which a write clears its flag
     - The flag is set at the end of that cycle. The event wins.
   * - A write clears one enabled flag in the ``pclk`` cycle in which another enabled flag's event arrives
     - ``irq`` stays high. From release 2.1 it does not dip.
   * - An ``IRQ_MASK`` write clears the enable of a clear flag in the ``pclk`` cycle in which that flag's event arrives
     - The flag is set, and ``irq`` stays low. From release 2.1 it does not pulse.
   * - Events arrive in the ``pclk`` cycle in which a write clears their counter
     - The counter ends the cycle holding the count of those events.
   * - ``CONTROL`` sets ``ENABLE`` while the core is still active after a disable
     - The configuration load waits until the core is idle, and the run then starts with the values of the registers.
   * - A configuration write in the same access as ``CONFIG_OPEN`` falling
     - Cannot happen. ``CONFIG_OPEN`` changes only at the end of a ``CONTROL`` write or when ``CORE_ACTIVE`` is seen low.
   * - Two triggers closer than ``L`` cycles
     - The second is ignored and counted, and its window is not opened.
   * - A column write and the drain's read of the same slot in one cycle
     - An overrun. The read returns undefined data, and the frame is marked damaged.
   * - A frame completes while two frames are queued
     - The waiting frame is dropped and counted, and the new one waits in its place.
   * - The result FIFO is full
     - The drain starts no bin, and resumes when there is room. Nothing is lost.
   * - The result FIFO is empty
     - ``axis_tvalid`` is low.
   * - ``rst_core_n`` while a beat is held with ``axis_tready`` low
     - The beat stays valid until it is accepted. Beats may still be presented at the first two ``clk_fab`` edges
       after ``rst_core_n`` falls. After that, no further beat is presented until both domains are out of reset.
   * - ``rst_fab_n`` while a frame is being delivered
     - The rest of that frame is discarded and one abandoned frame is counted if the frame's last result had not yet
       entered the result FIFO. The next beat is bin 0 of the next queued frame.
   * - ``presetn`` while ``irq`` is high
     - ``irq`` falls at once, without a ``pclk`` edge, and stays low after the release (see Interrupt).
   * - ``presetn`` while a window is open
     - ``ENABLE`` clears. The window finishes, the partial group and frame are discarded, complete frames are delivered.
   * - An access in the first cycle after a reset pin rises
     - An APB access waits with ``apb_pready`` low until the third ``pclk`` edge after ``presetn`` rises, and is then
       served. A trigger in the first ``clk_core`` cycles after ``rst_core_n`` rises is ignored, because the run enable
       rises only after the configuration load, at most 16 cycles after the pin. ``axis_tready`` may be high at any
       time, and the first beat after a reset is bin 0 of a frame.

Minimum reset lengths and the effect of each reset are in :doc:`specification`. Any order of the resets is allowed.
