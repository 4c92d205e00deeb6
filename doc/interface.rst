.. ---------------------------------------------------------------------------
.. interface.rst : ports, protocols and registers of the engine
.. ---------------------------------------------------------------------------

==================================
Radville-SCE interface description
==================================

1. Overview
===========

Radville-SCE is delivered as the block ``sce_top``. It has two clock domains
that are asynchronous to each other. The pixel domain takes the four stripe
inputs on the north edge, above their partitions, and sends the star stream
from the south edge at the spine. The APB domain holds the APB3 slave, the
register file and the interrupt, also on the south edge at the spine.
Configuration and status cross between the domains only by handshakes inside
``sce_apb_sync`` (sections 5.4 and 5.5). Every functional output is driven
straight from a flop. The function behind the ports is given in the
Radville-SCE specification, which this description cites by section.

The clocks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - ``func``
     - ``shift``
     - Clocks
   * - ``pix_clk``
     - 8.70 ns
     - 40 ns
     - The four partitions, the pixel domain of the top and the star stream.
   * - ``apb_clk``
     - 20 ns
     - 40 ns
     - The APB3 slave, the register file and ``irq_out``. Asynchronous to
       ``pix_clk``.

2. Top-level ports
==================

The ports of ``sce_top`` are listed below. The budget is the external delay
that the constraints reserve outside the block in ``func`` mode. For an input
it is the latest arrival after the clock edge at the pin, and for an output the
time the receiver needs before the next edge. The minimum external delay is
0 ns on every port. In ``shift`` mode every port has 10 ns of the 40 ns period.
K is the stripe number, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 11 15 9 32

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Budget
     - Description
   * - ``pix_clk``
     - in
     - 1
     -
     - north, spine
     -
     - Pixel clock.
   * - ``pix_rst_n``
     - in
     - 1
     - ``pix_clk``
     - south, spine
     - 3.5 ns
     - Pixel-domain reset, active low, asynchronous assertion (section 10).
   * - ``stripeK_pixel_in``
     - in
     - 12
     - ``pix_clk``
     - north, above partition K
     - 3.5 ns
     - Pixel value in DN.
   * - ``stripeK_valid_in``
     - in
     - 1
     - ``pix_clk``
     - north, above partition K
     - 3.5 ns
     - Pixel valid.
   * - ``stripeK_line_in``
     - in
     - 1
     - ``pix_clk``
     - north, above partition K
     - 3.5 ns
     - Asserted with the first pixel of every line.
   * - ``stripeK_frame_in``
     - in
     - 1
     - ``pix_clk``
     - north, above partition K
     - 3.5 ns
     - Asserted with the first pixel of a frame, together with
       ``stripeK_line_in``.
   * - ``star_data_out``
     - out
     - 64
     - ``pix_clk``
     - south, spine
     - 3.9 ns
     - Star record (section 4.1).
   * - ``star_valid_out``
     - out
     - 1
     - ``pix_clk``
     - south, spine
     - 3.9 ns
     - Beat offered.
   * - ``star_last_out``
     - out
     - 1
     - ``pix_clk``
     - south, spine
     - 3.9 ns
     - Last beat of a list.
   * - ``star_ready_in``
     - in
     - 1
     - ``pix_clk``
     - south, spine
     - 3.9 ns
     - Receiver ready.
   * - ``apb_clk``
     - in
     - 1
     -
     - south, spine
     -
     - APB clock.
   * - ``apb_rst_n``
     - in
     - 1
     - ``apb_clk``
     - south, spine
     - 9.0 ns
     - APB-domain reset, active low, asynchronous assertion (section 10).
   * - ``apb_psel_in``
     - in
     - 1
     - ``apb_clk``
     - south, spine
     - 9.0 ns
     - APB3 PSEL.
   * - ``apb_penable_in``
     - in
     - 1
     - ``apb_clk``
     - south, spine
     - 9.0 ns
     - APB3 PENABLE. Not decoded (section 5.1).
   * - ``apb_pwrite_in``
     - in
     - 1
     - ``apb_clk``
     - south, spine
     - 9.0 ns
     - APB3 PWRITE.
   * - ``apb_paddr_in``
     - in
     - 12
     - ``apb_clk``
     - south, spine
     - 9.0 ns
     - APB3 PADDR, byte address. Bits [1:0] are ignored.
   * - ``apb_pwdata_in``
     - in
     - 32
     - ``apb_clk``
     - south, spine
     - 9.0 ns
     - APB3 PWDATA.
   * - ``apb_prdata_out``
     - out
     - 32
     - ``apb_clk``
     - south, spine
     - 9.0 ns
     - APB3 PRDATA.
   * - ``apb_pready_out``
     - out
     - 1
     - ``apb_clk``
     - south, spine
     - 9.0 ns
     - APB3 PREADY.
   * - ``apb_pslverr_out``
     - out
     - 1
     - ``apb_clk``
     - south, spine
     - 9.0 ns
     - APB3 PSLVERR.
   * - ``irq_out``
     - out
     - 1
     - ``apb_clk``
     - south, spine
     - 9.0 ns
     - Interrupt, active-high level (section 6).
   * - ``scan_en``
     - in
     - 1
     - ``pix_clk``
     - south, spine
     - 2.175 ns
     - Scan enable (section 7).
   * - ``test_mode``
     - in
     - 1
     - ``pix_clk``
     - south, spine
     - 2.175 ns
     - Test mode (section 7).
   * - ``scan_in``
     - in
     - 21
     - chain clock
     - south, spine
     - 25 %
     - Scan chain inputs (section 7).
   * - ``scan_out``
     - out
     - 21
     - chain clock
     - south, spine
     - 25 %
     - Scan chain outputs. Tied low in the RTL until the chains are stitched.

The scan ports have a quarter of the period of their chain's clock, that is
2.175 ns for chains 0 to 19 on ``pix_clk`` and 5.0 ns for chain 20 on
``apb_clk``.

3. Pixel input
==============

Each stripe has its own pixel port, and the four stripes are processed
independently. A pixel is taken at every rising edge of ``pix_clk`` at which
``stripeK_valid_in`` is high. The port has no back-pressure, so the source never
waits. ``stripeK_line_in`` and ``stripeK_frame_in`` are looked at only with
valid high. Valid may drop for any number of cycles inside a line and between
lines. The port registers every input in a flop of the partition before any
logic, so the top adds no stage.

A line is exactly 1024 valid pixels, and a frame is 128 x ``FRAME_ROWS`` lines.
The source must keep the line blanking and the start skew between stripes of the
Radville-SCE specification, section 2.1 (at least 64 cycles of blanking, at most
32 cycles of skew). A frame marker is accepted only under the conditions of
section 2.2 of the specification. Pixels that are not part of an accepted frame
are dropped and reported as STRAY, and the other faults of the stream are
reported as in section 8 of the specification.

4. Star stream
==============

4.1 Beat
--------

Each beat carries one star record. The fields of ``star_data_out`` are listed
below. Their values are defined in the Radville-SCE specification, section 7.1.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Bits
     - Field
     - Format
   * - [63:44]
     - flux
     - Unsigned, saturated at 2^20 - 1.
   * - [43:22]
     - yc
     - Unsigned 12.10 fixed point, line within the frame.
   * - [21:0]
     - xc
     - Unsigned 12.10 fixed point, global column.

4.2 Handshake
-------------

A beat is transferred at a rising edge of ``pix_clk`` at which
``star_valid_out`` and ``star_ready_in`` are both high. Once
``star_valid_out`` is high, it stays high, and ``star_data_out`` and
``star_last_out`` stay unchanged, until the beat is taken. The stream can move
a beat in every cycle. The receiver may change ``star_ready_in`` at any time
and need not wait for valid. Inside the block ``star_ready_in`` drives only the
load enables of the output register and of one skid register behind it. When
``star_valid_out`` is low, ``star_data_out`` and ``star_last_out`` have no
meaning.

4.3 Lists
---------

Every frame that at least one stripe accepts produces one list, in frame
order, unless the list is discarded (section 11). A frame that some stripes
accept and others refuse is reported as ``ALIGN``, and its list holds the
regions of the stripes that took it and is marked invalid (section 9.5). The
beats of a list are in descending flux, and ``star_last_out`` is asserted on
its last beat. The order among stars of equal flux is free, and so is the
choice among equal fluxes at the cut of 256 (specification, section 7.2).
A frame without regions sends no beat, and its ``LIST_STATUS.STAR_COUNT``
reads 0. Lists marked invalid are sent like valid ones.

The brightest star of a list can be sent before the rest of the list is
sorted. The first beat meets the bound of the specification, section 7.3
(2,000 cycles after the last pixel of the frame, with the previous list
finished and ready high). The remaining beats follow once every record of the
frame has been inserted and the bank has been sorted. A list does not start
before the last beat of the previous list has been taken. The star memory holds
two lists, so a list can be lost when the stream is held back (section 11).

5. APB3 slave and registers
===========================

5.1 Transfers
-------------

The slave decodes a transfer in its setup phase, that is in a cycle in which
``apb_psel_in`` is high and ``apb_pready_out`` is low, and answers in the next
cycle. ``apb_pready_out`` is therefore high in the first cycle of the access
phase, and transfers have no wait states. ``apb_penable_in`` is not decoded. A
write takes effect at the end of its setup phase. ``apb_prdata_out`` is 0
outside the access phase of a read. Writes to configuration registers are also
accepted without wait states while a configuration transfer is in flight
(section 5.4).

The address is decoded on ``apb_paddr_in[11:2]`` over the whole 4 KiB space,
and bits [1:0] are ignored. The outcome of each kind of access is given below.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Access
     - PSLVERR
     - Effect
   * - Read of a register of section 5.2
     - 0
     - Register value.
   * - Read of any other address
     - 1
     - Reads 0.
   * - Write to an RW or W1C register
     - 0
     - Written.
   * - Write to ``FRAME_ROWS`` with bits [5:0] outside 2 to 32
     - 1
     - Ignored.
   * - Write to an RO register
     - 1
     - Ignored.
   * - Write to any other address
     - 1
     - Ignored.

5.2 Register map
----------------

All registers are 32 bits wide in the ``apb_clk`` domain, and unused bits read
0. The registers are listed below. The reset values are those after
``apb_rst_n``. The registers copied from the pixel domain return to them also
after ``pix_rst_n``, once the first status snapshot after the release has
landed (section 10.2).

.. list-table::
   :header-rows: 1
   :widths: 10 18 9 15 48

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x5CE0_0100
     - Identification.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - Enable and bin width.
   * - 0x008
     - ``FRAME_ROWS``
     - RW
     - 0x0000_0020
     - Tile rows per frame.
   * - 0x00C
     - ``OFFSET``
     - RW
     - 0x0000_0010
     - Threshold offset.
   * - 0x010
     - ``BG_INIT``
     - RW
     - 0x0000_0000
     - Background of tiles without a median.
   * - 0x014
     - ``STATUS``
     - RO
     - 0x0000_0002
     - Reset, transfer, frame and stream state.
   * - 0x018
     - ``IRQ_STATUS``
     - W1C
     - 0x0000_0000
     - Interrupt events.
   * - 0x01C
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0000
     - Interrupt enables.
   * - 0x020
     - ``ERRORS``
     - W1C
     - 0x0000_0000
     - Sticky error flags.
   * - 0x024
     - ``LIST_STATUS``
     - RO
     - 0x0000_0000
     - Last completed list.
   * - 0x028
     - ``DROP_COUNT``
     - RO
     - 0x0000_0000
     - Regions left out of the last completed list.
   * - 0x02C
     - ``FRAME_COUNT``
     - RO
     - 0x0000_0000
     - Frames accepted.
   * - 0x030
     - ``LOST_COUNT``
     - RO
     - 0x0000_0000
     - Lists discarded.
   * - 0x034
     - ``PIXEL_COUNT``
     - RO
     - 0x0000_0000
     - Pixels of accepted frames.

``STATUS.PIX_RESET`` reads 1 while the pixel domain is in reset.
``STATUS.CONFIG_BUSY`` reads 1 in the same reads, and after either reset until
the configuration has been sent to the pixel domain again (section 5.4).

5.3 Register fields
-------------------

The fields are listed below. A W1C bit is cleared by writing 1 and is not
changed by writing 0. The counters in the pixel domain restart at 0 after
``pix_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 9 18 57

   * - Register
     - Bits
     - Field
     - Description
   * - ``CTRL``
     - [0]
     - ``ENABLE``
     - Frame markers are accepted while set (section 5.4).
   * - ``CTRL``
     - [6:4]
     - ``BIN_SHIFT``
     - Histogram bin width 2^BIN_SHIFT DN (specification, section 4.1).
   * - ``FRAME_ROWS``
     - [5:0]
     - ``FRAME_ROWS``
     - Tile rows per frame, 2 to 32. Other values are refused with PSLVERR.
   * - ``OFFSET``
     - [11:0]
     - ``OFFSET``
     - Threshold offset in DN (specification, section 3).
   * - ``BG_INIT``
     - [11:0]
     - ``BG_INIT``
     - Background in DN of tiles without a median (specification,
       section 4.3).
   * - ``STATUS``
     - [0]
     - ``PIX_RESET``
     - The pixel domain is in reset. Set as soon as ``pix_rst_n`` is
       asserted, cleared at most 90 ns after its release.
   * - ``STATUS``
     - [1]
     - ``CONFIG_BUSY``
     - A configuration value written, or restored by a reset, has not yet
       reached the pixel domain.
   * - ``STATUS``
     - [2]
     - ``FRAME_OPEN``
     - A frame is open on at least one stripe.
   * - ``STATUS``
     - [3]
     - ``DRAINING``
     - A list is on the star stream, from the time its first beat leaves the
       star memory until its last beat is taken.
   * - ``IRQ_STATUS``
     - [0]
     - ``LIST_DONE``
     - Set when a frame's list is complete (section 6).
   * - ``IRQ_STATUS``
     - [1]
     - ``FRAME_ERROR``
     - Set whenever an event sets a bit of ``ERRORS``.
   * - ``IRQ_STATUS``
     - [2]
     - ``LIST_LOST``
     - Set when a list is discarded.
   * - ``IRQ_ENABLE``
     - [2:0]
     - enables
     - One enable per ``IRQ_STATUS`` bit.
   * - ``ERRORS``
     - [0]
     - ``LENGTH``
     - A stripe reported a wrong line length.
   * - ``ERRORS``
     - [1]
     - ``EARLY``
     - A stripe reported an early frame marker.
   * - ``ERRORS``
     - [2]
     - ``STRAY``
     - A stripe dropped pixels outside a frame.
   * - ``ERRORS``
     - [3]
     - ``OVERFLOW``
     - A stripe ran out of labels, an update, seam or line-end queue, or its key or holder table, or missed a neighbour's edge bits (specification, section 8).
   * - ``ERRORS``
     - [4]
     - ``ALIGN``
     - Not every stripe accepted the frame's marker within 32 cycles of the
       first, or a configuration transfer reached the stripes while they took
       their markers (section 5.4).
   * - ``ERRORS``
     - [5]
     - ``SEAM``
     - An incomplete union was flushed at a frame end, or a seam record
       needed a key entry or a union slot of the merge table that was not
       free (specification, section 6.4).
   * - ``LIST_STATUS``
     - [8:0]
     - ``STAR_COUNT``
     - Stars in the list, 0 to 256.
   * - ``LIST_STATUS``
     - [16]
     - ``VALID``
     - The list is valid (specification, section 8).
   * - ``LIST_STATUS``
     - [31:24]
     - ``FRAME_NUMBER``
     - Low 8 bits of the frame's number, counted from 0 at the first frame
       accepted after ``pix_rst_n``.
   * - ``DROP_COUNT``
     - [15:0]
     - ``DROP_COUNT``
     - Regions of the frame that are not in its list (specification,
       section 7.2). Saturates at 0xFFFF.
   * - ``FRAME_COUNT``
     - [15:0]
     - ``FRAME_COUNT``
     - Frames accepted, each counted once however many stripes took it
       (section 9.5). Wraps.
   * - ``LOST_COUNT``
     - [15:0]
     - ``LOST_COUNT``
     - Lists discarded. Saturates at 0xFFFF.
   * - ``PIXEL_COUNT``
     - [31:0]
     - ``PIXEL_COUNT``
     - 1024 for every line that a stripe completes in an accepted frame, over
       all stripes. A line cut short by an abort is not counted. Wraps.

The error flags are the partition and top-level errors of the specification,
section 8.

5.4 Configuration transfer
--------------------------

``CTRL``, ``FRAME_ROWS``, ``OFFSET`` and ``BG_INIT`` are held in the APB domain
and copied to the pixel domain by a request and acknowledge handshake. One
handshake carries all four registers as they stand when it starts. A write
starts a handshake in the second cycle after its setup phase. A write made
while a handshake is in flight is accepted at once and marks the registers for
another handshake, which starts when the first is acknowledged. A write is
therefore never lost, and the pixel domain always ends with the latest values.
``CONFIG_BUSY`` reads 1 in any read that follows the write, until the
handshake that carries the latest values is acknowledged. No handshake starts
while the pixel domain is in reset. The values held in the APB domain are sent
again after every pixel reset, and the reset values after every APB reset.

In the pixel domain, ``sce_control`` passes the values to the four partitions
at once, and each partition samples ``FRAME_ROWS``, ``OFFSET`` and
``BIN_SHIFT`` with its frame marker. A frame therefore runs with the values it
sampled, and a new value applies from the first frame marker after it has
arrived (section 5.6 gives the bound). ``ENABLE`` is looked at only when a
frame marker arrives. ``BG_INIT`` is used whenever the top answers a
background request for a tile without a median, so a new value applies to the
answers given after its arrival.

A configuration that arrives while the stripes are taking their frame markers
is held until all four have started, or until the 32-cycle alignment window has
closed. Any configuration transfer that reaches the stripes while they take
their frame markers sets ``ALIGN`` for that frame, and its list is invalid,
whether or not the transfer changes a value (a write of ``BG_INIT`` alone or a
rewrite of an unchanged value included).
A change of ``ENABLE`` that arrives this way can let some stripes take the
frame while the others refuse it, and that frame is matched as in
section 9.5.

5.5 Status transfer
-------------------

The status registers (``STATUS`` bits [3:2], ``LIST_STATUS``, ``DROP_COUNT``,
``FRAME_COUNT``, ``LOST_COUNT``, ``PIXEL_COUNT``) are copied from the pixel
domain as one snapshot, which is refreshed continuously by a second handshake.
All of them come from the same pixel cycle, so they always agree with each
other. The events of the pixel domain (list done, list lost and the six error
flags) are collected between snapshots and carried with the next one. When the
snapshot lands, the events set their ``ERRORS`` and ``IRQ_STATUS`` bits, so
``LIST_STATUS`` shows the completed list, or a later one, no later than
``LIST_DONE`` is set. ``STATUS.PIX_RESET`` and ``STATUS.CONFIG_BUSY`` are taken
in the APB domain and are always current. Both follow one flag of the pixel
reset, so they are set from the same read when ``pix_rst_n`` is asserted. A
pixel reset drops the snapshot in flight with its events (section 10.2), and
the snapshot held before the reset is never delivered again after it.

5.6 Crossing latencies
----------------------

The bounds of the crossings are given below. A is the ``apb_clk`` period
(20 ns) and P the ``pix_clk`` period (8.70 ns). Each two-flop synchroniser is
counted with one extra cycle of its clock for the alignment of the edges, and a
write ends at the ``apb_clk`` edge that closes its access phase.

.. list-table::
   :header-rows: 1
   :widths: 56 18 12 14

   * - Crossing
     - Cycles
     - Bound
     - Condition
   * - End of a configuration write until frame markers at the stripe ports
       use the new values
     - A + 7 P
     - 81 ns
     - no handshake in flight
   * - Same
     - 3 A + 11 P
     - 156 ns
     - handshake in flight
   * - Added hold while the stripes take their frame markers
     - 34 P
     - 296 ns
     -
   * - Interval between status snapshots
     - 4 A + 4 P
     - 115 ns
     -
   * - Age of the pixel-domain values in a status read
     - 8 A + 4 P
     - 195 ns
     -
   * - Status pulse of a partition (``sta_error_out``) to its ``ERRORS`` and
       ``IRQ_STATUS`` bits
     - 9 A + 6 P
     - 233 ns
     -
   * - Same, to ``irq_out``
     - 10 A + 6 P
     - 253 ns
     - bit enabled

6. Interrupt
============

``irq_out`` is a level. It is the OR of the ``IRQ_STATUS`` bits whose
``IRQ_ENABLE`` bit is set, registered once, so it follows a change of either
register by one ``apb_clk`` cycle. A W1C write that clears the last enabled bit
lowers ``irq_out`` at the edge that ends the write's access phase. The sources
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Event
     - Set when
   * - 0
     - ``LIST_DONE``
     - Every record of a frame has been inserted into its list and
       ``LIST_STATUS`` and ``DROP_COUNT`` have been updated. The list may not
       yet have been sent. A discarded list does not set it.
   * - 1
     - ``FRAME_ERROR``
     - Any of the six error events occurs, ``STRAY`` included.
   * - 2
     - ``LIST_LOST``
     - A list is discarded and ``LOST_COUNT`` is incremented.

7. Test ports and modes
=======================

The block is timed in two modes, listed below. Other settings of ``scan_en``
and ``test_mode`` serve the tester's capture cycles and are not timed.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 14 34

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``pix_clk``
     - ``apb_clk``
     - Use
   * - ``func``
     - 0
     - 0
     - 8.70 ns
     - 20 ns
     - Normal operation.
   * - ``shift``
     - 1
     - 1
     - 40 ns
     - 40 ns
     - Scan shift.

While ``test_mode`` is 1 every clock gate is open, and both reset pins drive
the flops directly instead of through their synchronisers, so a reset pin must
then be released with recovery and removal time to its clock. While
``scan_en`` is 1 every SRAM enable is held off, so shifting never writes a
memory. The chains are assigned to the scan ports as listed below. No chain
crosses a clock domain.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Bits of ``scan_in`` and ``scan_out``
     - Clock
     - Chain
   * - 4k + j (0 to 15)
     - ``pix_clk``
     - Chain j (0 to 3) of partition ``u_stripe<k>``.
   * - 16 to 19
     - ``pix_clk``
     - Pixel domain of the top.
   * - 20
     - ``apb_clk``
     - APB domain of the top.

8. Partition ports
==================

``sce_stripe`` is placed four times, as ``u_stripe0`` to ``u_stripe3``. All its
ports are on ``pix_clk``. Every input is registered in a port flop before any
logic, and every output comes straight from a flop, so each hop between a
partition and the top is one cycle, port flop to port flop. The partition
keeps 2.44 ns of the period for its own pin wiring, and the top has 6.00 ns of
external delay on each hop for its wires and repeaters. ``pix_rst_n`` has
5.00 ns outside the partition and the scan ports 2.175 ns. The pixel ports lie
on the north edge. The other ports leave the south edge from the end that faces
the spine, and the clock pin is at the middle of the south edge.

The ports are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 65

   * - Port
     - Dir
     - Width
     - Description
   * - ``pix_clk``
     - in
     - 1
     - Pixel clock.
   * - ``pix_rst_n``
     - in
     - 1
     - Reset, already synchronised by the top.
   * - ``pix_data_in``
     - in
     - 12
     - Pixel, as ``stripeK_pixel_in``.
   * - ``pix_valid_in``
     - in
     - 1
     - As ``stripeK_valid_in``.
   * - ``pix_line_in``
     - in
     - 1
     - As ``stripeK_line_in``.
   * - ``pix_frame_in``
     - in
     - 1
     - As ``stripeK_frame_in``.
   * - ``cfg_enable_in``
     - in
     - 1
     - Frame markers are ignored while 0.
   * - ``cfg_offset_in``
     - in
     - 12
     - ``OFFSET``, sampled with the frame marker.
   * - ``cfg_rows_in``
     - in
     - 5
     - ``FRAME_ROWS`` - 1 (1 to 31), sampled with the frame marker.
   * - ``cfg_bin_shift_in``
     - in
     - 3
     - ``BIN_SHIFT``, sampled with the frame marker.
   * - ``bg_req_out``
     - out
     - 1
     - One-cycle pulse, request for the eight backgrounds of a tile row.
   * - ``bg_req_row_out``
     - out
     - 5
     - Tile row requested, valid with ``bg_req_out``.
   * - ``bg_valid_in``
     - in
     - 1
     - One background value.
   * - ``bg_tile_in``
     - in
     - 3
     - Tile column within the stripe, 0 to 7.
   * - ``bg_value_in``
     - in
     - 12
     - Background in DN.
   * - ``med_valid_out``
     - out
     - 1
     - One median.
   * - ``med_row_out``
     - out
     - 5
     - Tile row of the median.
   * - ``med_tile_out``
     - out
     - 3
     - Tile column within the stripe.
   * - ``med_value_out``
     - out
     - 12
     - Median in DN.
   * - ``edge_valid_out``
     - out
     - 1
     - Pulse once per processed line, after its last pixel.
   * - ``edge_left_fg_out``
     - out
     - 1
     - Foreground of local column 0 on that line. High with
       ``edge_right_fg_out`` and without ``edge_valid_out`` to mark the frame
       end, low in every other cycle without a line (section 9.3).
   * - ``edge_right_fg_out``
     - out
     - 1
     - Foreground of local column 1023 on that line, and the frame-end mark.
   * - ``edge_nbr_valid_in``
     - in
     - 1
     - Pulse, the neighbour bits of the next line in order.
   * - ``edge_left_nbr_in``
     - in
     - 1
     - Column 1023 of the left neighbour on that line, 0 for stripe 0. Inverted
       without ``edge_nbr_valid_in`` when a neighbour has gone (section 9.3).
   * - ``edge_right_nbr_in``
     - in
     - 1
     - Column 0 of the right neighbour on that line, 0 for stripe 3.
   * - ``rec_valid_out``
     - out
     - 1
     - One beat of a record.
   * - ``rec_last_out``
     - out
     - 1
     - Second and last beat of the record.
   * - ``rec_data_out``
     - out
     - 96
     - Record beat (section 9.4).
   * - ``rec_credit_in``
     - in
     - 1
     - Pulse, one closure credit returned.
   * - ``rec_seam_credit_in``
     - in
     - 1
     - Pulse, the seam credit returned.
   * - ``sta_frame_start_out``
     - out
     - 1
     - Pulse when a frame marker is accepted.
   * - ``sta_frame_end_out``
     - out
     - 1
     - Pulse when the frame ends, after its last pixel or at an abort.
   * - ``sta_error_out``
     - out
     - 4
     - Pulses: [0] LENGTH, [1] EARLY, [2] STRAY, [3] OVERFLOW.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As at the top.
   * - ``scan_in``
     - in
     - 4
     - Chain inputs.
   * - ``scan_out``
     - out
     - 4
     - Chain outputs, tied low in the RTL until the chains are stitched.

9. Partition protocols
======================

9.1 Configuration
-----------------

The ``cfg_*`` inputs are levels, common to the four partitions. Once the first
start pulse of a frame has landed, the top changes them only after the window
in which the stripes take their frame markers (section 5.4).

9.2 Backgrounds and medians
---------------------------

A partition keeps at most one background request outstanding. It pulses
``bg_req_out`` with the row in ``bg_req_row_out`` and takes the answer as eight
``bg_valid_in`` beats, one for each value of ``bg_tile_in``, in any order and
with any spacing. The top answers in tile order on eight consecutive cycles.
It answers a request only after every median it has received from that stripe
has been written to the background table. After a reset or an abort, and after
``cfg_enable_in`` has been low with no frame open, the partition requests rows
0 and 1 again before it accepts a frame marker. The order of the requests is
given in the Radville-SCE specification, section 4.4.

Each completed tile row gives eight medians, at most one per cycle on
``med_valid_out``. The top takes every median without back-pressure.

9.3 Edge bits
-------------

After the last pixel of every processed line, the partition pulses
``edge_valid_out`` with the foreground of its columns 0 and 1023, 8 cycles
after the rising edge at which its port flops take that pixel. When its
frame ends, after the last line or at an abort, it raises ``edge_left_fg_out``
and ``edge_right_fg_out`` together for one cycle with ``edge_valid_out`` low.
This frame-end mark follows the bits of the frame's last processed line. Both
bits are low in every other cycle without a line.

The top keeps a one-entry holding register for each source. For stripe k it
pulses ``edge_nbr_valid_in`` once both neighbour bits of the next line are
present, with stripe k - 1's column 1023 on ``edge_left_nbr_in`` and stripe
k + 1's column 0 on ``edge_right_nbr_in``. The outer bits of stripes 0 and 3
are 0 and always present. Between pulses both inputs hold their values. A
source that has marked its frame end, or has started no frame since the
reset, and has no bit left in its register has gone, until its next
``sta_frame_start_out``. The top then discards the bits
from the other side of stripe k and inverts ``edge_left_nbr_in`` with
``edge_nbr_valid_in`` low. While the source stays gone, the inversion is
repeated after each line end of stripe k, so a partition whose neighbour
never took its frame is told too. A held bit stays over its own source's next
``sta_frame_start_out``.

A partition waits for the neighbour bits of each line until they arrive. It
goes on without them and reports OVERFLOW when its next line has also
finished, when a neighbour has gone, or while its last lines still wait 128
cycles after its seam keys unit has taken the next frame start, about 8
cycles after ``sta_frame_start_out`` (specification, section 6.5). An
OVERFLOW of the last lines of a frame after its end pulses ``sta_error_out``
only before the next ``sta_frame_start_out``, and it always reaches that
frame's FRAME_END record (specification, section 8).

9.4 Records and credits
-----------------------

A record is two beats on consecutive cycles, beat 0 with ``rec_last_out`` low
and beat 1 with it high. The next record can start in the cycle after beat 1,
and records never interleave. A record of type CLOSURE or FRAME_END takes a
closure credit, and the other types take the seam credit (specification,
section 11). A record is sent only while its credit is held. After reset the
partition holds 4 closure credits, the depth of its lane's closure FIFO, and 1
seam credit. The top returns a credit with a one-cycle pulse when the record
leaves its closure FIFO or landing slot, whether it was divided, merged or
dropped. The order of the records of a frame is given in the specification,
sections 6 and 7.3.

The fields of the two beats are defined in the specification, section 11. The
table below repeats their positions with the record types that use each one. A key slot is
``{valid[13], last[12], line[11:0]}``, where line is the first line of the
contact run. LEFT keys belong to the seam on the partition's left and RIGHT
keys to the one on its right. The top reads sums only from CLOSURE, SEAM and
FRAME_MAX records, and key slots only from SEAM, LINK and KEY_END records
where their valid bit is set. It ignores the LEFT keys of stripe 0 and the
RIGHT keys of stripe 3.

.. list-table::
   :header-rows: 1
   :widths: 7 11 36 46

   * - Beat
     - Bits
     - Field
     - Used by
   * - 0
     - [95:93]
     - type
     - All. Codes in the specification, section 11.
   * - 0
     - [92]
     - frame parity, counted over the frames that this partition accepted, 0
       for the first after reset
     - All.
   * - 0
     - [91]
     - error
     - FRAME_END, set when the partition saw an error of the frame, including
       line-end overflow after the frame end. An OVERFLOW raised during the
       frame's flush belongs to the next frame and does not set it. 0 in the
       other types.
   * - 0
     - [90:57]
     - ``sum_i[33:0]``
     - CLOSURE, SEAM, FRAME_MAX (0 when the lane has no frame maximum).
   * - 0
     - [56:14]
     - ``sum_ix[42:0]``, stripe-local column
     - CLOSURE, SEAM, FRAME_MAX.
   * - 0
     - [13:0]
     - key slot LEFT0
     - SEAM, LINK and KEY_END on the left seam.
   * - 1
     - [95:51]
     - ``sum_iy[44:0]``
     - CLOSURE, SEAM, FRAME_MAX.
   * - 1
     - [50:37]
     - key slot LEFT1
     - LINK on the left seam.
   * - 1
     - [36:23]
     - key slot RIGHT0
     - SEAM, LINK and KEY_END on the right seam.
   * - 1
     - [22:9]
     - key slot RIGHT1
     - LINK on the right seam.
   * - 1
     - [8:0]
     - zero
     -

9.5 Status
----------

``sta_frame_start_out``, ``sta_frame_end_out`` and ``sta_error_out`` are
one-cycle pulses. ``sta_frame_start_out``, ``sta_frame_end_out`` and
``sta_error_out[2:0]`` pulse one cycle after the rising edge at which the
partition's port flops take the pixel that causes them: the accepted frame
marker, the frame's last pixel or the pixel that aborts, and the faulty or
stray pixel. ``sta_error_out[2]`` pulses once for every stray pixel. The top's
stripe pins feed those port flops directly, so the same delays hold from the
top's pins. The top lands them in flops, counts the frame, and sets the
sticky ``ERRORS`` bits through the status transfer (section 5.5). An error
pulse counts against the frame that the stripe started last, and only while
that frame is open at the top. An error of a frame that has ended pulses only
before the next ``sta_frame_start_out``. An OVERFLOW pulse during a frame-end
flush therefore counts against the next frame, and the FRAME_END record of the
flushed frame does not carry it (section 11).

The top groups the start pulses into frames. A start pulse joins the newest
frame when it lands within 1,024 cycles of that frame's first start pulse and
its stripe has not started that frame yet. Otherwise it opens the next frame.
The stripes whose pulses joined a frame are its stripes, and the set is final
once the 1,024 cycles have passed or the next frame has opened. A frame that
not all four stripes started within 32 cycles of its first pulse is reported
as ``ALIGN``.

Each partition counts its record parity over the frames that it accepted
itself, so a stripe that refused a frame runs one parity apart from the
others from then on. At each start pulse the top notes which of its own frames
the stripe's new frame belongs to, and every record lands under that frame
(specification, section 8).
A frame's list is complete once its set of stripes is final and each of them
has sent the frame's FRAME_END record. A frame taken by some stripes only
therefore has its own list, built from their records and marked invalid, and
every later frame has the list of the stripes that took it.

10. Resets
==========

10.1 Assertion and release
--------------------------

``pix_rst_n`` and ``apb_rst_n`` are active low. Each is asserted
asynchronously, and every control flop of its domain clears at once without a
clock edge. The release may be asynchronous to the clocks. A two-flop
synchroniser in ``sce_resets`` releases the domain at the second rising edge
of its own clock after the pin rises, that is at most 3 cycles of that clock
later when the alignment of the edges is counted. Each pin must be held low
for at least 100 ns. Because the clearing needs no clock edge, this length
only has to cover the reset tree and the flops' minimum reset pulse. It does so
with a wide margin and spans two periods of either clock in every mode
(2 x 40 ns in ``shift``). The two resets can be asserted in any order and at
any time, alone or together, also in any cycle of an APB transfer or a
handshake between the domains. A reset of one domain never changes a value
that the other domain is taking from it. The pixel domain receives only
configurations that were written or are reset values, and the status
registers are loaded only with whole snapshots.

While a domain is in reset, none of its ports takes or offers a transfer. After
the release, the ports behave as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - During the reset
     - After the release
   * - Stripe inputs
     - Ignored. The pixels are neither processed nor counted as STRAY.
     - Frame markers are refused as STRAY until both histogram banks are
       cleared and rows 0 and 1 are loaded (specification, section 2.2).
   * - Star stream
     - ``star_valid_out``, ``star_last_out`` and ``star_data_out`` are low.
       A list being sent is cut without a last beat.
     - The first list is that of the first frame accepted after the release.
   * - APB slave
     - ``apb_pready_out``, ``apb_pslverr_out`` and ``apb_prdata_out`` are
       low, and no transfer is answered.
     - A transfer whose setup phase is seen after the release is answered
       without wait states. A transfer that is already in its access phase
       when the domain leaves reset gets PREADY one cycle later, as after a
       setup phase.
   * - ``irq_out``
     - Low.
     - Follows ``IRQ_STATUS`` and ``IRQ_ENABLE``.

10.2 Pixel reset alone
----------------------

A pixel reset clears the whole pixel domain: the partitions, the record path,
the star list and its banks, the background table (cleared in 256 cycles after
the release), the frame sequencing and the status counters. The frame in
progress is lost without a list, and no ``LIST_DONE`` or ``LIST_LOST`` event
is raised for it. The APB domain keeps running. Every register stays readable
and writable, and ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``ERRORS`` keep their
values.

During the reset ``STATUS.PIX_RESET`` and ``STATUS.CONFIG_BUSY`` read 1, and
the other status registers keep the last snapshot taken before the reset.
Events (``LIST_DONE``, ``LIST_LOST`` and the error flags) raised within
8 A + 4 P (195 ns, section 5.6) before the assertion of ``pix_rst_n`` may be
lost, because the snapshot that carries them is dropped. Configuration writes
are held in the APB domain. After the release the held configuration is sent
to the pixel domain, and within 250 ns of the release of the pin the status
registers show the cleared counters.

10.3 APB reset alone
--------------------

An APB reset returns every register to its reset value and lowers
``irq_out``. Events that occur during an APB reset, or that are in a status
snapshot on its way when it is asserted, may be lost or may set their bits
after the release. The status registers read 0 until the first snapshot after
the release, at most 200 ns after the release of the pin.

The pixel domain keeps running. The frame in progress, its list and the star
stream go on, and the pixel-domain counters keep their values. The pixel
domain keeps the last configuration that it received until the reset
configuration (``ENABLE`` 0) arrives, within 250 ns of the release, or 550 ns
if the stripes are taking their frame markers then. Frame markers that arrive
after that are refused as STRAY until ``ENABLE`` is written again.

11. Concurrent requests
=======================

The outcome, or the statement that the order is free, is given below for every
case in which two requests meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two seam records with one key arrive in one cycle on different lanes
     - Each lands in its own lane's landing slot. The merge engine takes one
       record at a time, the lanes in rotating order from the one after the
       last served. The order is free, because the union's sums and its
       completion do not depend on it. A record that waits holds its lane's
       seam credit, so that lane sends no further seam-credit record until it
       has been merged.
   * - Records of several lanes wait for the divider
     - Frame maxima, seam records sent around a full merge table and completed
       unions go ahead of closure records, each group in rotating order. The
       order is free, because the list is ordered by flux.
   * - Regions of equal flux
     - Their order in the list is free, and so is the choice at the cut of
       256. As built, a star replaces the held brightest star only when it is
       strictly brighter, and a newcomer equal to the root of a full heap is
       dropped.
   * - APB write to ``FRAME_ROWS``, ``OFFSET`` or ``CTRL.BIN_SHIFT`` during a
       frame
     - The register reads back the new value at once. The running frame keeps
       the values it sampled with its frame marker, and the next frame marker
       after the arrival (section 5.6) uses the new one.
   * - APB write to ``CTRL.ENABLE`` during a frame
     - Setting it lets the following frame markers be accepted. Clearing it
       lets the running frame finish with its list, and later markers are
       STRAY. Rows 0 and 1 are loaded again before a marker is accepted once
       it is set again.
   * - APB write to ``BG_INIT`` during a frame
     - Applies to the background answers given after its arrival, for tiles
       without a median, including later tile rows of the running frame.
   * - Configuration arrives while the stripes take their frame markers
     - Held until all four stripes have started or the alignment window has
       closed. The frame is reported as ``ALIGN`` with an invalid list
       (section 5.4).
   * - A frame marker is accepted by some stripes and refused by others
       (``ENABLE`` changed between the markers, a stripe still reloading after
       an abort, or one that refuses the marker that aborted its frame)
     - The frame counts once in ``FRAME_COUNT`` and is reported as ``ALIGN``.
       Its list holds the regions of the stripes that took it and is invalid.
       Every later frame is matched to the stripes that took it, so the next
       frame that all four take has its exact list (section 9.5).
   * - APB write while a configuration transfer is in flight
     - Accepted without wait states or PSLVERR. The transfer in flight carries
       the values from its start, and a further transfer carries the latest
       values. Two writes in a row may reach the pixel domain in one transfer
       or in two, so a frame can start with the first change and without the
       second. Settings that must change together are written while a frame
       runs, well before its last line.
   * - A list completes while the previous list drains
     - It waits complete in its bank, and its first beat follows the last
       beat of the previous list. ``LIST_DONE`` and ``LIST_STATUS`` report it
       at completion.
   * - A frame starts before the previous frame's records have all arrived
     - Normal operation. Its list takes a bank when the previous list
       completes. Up to three frames wait in this way.
   * - A frame marker arrives while the top holds four frames, one being
       filled and three waiting
     - The partitions see ``ENABLE`` clear until the oldest list completes,
       so the marker is refused, its pixels are STRAY and no frame starts
       (specification, section 7.2).
   * - A partition raises OVERFLOW while it flushes the previous frame
     - The OVERFLOW belongs to the new frame, because the previous frame's
       pixels, runs and lines have all been taken when its flush starts.
       ``sta_error_out`` pulses, ``ERRORS.OVERFLOW`` is set and the new
       frame's list is invalid. The previous frame's FRAME_END record carries
       no error for it, so that list can still complete as valid, with
       ``ERRORS.OVERFLOW`` already set (specification, sections 5.6 and 8).
   * - A frame's list needs a bank while both banks are held, one draining and
       one complete and waiting
     - The list is discarded, ``LIST_LOST`` is set and ``LOST_COUNT`` is
       incremented. Its records are consumed and dropped. The frame still
       counts in ``FRAME_COUNT`` and ``PIXEL_COUNT``, and ``LIST_STATUS`` is
       not changed. A draining bank is free again once its last beat has moved
       to the output registers.
   * - Medians from four stripes in one cycle
     - Each stripe has a slot for each of its eight tiles at the top, so none
       is lost. The background table takes one word write per cycle, four
       tiles of one stripe, the stripes in rotating order. The order is free,
       because each stripe writes its own words.
   * - Background read and median write on the table memory in one cycle
     - The clearing after reset goes first, then the background reads, then
       the median writes.
   * - Background request while medians of that stripe are pending
     - The request waits until every median received from that stripe is
       written, then gets the eight values. Requests of several stripes are
       answered one at a time, in rotating order, one answer every 12 cycles.
   * - Edge bit arrives while its holding register is full
     - The bit is dropped. This happens only after a neighbour has lost step
       through an abort, and that frame's list is invalid.
   * - Event in the cycle of a W1C write that clears its bit
     - The bit stays set, so no event is lost.
   * - Read of pixel-domain status during a pixel reset
     - Answered without wait states. ``PIX_RESET`` and ``CONFIG_BUSY`` read 1,
       and the other status registers hold the last snapshot taken before the
       reset (section 10.2).
   * - APB access during an APB reset
     - Not answered, and a write has no effect. A transfer still open when the
       domain leaves reset is answered as in section 10.1.
