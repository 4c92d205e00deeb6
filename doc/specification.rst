.. ---------------------------------------------------------------------------
.. specification.rst : function, formats and rules of the engine
.. ---------------------------------------------------------------------------

==================================
Radville-SCE specification
==================================

1. Overview
===========

Radville-SCE is the star centroid and sky-background engine of a star-tracker
ASIC in IHP SG13G2. It takes a 4096 x 4096 frame as four column stripes of 1024
pixels, one 12-bit pixel per stripe per cycle at 115 MHz (``pix_clk``, 8.70 ns).
Each pixel is compared with the background of its 128 x 128 tile plus an offset.
Foreground pixels form 8-connected regions over the whole image, and each region
leaves as a star record with its flux and centroid. The 256 brightest records of
a frame are sent brightest first on a 64-bit valid/ready stream. Every tile's
median from a histogram becomes its background in later frames. Control is APB3
on its own clock (``apb_clk``).

The design has two levels, listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Level
     - Instances
     - Function
   * - ``sce_stripe``
     - ``u_stripe0`` to ``u_stripe3``
     - Threshold, histograms and medians, labelling and sums of one stripe.
       Stripe k holds image columns 1024k to 1024k + 1023. Regions touching a
       seam leave as seam records with keys.
   * - ``sce_top``
     - one
     - Background table, edge exchange between stripes, seam merge,
       centroid divider, star list and stream, APB registers.

The pixel path never stalls. Four pixels enter per cycle while all stripes are
valid. Ports and registers are specified in the interface description. The
reference model (section 12.3) is the executable form of sections 2 to 7 and
of the test scenes.

2. Frame format and input rules
===============================

2.1 Lines and frames
--------------------

A line of a stripe is exactly 1024 valid pixels. ``line_in`` is asserted with
the first pixel of every line and ``frame_in`` with the first pixel of a frame,
together with ``line_in`` and ``valid_in``. Valid may drop inside a line. A frame
has 128 x ``FRAME_ROWS`` lines, with ``FRAME_ROWS`` from 2 to 32. Line y
(counted from 0 in the frame) belongs to tile row y / 128. Local column c of
stripe k belongs to tile column c / 128 of the stripe, which is tile column
8k + c / 128 of the image, and its global column is 1024k + c. The frame ends
after the last pixel of line 128 x ``FRAME_ROWS`` - 1, and the partition flushes
at once without waiting for the next frame marker.

The input timing that the design must accept is given below.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Quantity
     - Value
     - Unit
   * - Line blanking, last pixel of a line to first pixel of the next, minimum
     - 64
     - cycles
   * - Line blanking, nominal (25 frames/s at 4096 lines)
     - 99
     - cycles
   * - Extra blanking between frames
     - 0
     - cycles
   * - Start skew of the same line between any two stripes, maximum
     - 32
     - cycles
   * - First frame marker after the release of ``pix_rst_n``, earliest
     - 1,000
     - cycles

2.2 Frame start
---------------

A frame marker is accepted when ``ENABLE`` is set, both histogram banks are
clear and the backgrounds of tile rows 0 and 1 are loaded. The banks are cleared
after every pixel reset (512 cycles), because the memory contents are undefined
after power-up and scan shift. A marker that arrives 1,000 cycles or more after
the release of ``pix_rst_n``, once the configuration with ``ENABLE`` set has
reached the pixel domain, is always accepted. So is a marker that arrives
1,000 cycles or more after an abort, or after ``ENABLE`` set again has reached
the stripes with no frame open (``cfg_enable_in`` rising). The pixels of a
frame whose marker is not accepted are STRAY (section 8). Each stripe accepts
or refuses its own marker, so a frame can be taken by some stripes only. The
top then matches every stripe's records to the frames that the stripe took
(section 8).

``FRAME_ROWS``, ``OFFSET`` and ``BIN_SHIFT`` are sampled with the frame marker
and hold for the whole frame. ``BG_INIT`` is read when a tile without a median
is loaded, so a change affects only such tiles.

3. Threshold
============

The background ``bg`` of a pixel is that of its tile for the current frame
(section 4.3). A pixel is foreground when ``pixel > bg + OFFSET``. The sum has 13
bits and never saturates. The weight of a foreground pixel is
``w = pixel - bg``, from 1 to 4095. Background pixels have no weight.

4. Histogram and background
===========================

4.1 Histogram
-------------

Every pixel of a tile is counted, foreground pixels too. With ``s`` the
``BIN_SHIFT`` of the frame and ``d = pixel - bg`` as a signed value, the bin is

.. code-block:: text

   b = clamp((d >>> s) + 32, 0, 63)

where ``>>>`` is the arithmetic shift (rounding towards minus infinity). Bins
are thus 2^s DN wide and centred on the tile's current background, so the
median can resolve 1 DN while it tracks a sky that is far from ``BG_INIT``. Bin
counters are 16 bits and cannot overflow, because a tile has 16,384 pixels.

4.2 Median
----------

After the last line of a tile row, the median bin ``m`` of each tile is the
smallest bin whose cumulative count from bin 0 reaches 8192. The median is

.. code-block:: text

   median = clamp(bg + ((m - 32) << s) + ((1 << s) >> 1), 0, 4095)

with the ``bg`` and ``s`` that the tile row was counted with. A tile whose sky
lies more than 32 bins from its background therefore moves by at most
32 x 2^s DN per frame, and reaches the sky over the following frames.

4.3 Background table
--------------------

The top keeps one background for each of the 32 x 32 tiles. Each completed tile
row of any frame writes its 8 medians per stripe into the table. The background
of tile (r, c) in a frame is the median from the most recent earlier frame that
completed tile row r, or ``BG_INIT`` if no frame has completed that row since the
pixel reset. A frame never uses its own medians. A pixel reset clears the table.

4.4 Background requests
-----------------------

The partition holds the backgrounds of two tile rows, the current one and the
next. After tile row r, the median scan latches that row's ``BIN_SHIFT``, reads
the row's 8 backgrounds from the bank that row r used, sends the 8 medians, and
only then requests the backgrounds of row r + 2 into that bank. The bank
therefore holds the row's backgrounds for the whole scan. Each bank has one
read port. The pixel stage reads the current bank and the median scan reads the
finished one, one tile at a time. Rows past the frame's
last row are the rows 0 and 1 of the next frame. The top answers a request only
after every median it has received from that stripe is written to the table.
With ``FRAME_ROWS`` 2 the request that follows row 0 therefore returns the
median that row 0 has just produced.

4.5 Median scan and request timing
-----------------------------------

The median scan of a tile row reads the finished bank's 256 words on the
memory's first port and clears them on its second (8 tiles x 64 bins, two bins
per word). The pixel stream has priority on both ports, so the scan runs only
in cycles without a pixel. At minimum blanking a line of 1088 cycles leaves 64
free cycles, so the 256 reads need four line periods and the scan takes about
4,370 cycles in the worst case. With no pixels arriving it takes about 265
cycles.

The scan sends its eight medians one per cycle and requests row r + 2 four
cycles after the eighth. The top keeps a slot for each tile of each stripe and
writes the table a word of four tiles at a time, so the 32 medians of four
stripes take 8 writes, the last within 12 cycles of its median. It then
answers the request with eight values on consecutive cycles, the first 8
cycles after the request when the table is idle. Requests
of several stripes are answered one at a time, one answer every 12 cycles, so
a request waits at most 36 cycles behind the other three. Row r + 2 thus has
its backgrounds about 4,470 cycles after the last pixel of row r. The bank is
next used when row r + 2 starts, at least 128 lines (139,264 cycles) later, and
this holds across a frame boundary without blanking, because row r + 2 is then
row 0 or 1 of the next frame.

After a pixel reset or an abort the clear of both banks takes 512 cycles, and
rows 0 and 1 are then loaded one after the other in about 50 cycles each. A
frame marker is accepted once row 0 is loaded, because row 1 follows long
before its first line. This fits the 1,000 cycles after the release of
``pix_rst_n`` given in section 2.1.

5. Regions and sums
===================

5.1 Regions
-----------

Regions are 8-connected sets of foreground pixels over the whole 4096-column
image. They join across the stripe seams (section 6). For each region the design
forms the sums below, with x the global column and y the line in the frame.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Sum
     - Definition
     - Partition class (bits)
     - Top union (bits)
   * - I
     - sum of w
     - 34
     - 36
   * - Ix
     - sum of w x
     - 43 (stripe-local x)
     - 47
   * - Iy
     - sum of w y
     - 45
     - 47

The widths hold a region that fills a stripe (partition) or the whole frame
(top) at weight 4095 over 4096 lines, with no margin beyond that. The top adds
1024k x I to the Ix of a record from stripe k, so the four partitions are
identical.

5.2 Labelling
-------------

Each partition labels runs of foreground pixels against the previous line's
labels, which it keeps in the label memory (1024 labels of 8 bits, two per
word). It has ``LIVE_LABELS`` labels (planned 128, accepted 64 to 192). A label
that loses a merge becomes a member of the winning root's class. Merges do not
move sums. The member's sums are folded into its root later, when the
accumulator memory is idle, so a long region that absorbs many small regions
does not hold one label for each (section 5.4).

A class closes when a line passes without any of its pixels. A class that had a
single run on the previous line and has not merged closes as soon as the
labelling has passed that run without finding a pixel below it, so its label
can be reused on the same line. Every other class closes at the line end. A
class holding seam keys closes only after the neighbour bits of that line have
been applied (section 6.1).

When labels, the run update queue, the seam record queue or the seam key table
run out, the partition reports OVERFLOW. The frame goes on, but its list is
marked invalid.

5.3 Accumulator memory budget
-----------------------------

The two accumulator SRAMs share one address and form a memory of 256 words of
128 bits. Words 0 to ``LIVE_LABELS`` - 1 hold the sums of each label, and the
other 256 - ``LIVE_LABELS`` words (128 as planned) hold a ring of closure
records waiting for the record port. The memory gives one access per cycle.
While consecutive runs of a line belong to the same class, their sums are
added in registers. The run sums are pushed into a queue of 4 entries when the
class changes and at the line end, and each push costs one read and one write.
The accesses are listed below in their order of priority.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Access
     - Cycles
     - When
   * - Write of a run update
     - 1
     - three cycles after its read
   * - Fold of a member into its root
     - 3
     - only when the memory and the queues are idle
   * - Read of a run update
     - 1
     - per push
   * - Gather read of a closing class
     - 1
     - per class, when the run update queue is empty or its last entry
       leaves in that cycle
   * - Ring write of a closure record
     - 1
     - per class without keys
   * - Ring read for the record port
     - 1
     - per closure record sent

The worst line has a run in every other pixel, each in a different class from
the one before. It pushes 512 run updates, one every two cycles, and each costs
two cycles of the memory, so the updates take 1024 of the 1088 cycles of a line
at minimum blanking. A read is issued at most every other cycle, which matches
the two accesses of an update, so the queue does not grow over a line. The low
half of y x I is formed from the queue entry in the cycle of its read and the
high half in the next cycle, when the entry leaves the queue, so one multiplier
of 22 x 6 bits serves every update. A full queue accepts a push in the cycle
its head leaves. Its 4 entries cover the entry in flight and the runs pushed
during a fold. The queue drains within a few cycles of a line end, so it never
holds runs of more than two lines, and each entry carries a one-bit tag to one
of two line-number registers instead of the line. A push into a full queue
loses the run's sums and raises OVERFLOW. With 128 labels the class can change
at no more than about 256 runs of a line, so this worst line is pessimistic.
The 64 free cycles of such a line serve about 20 closures at three accesses
each (gather, ring write, ring read). Further closures keep their labels
flagged as closing and are gathered in the following lines, which have the
whole memory when they hold fewer runs.

A line of 128 single-pixel regions followed by an empty line (DR-9) closes 128
classes at once. The closure unit takes about 7.6 cycles per class, so the
empty line of 1088 cycles gathers all of them and returns their labels before
the next line needs new ones. The ring of 128 records holds them until the
partition's closure credits let them out, at one record every 25 to 100 cycles
depending on the other lanes (section 6.4). When the ring is full the gathering
waits, and the closing classes keep their labels, so a sustained excess turns
into OVERFLOW through the labels.

5.4 Labels and folding
----------------------

The root table (128 entries of 7 bits) is held in flops, each entry under its
own clock gate, and a merge compares every entry with the losing label in one
cycle. A merge and an allocation never fall in the same cycle, and both write
the pixel's label, so one write value serves the whole table. The frame parity
of a label loads with its root entry. Nine flag vectors of 128 bits hold the
rest of a label's state: a two-bit use state (in use, withheld for two or one
more line ends, free), a two-bit closing state of a root (open, closed early,
closed at a line end, closing), and the fold, sums, touched, several and
single-run flags. A label in use is a root until it loses a merge. A run that
needs a label takes the lowest free label in the same cycle from a search of
the free labels (the lowest of each group of eight, then the lowest group). A
label that is gathered, folded or released can be allocated in the cycle after
it is freed, which lets a class closed early on a line give its label to a new
region later on the same line. A run that needs a label while none is free
raises OVERFLOW.

Every label that loses a merge is marked for folding, and a search of eight
labels per cycle finds one. A fold reads the member, reads the root and writes
their sum to the root through the run update pipeline. It starts only when the
memory and the queues are idle and no merge happens in that cycle, because a
merge could move the root. A closure waits until no fold is pending, so a class
is a single label when it closes and one read gathers it.

A folded member of the open frame keeps its root entry and stays out of the
free vector for two line ends. By then the following line has been labelled and
its labels rewritten with resolved roots. Otherwise a label still held in the
label memory could be given to a new region on the same line, and the old
region's pixels would resolve to it. At the frame end the withheld labels are
released within two cycles. A class's root returns to the free vector once its
record is placed in the ring, taken by the seam record queue, or held as the
lane's frame maximum.

5.5 Frame-end flush
-------------------

At the frame end the seam keys unit first applies the neighbour bits of the
last lines and ends the open contact runs (section 6.5). Then each live class
of the frame is marked as closing and gathered in label order, as during the
frame. Classes holding keys leave as SEAM records. Their sums stay in the
closure unit's class register until the record has left the port, and no other
class is gathered meanwhile. Each class without keys is compared with the
lane's frame maximum (section 7.3), and the fainter of the two goes to the
ring. While the ring is full, the fainter record is left in the class's own
word of the accumulator memory instead, and the class keeps its label. When the
class is the brighter one, this costs one write of the old maximum into that
word. After one pass over all labels every class of the frame has been
compared, and the frame maximum leaves as the FRAME_MAX record. The classes
left in their words are then gathered into the ring as it drains, and a
FRAME_END record is written to the ring behind the last closure record, so it
leaves the partition last.

The flush takes about 7.6 cycles per open class, and each class with keys
adds the wait for its SEAM record to leave the port, up to about 40 cycles
while the top's merge engine serves all four lanes. The region path's unit
testbench measures 909 cycles from the last pixel to the FRAME_MAX record with
120 classes open on the last line, and 30 cycles with none. With all 128 labels
open the flush reaches the FRAME_MAX record after about 1,000 cycles. The
FRAME_END record follows when the ring has drained, which depends on the
closure credits.

5.6 Frame order at the flush
----------------------------

The next frame does not wait for the flush. At minimum blanking its marker is
accepted 65 cycles after the last pixel, and its labels carry the new parity
from its first pixel, while the flush still gathers the classes of the ending
frame. The closure unit gathers every class marked as closing and gives each
record the parity of the frame it is flushing. That parity changes only after
the FRAME_END record has been written to the ring. The flush marks only the
classes of its own parity, so a class of the new frame can only be marked by
the seam keys unit, as an early closure or at the line-end step of a line that
passed without its pixels (section 5.2). The seam keys unit starts no line-end
step from the start of the flush to its end, and it releases early closures
only while no line waits for its step. Lines of the new frame that end during
the flush wait in the two-line queue of section 6.5. No class of the new frame
is therefore gathered with the old parity, however long the flush waits for
ring room.

Before the flush starts the order rests on timing. The earliest class of the
new frame that can close is an early closure on its line 1, and the flush has
started long before. The events are listed below in cycles after the last pixel
of the ending frame, at minimum blanking.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Cycles
   * - Flush start, after the neighbour bits and line-end step of the last line
     - 32 measured, about 220 beside a neighbour that never ends its frame
   * - First pixel of the next frame
     - 65
   * - Earliest early closure of a class of the next frame, on its line 1
     - about 1,160
   * - Margin before the flush start, beside a neighbour that never ends
     - about 940

After the flush the order is held by logic. The steps from the FRAME_END write
to the first gather of a class of the new frame are given below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - FRAME_END written to the end of the flush
     - 2
   * - Parity change, line-end steps allowed again
     - 1
   * - Line-end step of each waiting line without keys
     - 16
   * - Release, scan of the closure unit to the label, gather request
     - 2, and up to 127 for the scan
   * - Least total, one line waiting
     - about 21

The ``flush_wait`` case of the partition's testbench measures 157 cycles, with
two lines waiting and the ring full when FRAME_END is written. The early
closures are released 35 cycles after the write, and the scan takes the rest.

The flush must end before the new frame's third line has finished, about
3,270 cycles after the last pixel at minimum blanking, because a line that
finishes while two lines wait raises OVERFLOW (section 6.5). That OVERFLOW
marks the new frame's list invalid. With all 128 labels open the gathers alone
take about 970 cycles, and each record that finds the ring full waits for a
closure credit. At one credit every 100 cycles the flush therefore absorbs
about (3,270 - 32 - 970) / 100 = 22 such waits. A ring that is full at the
frame end makes every ring write wait, so the flush takes 129 credits. That is
12,900 cycles at 100 cycles each, and the new frame's list is invalid. Even at
the 25 cycles of an idle divider it is about 3,260 cycles, which leaves no
margin.

An OVERFLOW raised during the flush never loses data of the ending frame. The
flush starts only after the seam keys unit has taken the frame's last line-end
step and ended its contact runs, so every pixel, run, merge and line of that
frame has passed the units that can overflow. The closure unit therefore keeps
such an OVERFLOW off the ending frame's FRAME_END record, and it counts against
the new frame alone. Line-end overflow of the ending frame between its end and
the flush start still reaches that record (section 8). The sources of OVERFLOW
and what each can lose once the flush has started are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Source
     - Data lost during the flush
   * - Labels
     - A region of the new frame whose run finds no spare label, often
       because the flush has not yet returned the ending frame's labels.
   * - Run update queue
     - Run sums of the new frame.
   * - Seam record queue
     - A LINK record of two classes of the new frame.
   * - Line queue (two lines)
     - The line-end step of a line of the new frame.
   * - Neighbour bit queue, key and holder tables
     - Neighbour bits or keys of a line of the new frame.

The partition testbench cases below show both sides of the time limit, and an
OVERFLOW of the new frame during the flush. The cycles are counted from the
last pixel of frame 0.

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 42

   * - Case
     - Ring at flush start
     - FRAME_END written
     - Result
   * - ``flush_wait``
     - 27 of 128
     - 2,737 cycles
     - both lists valid, early closures of frame 1 held from 1,261 cycles
   * - ``ring_full``
     - 101 of 128
     - 10,161 cycles
     - OVERFLOW in frame 1 from its line 2 (3,273 cycles), frame 0 valid,
       frame 1 invalid
   * - ``flush_overflow``
     - 0 of 128
     - 995 cycles
     - frame 1 out of labels on its line 0 from 175 cycles, frame 0 valid,
       frame 1 invalid

6. Seam join
============

6.1 Contacts and keys
---------------------

Seam s lies between column 1023 of stripe s and column 0 of stripe s + 1. With
``L[y]`` and ``R[y]`` the foreground bits of those two columns on line y, a
contact exists on line y when

.. code-block:: text

   C[y] = (L[y] & R[y]) | (L[y] & R[y-1]) | (L[y-1] & R[y])

with ``L[-1] = R[-1] = 0``. A contact run is a maximal run of consecutive lines
with ``C[y] = 1``. Its key is the seam, the frame parity and the first line of the
run. All pixels of a contact run on both sides belong to one region. A class
holds the key when it owns a pixel of the run on its own side that takes part in
a contact (``L[y]``, or ``L[y-1]`` through ``L[y-1] & R[y]``, on the left; the
mirror on the right). A contact run ends at the first line with ``C[y] = 0`` or
at the frame end. Both partitions see this from the same bits, so they derive
the same key without exchanging labels.

Each partition reports its column 0 and column 1023 bits after every line, and
marks its frame end on the same outputs after the bits of its last line. The
top forwards the bits through a one-entry holding register per source and
pulses ``edge_nbr_valid_in`` when both bits of a line are present. Stripe 0
always has a left bit of 0 and stripe 3 a right bit of 0. A partition learns
its neighbour's bit of line y only after line y ends, so a class's closure at
the end of line y waits until the bits of line y are applied. A partition waits
for the bits of every line, its last lines included, as long as its neighbours
may still send them (section 6.5), and the flush then closes every class.

6.2 Keys of a class
-------------------

A class keeps one key per side. When a class that holds a key on a side gains
another key on that side, through a new contact run or a merge with a class
holding another key, it sends a LINK record with both keys. It keeps the newer
key and releases the older. The LINK record tells the top that both keys belong
to one region, so a union stays open past two keys and a region with any number
of contact runs on one seam is joined.

Per key and side, the partition counts the live classes that hold it. A key is
finished on a side only when its contact run has ended and no live class holds
it. The record that finishes it carries the key's ``last`` flag. This is the
closing SEAM record of the last class, or a LINK record that releases it. If no
class is left to carry the flag, the partition sends a KEY_END record.

6.3 Merge at the top
--------------------

The top unions records that share a key (seam, frame, line) and adds their
sums. A union goes to the divider once every key in it has been finished on both
sides. After the FRAME_END records of every stripe that took the frame, an
incomplete union is sent with the error flag and sets ``ERRORS.SEAM``, so the
merge table always empties.

If a neighbour aborts its frame, the top reports it to the waiting partition
once the neighbour's last bits have been forwarded. The partition processes
its remaining lines of the frame without the bits and raises OVERFLOW. That
frame's list is invalid in any case.

6.4 Record landing and merge
----------------------------

All bits of a partition's record port land in flops at the top, the record
parity replaced by the tag of the top's frame that the record belongs to
(section 8). Beat 0 chooses
the destination from its type at the port. CLOSURE and FRAME_END records go to
the tail of the lane's closure FIFO and the other types to the lane's landing
slot, and beat 1 follows its beat 0. A record is complete in
its slot at the first clock edge after the partition's port flop shows its
last beat, so a seam record reaches the merge table 1 cycle after the port
flop, against a bound of 4. The path has no contention. Each lane has its own
landing slot, and the single seam credit keeps at most one seam-credit record
of a lane in flight, so a record does not wait for a slot. The record path's
unit testbench measures 1 cycle.

The merge engine takes one slot at a time, the lanes in turn. It adds the
record's sums, its lane offset and the sums of every union that the record
joins in a work register, and its end step adds the stored sums of the work
union, so the union table has a single read port. The work register is
written to the union in the engine's idle step that follows, together with
the union's completion. The dispatch reads landing slots and completed unions
through the same port, and a step that reads sums waits one cycle while the
dispatch holds it. The cycles that the engine spends on a record are given
below. A two-key SEAM record of lane 1 or 2 takes 10 cycles, and with four
lanes busy the longest wait of a slot in the unit tests was 35 cycles. A
record that waits holds its lane's seam credit, so the partition keeps its
next seam record in its seam record queue meanwhile (section 6.5).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Cycles
   * - Selection, and lookup of the second key
     - 2
   * - Each key (lookup, update)
     - 2, and 1 more when two unions join
   * - Last lookup
     - 1
   * - Sums
     - 1, and 1 or 2 more for the lane offset of section 5.1
   * - End
     - 1
   * - Wait for the dispatch's read
     - 1 per read that meets a merge, sum, offset or end step

The merge table holds 16 keys and 8 union slots. A union stays open only from
the first to the last part of one region, and those close within a few lines
of each other, so few unions are open at once. The merge unit synthesizes to
about 4,900 cells with 16 keys and 8 unions, of which the union sums and the
work register are 1,170 flops.

A record needs a free key entry for each of its keys that the table does not
hold, and a free union slot only when it opens a union. It opens one when the
table holds none of its keys, and a SEAM record without keys always opens one.
A record that only joins or completes unions in the table is therefore taken
while every union slot is in use, and a new first key joins the union of a
second key that the table holds. The engine checks these needs in the lookup
step of the first key, before it writes the table, so a record that is refused
leaves the engine after 3 cycles. A refused SEAM record goes alone to the
divider with the error flag, and a refused LINK or KEY_END record is dropped.
Both set ``ERRORS.SEAM`` and mark the list invalid. A union without sums, made
only of LINK or KEY_END records, is discarded when it completes or is flushed.

Each lane's closure FIFO holds 4 records, one for each of the partition's
closure credits, so it never overflows. A record enters at the FIFO's tail and
moves one entry towards the head in every cycle that the entry below is free,
so the head is always the same entry. A record reaches the head of an empty
FIFO 3 cycles after it lands, well inside the divider's 25 cycles. The divider
takes a record every 25 cycles (section 7.4) and serves the four lanes in turn,
so a lane whose neighbours are also busy closes one class every 100 cycles,
about 10 per line at minimum blanking. Bursts beyond that wait in the
partition's record ring (section 5.3).

The partition's record port reads a ring word only while it holds a closure
credit, and sends the first beat of a CLOSURE record in the cycle the word
arrives. No seam record starts in the cycle before, so the port is free. A
closure record therefore leaves at least three cycles after its credit
returns, which the four records of the closure FIFO hide. A FRAME_END record
keeps only its error and parity flags and leaves from them, with zero sums,
once the FRAME_MAX record of its own frame has left. The port counts the
FRAME_MAX records that have left ahead of their FRAME_END records, because a
later frame's FRAME_MAX record can wait for the seam credit while the top holds
an earlier frame's FRAME_MAX record in the landing slot until that frame is
filled.

6.5 Partition key table
-----------------------

Each partition keeps a key table of 8 keys for each side. A key holds the first
line of its contact run, a valid and an ended flag. A table of 16 holder
entries, shared by both sides, records which class holds which key, one entry
per class and side. The number of classes that hold a key is not stored. Where
a merge, a link or a closing class must know whether no class or exactly one
class holds a key, the holder entries that name the key are counted. A key stays
in the table from the first line of its contact run until its ``last`` flag has
been sent, which is a few lines for a star, so 8 keys per side cover the
regions that touch a seam at the same time. The seam record queue ahead of the
record port holds 4 records, of which one at a time may carry sums. The sums
are not copied into the queue. The record port reads them when it sends the
record, through the closure unit's select of its class register (SEAM) or
frame-maximum register (FRAME_MAX), the select that also forms the ring word.
No ring word is written while such a record is queued. A FRAME_MAX record of a
lane without a closed class carries no sums and leaves with zero sums.

The edge bits of each finished line wait in a queue of two lines for the
neighbour bits of the same line, which arrive in a queue of 4. The line-end
step of a side takes a few cycles, or more while merges take the shared table
ports. A line waits for its neighbour bits however late a neighbour's line
ends. It goes on without them when the next line has also finished, or once
the top has reported that a neighbour has gone.

The top keeps a flag for each holding register that is set when the register's
source marks its frame end and cleared when that source reports its next frame
start. The flag is also set by the reset, since no source then has a frame
open. A source whose flag is set and whose register is empty has gone, since
it has ended or aborted its frame and sends no more bits of it. The other
side's bits of that frame can then never be paired. The top discards them and
reports the gone neighbour to the partition, and reports it again after each
of the partition's line ends while the neighbour stays gone, since a
neighbour that refused the partition's frame stays gone from its previous
frame end (interface, section 9.3). A
held bit is kept over its own source's next frame start, because the other
neighbour may still be in its last line.

The input rules bound the wait at the frame end. A neighbour ends its frame
before its next frame marker, or aborts it there with EARLY, and that marker
lies within 32 cycles of the partition's own (section 2.1). With at least 64
cycles of blanking ahead of it, the neighbour's last pixel comes at least 32
cycles before the partition's next frame marker, and its bits or the report
reach the seam keys unit about 15 cycles after that pixel. While a next frame
follows, the wait therefore ends before the next frame marker. Without one, it
lasts as long as the neighbour's last line. A neighbour whose valid stays low
for good breaks these rules. The partition then goes on without its bits 128
cycles after the seam keys unit has seen its own next frame start, which keeps
the flush start well ahead of the next frame's first closures (section 5.6).

A frame end can finish after the next frame marker. The neighbour bits of the
new frame are then accepted from its marker, and the bits left over from the
old frame are discarded once its last line has been processed.

Each of the following raises OVERFLOW:

* a new contact run finds no free key on its side;
* a class that takes a key finds no free holder entry;
* a merge that makes a LINK record finds the seam record queue full;
* a neighbour bit arrives while 4 are queued;
* a line is processed without its neighbour bits, because the next line has
  also finished, a neighbour has gone, or 128 cycles have passed since the
  seam keys unit saw the next frame start;
* a line finishes while two lines already wait.

7. Star records and list
========================

7.1 Star record
---------------

A region's record is 64 bits. The centroid has 10 fractional bits and both
divisions round down.

.. code-block:: text

   flux = min(I, 2^20 - 1)
   xc   = floor(Ix * 1024 / I)
   yc   = floor(Iy * 1024 / I)
   star_data_out = {flux[19:0], yc[21:0], xc[21:0]}

7.2 List
--------

A frame's list holds its 256 brightest regions by the 20-bit flux, in
descending flux. The order of equal fluxes is free, and so is the choice among
equal fluxes at the cut. ``star_last_out`` is asserted on the list's last beat.
A frame with no region sends no beat, and ``STAR_COUNT`` reads 0. Aborted and
erroneous frames still send their list, which ``LIST_STATUS`` marks invalid.

While a frame fills, its bank of the star memory is a heap with the faintest
star at the root. The heap holds 255 stars and a register outside it holds the
brightest, 256 in all. The register serves the bank being filled. A list that
completes with its brightest star not yet sent stores that star in word 255 of
its bank, which the heap never uses, and sends it from there. The store takes
the cycle after completion, and the read is granted between two operations of
the heap engine, so that list's first beat follows the previous list's last
beat within one operation and about 3 cycles, at most about 45 cycles. A
newcomer brighter than the root of a full heap replaces the root. ``DROP_COUNT`` gives
the number of regions of the frame that are not in its list, that is the number
of regions minus 256 when there are more. It counts both newcomers dropped at a
full heap and roots pushed out.

The star memory has two banks, one filling and one draining. A completed list
waits while the previous one drains. Frames are filled one at a time in start
order, and a frame that starts while another is being filled waits until that
frame's list completes. It takes a free bank then. If both banks are held at
that moment (one draining, one complete and waiting), the frame's list is
discarded and counted in ``LOST_COUNT`` with the ``LIST_LOST`` interrupt. Its
records are consumed and dropped.

The top holds up to four frames, the one being filled and three waiting. A
frame is held from its start until its list completes or is discarded. While
four are held, the partitions see ``ENABLE`` clear, so a frame marker is
refused as at a cleared ``ENABLE`` (section 8) and starts no frame. The hold
is taken and released outside the window in which the stripes take a frame's
markers, so that all four see it alike. Four frames are held only when frames
are aborted soon after a frame whose records still arrive.

7.3 First star
--------------

The first beat of a list is valid at most 2,000 cycles after the last pixel of
the frame's last line on the latest stripe, when the previous list has finished
and ``star_ready_in`` is high.

Each partition holds back its brightest closed class without keys in a
register. Every other class without keys is compared with it on the full sum I
when it closes, and the fainter of the two goes to the record ring, the closing
class on a tie. At the frame end the partition sends its seam records first and
then the register as one FRAME_MAX record, which is therefore the brightest
class without keys of the lane's frame. The comparison does not depend on frame
errors or OVERFLOW, and records of two frames are kept apart by their parity.
Because the flux saturates monotonically (section 7.1), no CLOSURE record of a
lane has a higher flux than that lane's FRAME_MAX record, whether it lands
before or after it. The top relies on this rule of the partition. It divides
FRAME_MAX records, seam records sent around a full merge table and completed
unions ahead of the closure FIFOs, and chooses the first star among them
without waiting for the closures still queued.

The register outside the heap holds the brightest star, and it is sent first
once all of the following hold:

* the FRAME_MAX record of every lane whose stripe took the frame has been
  divided and compared;
* no completed union or seam record sent around the merge table waits for the
  divider or is in it;
* another star is held in the heap or in the heap engine
  (``star_last_out`` = 0), or every FRAME_END record has arrived and every
  record of the frame is inserted (``star_last_out`` = 1 when the heap is
  empty).

Records compared after the first beat go to the heap, and none of them is
brighter than the first star. The first star is never sent while the top cannot
yet tell whether it is the last. While the heap is empty and closures are still
queued, it waits for the first of them to be divided, because a closure with
zero flux is dropped and does not become a star. The remaining stars follow in
descending flux once every record of the frame is inserted. A union that is
still incomplete when the frame maxima have arrived is flushed with the error
flag after the FRAME_END records (section 6.3). Its list is then invalid, and
its place in the order is not guaranteed.

7.4 List latencies
------------------

The divider loads the divisor I (36 bits) and the upper dividend bits, then
takes 22 steps of one quotient bit each for x and y side by side. A record
takes 25 cycles from grant to comparison (1 grant, 1 load, 22 steps,
1 compare), and the records follow each other every 25 cycles. The divider
serves frame maxima, seam records sent around a full merge table and completed
unions first, then the heads of the closure FIFOs.

The heap operations share the single port of the star memory and are given
below. A level costs 4 cycles going up and 5 going down, because each read
returns 2 cycles after its request, and d is the number of levels moved.
Inserts and sort steps take turns, and a stream read is taken between two
operations. The figures marked measured come from the record path's unit
testbench.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Operation
     - Cycles
   * - Insert, rising d levels
     - 2 + 4d + 1, measured mean 9.9 in the DR-8 case
   * - Replace the root of a full heap
     - 2 + 5d + 1, at most 38 for 7 levels
   * - Drop at a full heap
     - 2
   * - Sort of 255 stars in place
     - 8,818, measured
   * - Stream
     - 2 per beat, 511 for 256 stars, measured

The worst case for the first star has all 128 labels of one stripe open on the
last line, a full heap whose root is fainter than every record still to come,
and the four closure FIFOs full of closures. The partition's flush reaches its
FRAME_MAX record about 7.6 cycles per open class after the last pixel (section
5.5), so about 1,000 cycles. Each class with keys among them adds up to about
40 cycles (section 5.5), so the margin below covers up to 9 of them. The record
lands 1 cycle later. The first star then waits for the records compared ahead
of it, which are the record in the divider, the 4 FRAME_MAX records and at most
8 unions, one for each union slot of the merge table. The closures in the FIFOs
are not among them (section 7.3). Each record takes 25 cycles in the divider,
and a record is compared when the heap engine starts its insert, while the
divider holds it. With a full heap the records therefore follow each other at
the pace of the root replacements, at most 40 cycles each, and the first star
also waits for the operation in the engine and the record in the divider. The
budget is given below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - Flush of 128 open classes to the FRAME_MAX record
     - about 1,000
   * - Landing of the FRAME_MAX record
     - 1
   * - 15 operations of the engine, at most 40 cycles each
     - 600
   * - First star to the output register
     - 2
   * - Total
     - about 1,605

This leaves about 395 cycles of the 2,000-cycle bound, because the FRAME_MAX
record does not wait for room in the record ring (section 5.5). The load that
fills the ring of one stripe is derived from the terms listed below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - Value
   * - Closure records a lane holds before its gathering waits: the ring
       (section 5.3) and the closure FIFO (section 6.4)
     - 128 + 4 = 132
   * - Closure credit pace with b lanes holding closures (section 6.4)
     - one record per 25b cycles
   * - Flush pace (section 5.5)
     - about 7.6 cycles per class
   * - Line at minimum blanking (section 2.1)
     - 1,088 cycles

Let C classes without keys close in the last lines of a stripe and O classes be
open at the frame end. All of them but the frame maximum become ring records,
and the lane drains one record per credit from the first closure on. When the
first closure comes n lines before the frame end (n = 1 for classes that close
while the last line is labelled, n = 2 for the line before), the flush ends
about T = 1,088 n + 7.6 O cycles after it. The ring has room for the whole
flush when

.. code-block:: text

   C + O - 1 - T / (25 b)  <=  132

A lane with at most 143 classes at its frame end keeps room even at b = 4.
Because the divider takes one record every 25 cycles for all lanes together,
each record of another lane that closes in the same window takes a slot from
the lane's own. A frame of 256 regions (section 7.2) can therefore fill a ring
no more than when all of its regions sit in one stripe (b = 1), which gives the
figures below. With all 128 labels of that stripe open at the frame end
(O = 128), the limit is as follows:

* 128 classes that close while line 254 is labelled (n = 2, T about 3,150,
  126 records drained) are at the limit. The estimate leaves about 3 records
  of room, and frame 2 of the ``first_star`` run overfills the ring by about
  5 records;
* of the classes that close while the last line is labelled (n = 1, T about
  2,060, 82 records drained) only about 87 fit.

A flush that waited for ring room made the frame maximum follow one record per
divider slot later. A frame with 128 classes closing while the last line of
stripe 2 is labelled and 128 open behind them, about 40 records over the limit,
gave its first star 2,099 cycles after the last pixel. The flush therefore
leaves classes in their own words while the ring is full (section 5.5). The
FRAME_MAX record then keeps the flush pace of 7.6 cycles per class whatever the
ring holds, and the bound holds for every load that the labels accept
(section 5.2).

That frame also sits at the edge of the labels. Let every label belong to a
class that closes early while the last line is labelled, the classes being 4
columns apart, and let new regions start after them at the same pitch. The
closure scan steps one label per cycle, so it may reach the first of these
classes up to one lap of ``LIVE_LABELS`` (N) cycles late. It then returns a
label every 7 cycles, and every 8 cycles once the run updates of the new
regions share the accumulator memory. The first new region comes about 4N
cycles after the first closure, when about 3N / 7 labels have been returned.
The new regions take a label every 4 cycles against one returned every 8, so
these labels last for twice as many regions, and about 6N / 7 - 1 new regions
are sure to find a label. The figures for the accepted sizes are given below.
They were checked in a simulation of the region path at every phase of the
scan.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ``LIVE_LABELS``
     - Lap (cycles)
     - New regions sure to find a label
   * - 64
     - 64
     - 54
   * - 128
     - 128
     - 108
   * - 192
     - 192
     - 64, all that fit

At 192 labels only 64 new regions fit in the stripe behind the classes. All of
them find a label, because an empty ring of 64 records (section 5.3) takes the
first 64 gathers without waiting for a closure credit. The frame above passed
without OVERFLOW in the top's testbench, where the scan happened to be early,
and lost labels in the partition's. The scenes keep clear of that edge
(section 12.2).

The region path's unit testbench checks the flush in its ``ring`` case, with
one closure credit every 100 cycles. In its first frame 128 classes close while
the last line is labelled and 100 stay open behind them. In its second frame
the ring is full before the flush, and every open class is brighter than the
held maximum, so the first class left in its word swaps with it. The FRAME_MAX
records leave 790 and 662 cycles after the frame end (8,590 and 8,479 with a
flush that waits for ring room), and the testbench fails the case above
1,100 cycles.

Only the end of the flush still waits for ring room. The seam keys unit starts
the line-end steps of the next frame after the flush, and a line that finishes
while two lines wait raises OVERFLOW (section 6.5), so the flush must end within
about 3,270 cycles of the last pixel. With the 256 regions of a frame in one
stripe, 122 of its 255 records wait for a credit, and the flush ends about
2,100 cycles after the last pixel. A frame with more regions closing at its end
in two or more stripes can make the flush outlast that queue, and both frames
then report OVERFLOW (section 5.6).

The unit testbench builds this case (``worst_first_star``). It fills the heap,
holds 16 closures brighter than its root in the FIFOs, completes 8 unions
during the flush and lets the four FRAME_MAX records leave 1,000 cycles after
the modelled last pixel. The first beat follows the last FRAME_MAX record after
366 cycles, with 10 records compared in between, and 1,367 cycles after the
modelled last pixel. The testbench fails the case above 525 cycles after the
last FRAME_MAX record. The previous rule, which also waited for every closure
that landed before its lane's FRAME_MAX record, measured 974 cycles there with
26 records compared.

In the top's bench, frame 1 of the ``first_star`` run builds the worst case at
minimum blanking, with all 128 labels open in every stripe, 24 bright closures
per stripe on the second-last line, a full heap and eight unions open at the
frame end. Its four FRAME_MAX records arrive about 930 cycles after the last
pixel. The first beat leaves 1,306 cycles after the last pixel of the latest
stripe, against 1,914 under the previous rule, where the heap replaced its root
about every 38 cycles for every queued closure. Frame 0 of the same run (DR-1,
256 regions open at the last line in ascending flux, a seam star on the last
lines) and the ``workload`` run (130 cycles) stay well below.

Frames 2 and 3 of the same run hold the 256 regions of a frame at its end. In
frame 2, 128 single pixels on line 253 of stripe 2 close while the empty
line 254 is labelled, and 128 pixels on line 255 stay open, which is the limit
derived above. The ring fills during the flush, and its first beat leaves
975 cycles after the last pixel, against 1,075 with a flush that waits for ring
room. Frame 3 spreads the same regions over the four stripes, 32 on each line
of each stripe, so the divider is shared and no ring fills. Its first beat
leaves after 418 cycles.

The bench figures of the two paragraphs above were measured on release 1.3's
RTL. The area changes of release 2.0, each benched on its own, moved these
first beats by at most 12 cycles, and the figures of the whole release 2.0 RTL
come from its release run.

The rest of a list follows when every record of the frame is inserted and the
bank is sorted. With 256 regions open at the last line, the records pass the
divider in about 6,400 cycles, the sort takes 8,818 cycles and the stream
511 cycles more, so the last beat of a full list leaves about 16,000 cycles
after the last pixel with ready held high. That is a small part of the
shortest frame (256 lines, 278,528 cycles at minimum blanking), so a list is
lost only when the stream is held back.

8. Errors and status
====================

Each partition error pulses ``sta_error_out`` and sets its sticky bit in
``ERRORS``. The errors and their effects are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - Error
     - Cause
     - Effect
   * - LENGTH
     - A line or frame marker before the 1024th pixel of the current line, or
       a 1025th pixel before the next line marker.
     - Frame aborted on that stripe.
   * - EARLY
     - A frame marker before the frame's last line.
     - Frame aborted, partition resynchronised.
   * - STRAY
     - Pixels while no frame is open: before the first accepted marker, after an
       abort, after the frame's last line, or with ``ENABLE`` clear.
     - Pixels dropped.
   * - OVERFLOW
     - Labels, run update queue, seam record queue or seam key table
       exhausted.
     - Frame goes on, list invalid.
   * - ALIGN
     - Not every stripe accepted the frame's marker within 32 cycles of the
       first (detected at the top).
     - List invalid.
   * - SEAM
     - An incomplete union flushed at the frame end (detected at the top).
     - List invalid.

An abort ends the frame at once. The partition flushes as at a normal end, with
records, the FRAME_END record and ``sta_frame_end_out``, and the list is marked
invalid. Medians of tile rows completed before the abort are written to the
table, even when the abort arrives during their scan. A tile row counts as
completed when all its 128 lines have 1024 pixels, so a line that is too long
still completes its row. The aborted row's partial histogram is discarded. Both
histogram banks are then cleared and the backgrounds of rows 0 and 1 are
requested again before the next frame marker is accepted.

The pixel that causes an abort (an early or misplaced frame marker, the line
marker of a short line or a 1025th pixel) ends the frame and is not counted as
STRAY. The pixels after it are STRAY until a frame marker is accepted. An early
frame marker that caused an abort therefore does not start a frame. The
partition resynchronises, so the pixels of the frame that the marker begins
are discarded as STRAY and processing resumes at the following frame marker. STRAY pixels
between frames do not mark the next frame's list invalid.

The stripes take their markers independently, and the top groups their start
reports into frames by the rule of the interface description, section 9.5. A
frame that a stripe refuses while the others take it (``ENABLE`` changed
between the markers, a stripe still reloading after an abort, or a marker that
aborts one stripe's frame and is taken by the others) is reported as ALIGN.
Its list holds the regions of the stripes that took it and is invalid. The top
tells its frames apart by a 2-bit tag. Each partition's record parity counts
only the frames that it took, so at each start report the top notes the tag of
the frame that the stripe's new frame belongs to. A lane's records arrive in
two streams, CLOSURE and FRAME_END records through the closure FIFO and the
other types through the landing slot. Each stream keeps the stripe's frames in
order and ends each frame with one record, FRAME_END in the FIFO and FRAME_MAX
in the slot, so the top counts a stream's oldest open frame from these records
and gives every record the tag of its stripe frame. The record parity tells a
record of the stream's next frame apart. A frame completes when every stripe that took it has sent its FRAME_END
record, and every later frame has the exact list of the stripes that took it.

OVERFLOW counts against the frame whose data it loses. OVERFLOW raised by the
last lines of a frame after its end marks that frame's list invalid through
its FRAME_END record. It pulses ``sta_error_out`` only before the next frame's
``sta_frame_start_out``. From the cycle of that pulse on it sets no ``ERRORS``
bit and leaves the new frame's list valid. OVERFLOW raised while a partition
flushes a frame can lose only data of the next frame (section 5.6). It pulses
``sta_error_out``, sets ``ERRORS.OVERFLOW`` and marks the next frame's list
invalid, and the flushed frame's FRAME_END record does not carry it. Because
``ERRORS`` is not kept per frame, its OVERFLOW bit can already be set when the
flushed frame's list completes as valid. A frame's list is valid when none of
LENGTH, EARLY, OVERFLOW, ALIGN and SEAM occurred in it and the list was not
lost.

9. Clocks, resets and modes
===========================

9.1 Clocks and modes
--------------------

The design has two clocks that are asynchronous to each other. ``pix_clk``
(8.70 ns, 115 MHz) clocks the four partitions, the pixel domain of the top and
the star stream. ``apb_clk`` (20 ns, 50 MHz) clocks the APB slave, the register
file and ``irq_out``. A partition has ``pix_clk`` only. Timing is closed at the
slow corner (1.08 V, 125 C) with 5% derates on cells and wires, 0.26 ns of
setup and 0.05 ns of hold uncertainty. Hold is also checked at the fast
corner.

Two modes are timed. In ``func`` both ``scan_en`` and ``test_mode`` are 0. In
``shift`` both are held at 1 and both clocks run at 40 ns (25 MHz). While
``test_mode`` is 1 all clock gates (``sce_clock_gate``) are open and both reset
pins bypass their synchronisers. While ``scan_en`` is 1 all SRAM enables are
held off, so a shift never writes a memory. Each partition has four chains,
and the top has four pixel-domain chains and one APB-domain chain. No chain
crosses a clock domain. The scan ports and the assignment of the chains are
given in the interface description, section 7.

9.2 Clock distribution
----------------------

``pix_clk`` enters on the north edge at the centre of the spine. A root buffer
under the median RAM drives two branches. One is the tap of the spine's
tree, placed in the middle of the spine. The other is the trunk, which steps
down the spine to the corridor and runs east and west along it to the clock
pin at the middle of each partition's south edge. The trunk stops are
buffers at most 1000 um apart, each of the weakest size that is still in time,
and the trunk is wired on Metal5 and TopMetal1 at twice the normal width and
space. The near partitions (``u_stripe1`` and
``u_stripe2``) take their branch from the last stop before their pin, and
delay cells ahead of their tap pad them to the arrival of the far partitions,
so all four pins see one arrival. Each partition builds its own tree from its
pin. The spine's tree is built from its tap alone, with delay at its root, so
that the top's flops and SRAM clock pins match the partitions' flops.
``apb_clk`` enters on the south edge at the spine and has a separate tree in
the spine only.

The insertion and skew budget of ``pix_clk`` is given below for the outline
of section 10.1. Insertion and skew include the SRAM clock pins, whose internal
delay the SRAM timing views carry. The root-to-pin target of 1.6 ns is kept
from the plan. The shorter die brings the far partitions' pins about 620 um
nearer the root, and the trunk is balanced at placement to 1.4 ns, because its
routed wire arrives about 0.2 ns later than the placement estimate. The
partition's own tree reaches its flops in 1.03 to 1.17 ns, so its budget moves
from the planned 1.4 ns to 1.2 ns, and the insertion of the partitions' flops,
and with it the spine's target, from 3.0 ns to 2.8 ns. The spine's tree is
padded at the tree stage to the partitions' registers as that stage sees them,
plus 0.19 ns for what routing adds to the trunk (0.22 ns) and not to the
spine (0.03 ns). The measured figures come from the flow's final reports of the routed layouts
(partition run p15, top run t27) at the slow corner, with the fast corner
beside them, which has no limit of its own.

.. list-table::
   :header-rows: 1
   :widths: 36 14 12 20 18

   * - Quantity
     - Target
     - Limit
     - Measured, slow
     - Fast
   * - Root input to each partition clock pin
     - 1.60 ns
     -
     - 1.648 to 1.687 ns
     - 0.729 to 0.762 ns
   * - Spread of that arrival across the four pins
     -
     - 50 ps
     - 39 ps
     - 33 ps
   * - Partition clock pin to its flops and SRAM clock pins
     - 1.20 ns
     -
     - 1.028 to 1.173 ns
     - 0.469 to 0.531 ns
   * - Root input to the spine's flops and SRAM clock pins
     - 2.80 ns
     -
     - 2.629 to 2.808 ns
     - 1.125 to 1.227 ns
   * - Insertion to every flop and SRAM clock pin
     - 2.80 ns
     - 5.1 ns
     - 2.860 ns latest
     - 1.293 ns latest
   * - Skew across the partitions and the top
     - 0.35 ns
     - 0.7 ns
     - 0.231 ns
     - 0.168 ns
   * - Hold buffers, share of the standard-cell area
     -
     - 10%
     - 0.32% partition, 0.78% top
     -

The trunk's routed arrival lies 0.05 to 0.09 ns over its target, which is a
planning split and not a budget. Release 2.0 puts many more register groups of
the partition under clock gates (each root table entry and the groups of the
region path that load on an event), so the partition's tree figures of run p15
and its share of the skew are measured again on release 2.0's layout.

The trunk is balanced in the top's flow, on its routed wires. Its nets are
routed first and alone, and are read as sign-off reads them: extracted with
the kit's rules, scaled to each corner (x1.12 slow, x0.88 fast) and timed with
the neighbours that a trial route of the signals puts beside them. The tap,
the delay cells and the far stops of each partition's branch then take the
sizes that bring the four pins together, and the signals are routed around
the trunk. Once they are routed the trunk is read again, and a branch that is
still off takes sizes that fit where its cells stand. On release 1.3's inputs
the pins then spread over 5 ps at the slow corner and 27 ps at the fast one in
sign-off's reading (run e03), against 82 and 66 ps with the near taps sized on
global-route estimates. The spine's registers spread over 0.18 ns by
themselves, because the 90 gated branches are balanced coarsely against the
free ones.

Up to release 1.3 the near taps were sized on global-route estimates, and once
the spares were placed (release 1.1) the routed pins spread over 81 ps at the
slow corner, with ``u_stripe2`` earliest. Release 1.3 balanced the trunk after
routing with a metal-only stage (``flow/sce_top/trunk_eco.tcl``). The stage
reads the partition pins' arrivals as sign-off does (the routed top
extracted, scaled to each corner and joined to the partition's sign-off
parasitics), and where their slow spread is over 40 ps it delays the earliest
pin's branch with placed spare cells. In release 1.3 a free spare
sg13g2_buf_4 went in series ahead of ``u_stripe2``'s tap, and the pad buffer
ahead of it left the branch and was tied off as a spare. That added about
60 ps at the slow corner and 20 ps at the fast one, and brought the spread to
36 ps (slow) and 53 ps (fast), from 81 and 66 ps (run e02). Release 2.0 is
laid out anew from ``rtl/`` and keeps the stage after routing, as the check of
the routed top and as the fix for a later metal change. On a top that the flow
has balanced it changes nothing, and ``make signoff`` checks that its DEF and
netlist equal the routed top's, since sign-off does not take a frozen start
equal to the final layout. On the trial layout of release 2.0 (run t31) the
stage read 13 ps of slow spread and 28 ps of fast spread and used no cell.

Each partition clock pin and each SRAM clock pin has an arrival budget taken
from these limits. The four partition pins must lie within 25 ps of the middle
of their earliest and latest arrival, which is the 50 ps spread. Each SRAM
clock pin, like every register, must lie within 0.35 ns of the mean arrival
of all ``pix_clk`` registers, so that any two sinks keep to the skew limit of
0.7 ns, and must be reached within the insertion limit of 5.1 ns. The targets
of 1.60, 1.20 and 2.80 ns split the insertion between the levels for planning
and are not budgets. The budgets hold at the slow corner and are reported at
the fast corner without a verdict. The table of each partition's and SRAM's
arrival against its budget is given in the integration notes.

The trunk is built against the routed partition's views, whose clock pin
carries the root buffer of the partition's tree and its wire from the pin
(0.046 pF in the slow view of release 2.0's routed partition). A view taken
before the partition's tree carries the load of all its flops on that pin,
and the top then reads a copy of it with the pin load set to 0.016 pF, the
input of the sg13g2_buf_16 at the root of the partition's tree.

Each of the partition's slow, typical and fast views is written in a
session of its own, from the parasitics that sign-off reads at that corner.
The final DEF is extracted with the kit's nominal rules and the layout flow
platform's LEFs, and the capacitance is scaled to the corner as for the
trunk, with the resistance left nominal. The clock insertion, port loads and
port arcs that the top reads from a view therefore rest on the same
parasitics as the partition's own sign-off at that corner.

The partition port budgets of section 10.5 assume that the mean arrival of a
partition's registers equals that of the spine's. A difference shortens one
direction of each hop by the same amount, so the skew target of 0.35 ns is
held against the setup margin of the hops. The spine's flops sit near the root
and the partitions' flops deep in their trees, so fast-corner hold on the near
partitions' hops is where hold buffers will be needed, within their 10% share.

9.3 Resets
----------

``pix_rst_n`` and ``apb_rst_n`` are active low. Each is asserted
asynchronously, so the control flops of its domain clear without a clock
edge. ``sce_resets`` releases each domain through a two-flop synchroniser on
its own clock, at the second rising edge after the pin rises. The synchronised
pixel reset drives the partitions' ``pix_rst_n`` pins and the top's pixel
domain, and the partitions have no reset synchroniser. Data registers
without a reset are qualified by control flops that have one, so no pipeline
keeps a valid stage after a reset. In ``test_mode`` the pins drive the flops
directly and must be released with recovery and removal time to their clock.

The SRAMs are not reset. After the release of ``pix_rst_n`` the histogram
banks are cleared in 512 cycles and the background table in 256 cycles, before
they are used (sections 2.2 and 4.3).

A reset of one domain leaves the other running. A pixel reset clears the
partitions, the record path, the star list, the background table and the
status counters. The frame in progress is lost without a list, the APB
registers keep their values, and the held configuration is sent again after
the release. An APB reset returns every register to its reset value and lowers
``irq_out``. The pixel domain finishes the frame in progress and its list, and
then refuses frame markers as STRAY, because the reset configuration has
``ENABLE`` at 0. While a domain is in reset, none of its ports takes or offers a
transfer. The behaviour of each port during and after each reset is specified
in the interface description, sections 10.1 to 10.3.

Each reset pin must be held low for at least 100 ns. The length is derived
from what the pulse must clear, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Requirement
     - ``pix_rst_n``
     - ``apb_rst_n``
   * - Reset tree from the pin to the last flop, timed within one period
       less the setup uncertainty
     - 8.44 ns
     - 19.74 ns
   * - Minimum reset pulse of a flop at 1 ns slew, slow corner
     - 1.7 ns
     - 1.7 ns
   * - Pipelines and handshake state of the domain
     - no clock edge
     - no clock edge
   * - Pixel-active flag on the APB side, cleared with the pixel reset
     - no clock edge
     -
   * - One rising edge of every clock inside the pulse after the tree has
       settled, two periods of the slowest clock in any mode (2 x 40 ns)
     - 80 ns
     - 80 ns
   * - Minimum length
     - 100 ns
     - 100 ns

The pipelines and the control flops of both handshakes clear asynchronously,
and each handshake recovers by itself after the release. The APB side holds
its configuration request low for three cycles after an APB reset, and the
pixel side holds its status request low for 16 cycles after a pixel reset,
longer than the APB side takes to notice the reset. The silicon therefore needs no more than the reset
tree and the flops' minimum pulse, about 10 ns and 21 ns. The last row sets the
length, because a flop whose reset net starts low at power-up sees no falling
edge in a four-state simulation and clears only at a clock edge. The clock
gates of registers with a reset are held open during reset for the same
reason. The 80 ns are rounded up to 100 ns.

9.4 Clock-domain crossings
--------------------------

Configuration and status cross between the domains only inside
``sce_apb_sync``, and nothing else crosses. The unit holds two handshakes. The
configuration handshake carries ``CTRL.ENABLE``, ``CTRL.BIN_SHIFT``,
``FRAME_ROWS``, ``OFFSET`` and ``BG_INIT`` (34 bits) into the pixel domain. The
status handshake carries a 100-bit snapshot of the status registers and 8
event bits out of it, and runs continuously. In both, the source toggles a
request and loads the data into a register that holds it until the toggled
acknowledge has come back. The request passes a two-flop synchroniser
(``sce_sync_bit``), and the receiver captures the data in a register enabled by
the request's change and returns the acknowledge through another synchroniser.
A third synchroniser brings the pixel domain's reset state to the APB side.

The held data registers have no reset and their clock gates stay closed during
reset. They are loaded only at the edge that toggles the request, so a reset
of the source domain never changes a word that the receiver may be capturing.
A reset drops its own side's request to 0, and the receiver may then capture
the held word once more, which is harmless for the configuration. On the
status side the APB side captures nothing while it sees the pixel reset, and it
holds its acknowledge at 0 meanwhile, so the snapshot held before the reset is
not captured after it and its events are not delivered twice. The snapshot in
flight at the reset is dropped with its events. ``STATUS.CONFIG_BUSY`` includes
the pixel-active flag itself, so it is set together with ``STATUS.PIX_RESET``.

The crossing data is captured at least two cycles of the receiving clock after
the request reaches its first synchroniser stage. The paths into the first
stages and into the capture registers, and the pixel reset's clear of the
pixel-active flag, are therefore constrained to one ``pix_clk`` period
(8.70 ns) without clock latency, in both directions, and have no hold
relation. These are the design's only timing exceptions.

The latencies follow from the stages of each handshake. With A the
``apb_clk`` period and P the ``pix_clk`` period, a configuration write reaches
the stripe ports as follows: one A to launch the request, three P through the
synchroniser with one cycle for the alignment of the edges, one P to capture,
two P through ``sce_control`` and one P into the partitions' port flops, that is
A + 7P (81 ns). A write that finds a handshake in flight waits for its
acknowledge first, and a configuration that arrives while the stripes are
taking their frame markers is held for at most 34 P. The status snapshot is
refreshed after each round trip of its handshake (4A + 4P). The bounds of
all crossings are given in the interface description, section 5.6.

10. Floorplan
=============

10.1 Block outline
------------------

The block is long and narrow, between the detector receiver to the north and
the attitude processor to the south. The four partitions stand in a row along
the north edge of the core. ``u_stripe0`` and ``u_stripe1`` lie west of the
spine and are mirrored (MY), and ``u_stripe2`` and ``u_stripe3`` lie east of it
in R0, so the south-edge pins of all four partitions face the spine. The two
partitions of each pair are separated by a plain channel of 40 um with no
cells. The spine between the pairs holds the top's logic, the median RAM
against its north edge (R0, pins facing south) and the star RAM standing on
the corridor (MX, pins facing north). The corridor runs along the whole south
edge of the core, under the partitions and the spine. It carries the far
partitions' buses into the spine, their repeaters and the clock trunk, and a
soft placement blockage keeps the top's logic out of all of it. Flops left in
the corridor under the star RAM shared clock branches with the flops above
the RAM, and one such branch ran round the RAM (t23, 0.8 ns of skew).
The stripe ports enter on the north edge above the pixel pins of their
partition, and ``pix_clk`` enters there at the centre of the spine. A band of
rows between the partitions and the north edge holds the stripe port buffers
and the hold delay of the pixel inputs, within 100 um of their ports. The star
stream, APB, interrupt, ``pix_rst_n`` and test ports leave on the south edge
within 300 um of the spine's centre.

All sizes of the outline are derived when the floorplan is built, from the
partition's abstract and the cell area of the top's netlist, so the outline
follows the size of the RTL. The rules are given below, with the values of
the top's floorplan on release 2.0's partition (trial run t31).

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Quantity
     - Rule
     - Value (um)
   * - Partition
     - outline of the partition's abstract (section 10.2)
     - 1497.12 x 1237.32
   * - Channel
     - 40 um, rounded down to whole sites
     - 39.84
   * - Corridor height
     - 2 x 187 south pins / (4.76 tracks per um x 0.6), at least 90 um,
       completed to whole rows with the partition and the port band
     - 132.62
   * - Port band
     - 40 um from the partitions' north edge to the core's, of which the
       partitions' 12 um halo leaves seven rows
     - 40.00
   * - Spine width
     - (standard cells with scan flops + SRAMs) / (0.52 x core height), and
       at least the star RAM's width and two bus gaps
     - 1176.96
   * - Bus gap
     - 2 x 187 south pins / (3.38 upright tracks per um x 0.6), plus the
       12 um SRAM halo
     - 196.19
   * - Core margin (x, y)
     - 20 um for the supply ring, on the site and row grid
     - 20.16, 22.68
   * - Die
     - four partitions, two channels, the spine and the margins
     - 7285.44 x 1455.30

The corridor is sized for the place where it is fullest. Beside the spine the
187 south pins of ``u_stripe1`` drop into it while the 187 of ``u_stripe0``
pass on their way into the spine. Metal3 and Metal5 are the horizontal layers
above the rails, with 2 / 0.42 = 4.76 tracks per um together, and the buses
may take 0.6 of them, which leaves the rest to the corridor's repeaters, the
trunk and the supply vias. That gives 374 / 2.86 = 130.9 um. The figure
depends on the pin count and not on the die's length, so the shorter die keeps
it, and the core of 373 rows of 3.78 um (1409.94 um) holds the partition, the
port band and a corridor of 132.62 um. The spine's area is that of the top's
standard cells, counted with the scan twins that replace their flops after the
floorplan (516,077 um2), and the 243,283 um2 of the two SRAMs, at 52% of the
core height, which gives 1035.72 um. The star RAM (784.48 um wide) stands on
the corridor, and a pair's buses turn north into the spine in the gap beside
it, on Metal2, Metal4 and TopMetal1. After the global-route adjustments these
give 3.38 tracks per um, and the buses take 0.6 of them as in the corridor,
so each gap is 196.19 um with the halo. The spine is therefore 1176.96 um
wide. With gaps of 164 um (t22, t24, t25) global routing left 1,138 to 2,726
tracks over its adjusted capacity there, and 20 with the wider spine (t27).

The die is 5.01 times as wide as it is high, against about 5 required, and
its area of 10.60 mm2 lies under the 12.6 mm2 goal (release 1.3: 7848.00 x
1568.70 um, 12.31 mm2). The ratio follows from the partition's height, since
the top adds the corridor, the band and the margins to it, and the spine
stays at its floor of the star RAM and two bus gaps. With the partition's area
at 1.85 mm2, a height of 1237.32 um gives 5.01:1.

10.2 Partition
--------------

The partition's width follows from 54% utilization of the core, counting
the standard cells after the scan flops are swapped in and the four SRAMs.
Its height sets the die's aspect ratio (section 10.1): of the whole rows, the
one whose top die by the rules of section 10.1 comes closest to 5:1 is taken.
``scripts/partition_outline.py`` derives both from the synthesized netlist.
The derivation for release 2.0's RTL (run r02) is given below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Standard cells with scan flops
     - 545,087 um2
   * - SRAMs
     - 425,493 um2
   * - Core height, 322 rows of 3.78 um
     - 1217.16 um
   * - Core width at 54%, rounded up to whole sites
     - 1476.96 um
   * - Die, with 10.08 um of core margin at each side
     - 1497.12 x 1237.32 um
   * - Die area, against the goal of 2,280,000 um2
     - 1,852,417 um2 (release 1.3: 2,212,155 um2)
   * - Top die by the rules of section 10.1
     - 7285.44 x 1455.30 um, 5.01:1

The SRAMs set a floor under the outline. The north band needs the two band
macros side by side with the pixel channel between them, about 1,170 um of
width, and the core needs the band, the 40 um gap and an accumulator column
of 784.48 um, about 1,045 um of height. The outline lies above both, so the
logic sets it.

A change of the cell area moves the width by the same rule, and the top's
outline follows it.

The SRAMs follow the data flow. Pixels enter on the north edge, the histogram
and label memories form a band along the north edge, the accumulator memories
stand along the west and east edges, and records, medians, status and test
signals leave from the south edge. The SRAM read data is registered in each
wrapper next to the macro, and each macro's pins lie on one long edge, which
faces the logic. The placement is given below.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 42

   * - Instance
     - Macro
     - Orientation
     - Place
   * - ``u_hist_ram``
     - 2P 512x32
     - R0
     - north band, west end, pins south
   * - ``u_label_ram``
     - 2P 512x16
     - R0
     - north band, east end, pins south
   * - ``u_accum_ram0``
     - 1P 256x64
     - R90
     - west edge under the band, pins east
   * - ``u_accum_ram1``
     - 1P 256x64
     - R270
     - east edge under the band, pins west

Each macro keeps a halo of 20 um without cells. The accumulator columns start
40 um below the band, which leaves a routing channel along the band's pin
edge. The gap between the two band macros is the channel through which the
pixel stream reaches the core.

Signal pins are on Metal2 (0.3 x 1.0 um) at a pitch of 1.92 um, four tracks.
The 15 pixel pins sit on the north edge over the channel between the band
macros. The other 187 signal pins sit on the south edge from x = 159.84 um
eastwards in the partition's own frame, in the order ``pix_rst_n``, ``cfg_*``,
``bg_*``, ``med_*``, ``edge_*``, ``rec_*``, ``sta_*`` and the test pins, so that
mirroring the west pair brings them next to the spine. ``pix_clk`` is at the
middle of the south edge. The supply pins are the full-height TopMetal1 straps
of the partition's grid.

10.3 Routing and supply
-----------------------

The routing and supply layers of the two levels are given below. The
partitions keep Metal5 and TopMetal1 for their grid, so the top cannot route
across them, and a far partition's buses run in the corridor.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Level
     - Signal routing
     - Supply grid
     - Supply pins
   * - ``sce_stripe``
     - Metal2 to Metal5
     - Metal1 rails, Metal5 over the band macros, TopMetal1 straps
     - TopMetal1 straps
   * - ``sce_top``
     - Metal2 to TopMetal1
     - Metal1 rails, Metal5 over the SRAMs, TopMetal1 straps in the spine and
       corridor, TopMetal2 straps and ring
     - TopMetal2 straps

In the partition the TopMetal1 straps are 2.2 um wide at a pitch of 75.6 um
over the middle of the core. Over the rotated accumulator macros the pitch is
18 um, because their Metal4 supply bars run east-west there and every bar must
be crossed by a strap of its own net. Metal5 straps of 2.0 um at a pitch of
20 um cross the upright Metal4 bars of the band macros.

At the top, TopMetal2 straps of 10 um at a pitch of 60 um cover the whole
core and join the partitions' TopMetal1 pins at each crossing. TopMetal1
straps of 4.0 um at a pitch of 50.4 um serve the spine and the corridor. The
ring is 6 um wide on TopMetal2 and TopMetal1, 1.5 um outside the core. Over the
SRAMs the Metal5 straps are kept to a pitch of 40 um, because Metal5 is the only
horizontal signal layer there. TopMetal2 lines wider than 5 um must keep 5 um
to any neighbour that runs beside them for more than 50 um (the kit's rule
TM2.bR). The straps of a pair are therefore 10 um apart and the ring's two
lines 5.0 um apart, which is the closest wide pair in the grid.

Static IR drop is limited to 3% of the supply per rail. The drops of the two
levels add, so the partition has 2% and the top 1%. An estimate on the placed
partition at the typical corner with 10% activity and no clock tree (63 mW)
gives 0.24% on VDD and 0.20% on VSS. The top's estimate on t05, with 15%
activity, gives 47.5 mV on VDD and 16.2 mV on VSS at the single buffer that
drives all spine clock pins before the tree exists, against 12 mV for its
share, while 99.9% of the cells see less than 7 mV. The partitions' current
through the top's grid is not in that estimate.

10.4 Size
---------

The plan estimated 16,000 cells per partition and 14,000 at the top. In
release 1.3 the partition synthesized to more than twice its estimate, mostly
in the region path, and the record path alone was larger than the estimate for
the whole top. ``LIVE_LABELS`` stays at 128, because the ``blanking`` bench
run needs 128 labels on one line (DR-9), and the function is not cut to reach
a size. Synthesis cells include the buffers and ties of synthesis, and the
logic cells leave them out, as the sign-off size check counts them against
the planned limit.

Release 2.0 recovers area in the RTL with the same function, the same 18
SRAMs and the same targets. Its targets are at least 20% fewer logic cells
than release 1.3 at each level: at most 27,700 in the partition, which brings
it under its planned limit of 32,000, and at most 17,860 at the top. The
largest savings come from registers that load on an event, which now sit
behind clock gates instead of a hold multiplexer per bit (the kit has no flop
with an enable), from the root table's single write value, from flag vectors
held as codes, and from copies of sums and records that one register serves
(run r02). The root table with its one-cycle merge and its two read ports
cost about 5,000 cells in release 1.3 and about 3,900 in release 2.0, of which
1,024 are registers. The table below gives both releases' synthesis of their
own RTL with the sign-off script (run r02). The release run of release 2.0
replaces these figures.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 13 13 13 13

   * - Level
     - Estimate
     - Synthesis cells, 1.3 / 2.0
     - Logic cells, 1.3
     - Logic cells, 2.0
     - Registers, 1.3 / 2.0
     - Planned limit
   * - ``sce_stripe``
     - 16,000
     - 35,747 / 26,511
     - 34,249
     - 25,636 (-25.1%)
     - 6,270 / 5,328
     - 32,000
   * - ``sce_top``
     - 14,000
     - 23,376 / 17,153
     - 22,266
     - 16,641 (-25.3%)
     - 7,564 / 6,524
     - 28,000
   * - Block, four partitions and the top
     - 78,000
     - 166,364 / 123,197
     - 159,262
     - 119,185
     - 32,644 / 27,836
     -

Both levels meet the targets. The block stays 1.6 times the plan's estimate
after synthesis, and the partition lies 20% under its planned limit. The
standard-cell area falls by 19.4% in the partition and 19.3% at the top. The
partition now holds 192 clock gates (4 before) and the top 97 (90 before).
The outline of section 10.2 follows the count by its rule
(``scripts/partition_outline.py``).

10.5 Partition port budgets
---------------------------

Each hop between a partition and the spine takes one cycle of ``pix_clk`` from
port flop to port flop. Each budget counts from the mean clock arrival of the
partition's registers, and the clock plan gives the partition's flops and the
spine's flops the same arrival of about 2.8 ns (section 9.2), so the budgets
hold in both directions without a latency term. A hop has 8.70 - 0.26 = 8.44
ns. The top needs most of it, because the port group of a far partition lies
about 2.1 to 2.5 mm from the spine, and its share covers the launching flop's
clock-to-output, the repeated wire along the corridor and the setup of the
landing flop. On the record port the beats land in the closure FIFO's tail or
the landing slot, so that share also covers the type decode of beat 0 ahead of
their clock gates. Inside the partition a hop input passes an input buffer and
the wire to its port flop, and a hop output the clock-to-output of a flop and
the wire to the pin. The split is given below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Ports
     - Outside
     - Inside
     - Minimum outside
   * - Hop inputs and outputs
     - 6.00 ns
     - 2.44 ns
     - 0.20 ns in, 0 out
   * - ``pix_rst_n``
     - 5.00 ns
     - 3.44 ns
     - 0.20 ns
   * - Scan ports, ``func``
     - 2.175 ns
     - 6.265 ns
     - 0
   * - Every port, ``shift``
     - 10 ns
     - 29.74 ns
     - 0

The reset reaches all registers of the partition, so its tree gets 1 ns more
inside. The scan ports have a quarter of the period, as at the top. The
slack that the placed context leaves on each group, from flat timing of both
levels with propagated clocks, is given in the integration notes.

10.6 Budgets by port group
--------------------------

The budgets of section 10.5 are given below for each port group of the
partition, with the unit at the top that drives or takes the group. Every
delay counts from the mean clock arrival of the partition's registers, and
the inside share is 8.70 - 0.26 ns less the outside maximum. The minimum
outside delay is the earliest the top may change an input after that
arrival, and the hold of the partition's port flops is closed against it.

.. list-table::
   :header-rows: 1
   :widths: 22 10 26 14 10 18

   * - Port group
     - Direction
     - Far end at the top
     - Outside max / min (ns)
     - Inside (ns)
     - Reason for the outside share
   * - ``pix_data_in``, ``pix_valid_in``, ``pix_line_in``, ``pix_frame_in``
     - in
     - the block's stripe ports
     - 6.00 / 0.20
     - 2.44
     - 3.5 ns of the chip and the wire from the north edge
   * - ``pix_rst_n``
     - in
     - ``u_resets``
     - 5.00 / 0.20
     - 3.44
     - corridor wire, the rest kept for the reset tree
   * - ``cfg_*``
     - in
     - ``u_control``
     - 6.00 / 0.20
     - 2.44
     - corridor wire to the far partitions
   * - ``bg_tile_in``, ``bg_valid_in``, ``bg_value_in``
     - in
     - ``u_median_table``
     - 6.00 / 0.20
     - 2.44
     - corridor wire
   * - ``bg_req_out``, ``bg_req_row_out``
     - out
     - ``u_median_table``
     - 6.00 / 0
     - 2.44
     - corridor wire
   * - ``med_*``
     - out
     - ``u_median_table``
     - 6.00 / 0
     - 2.44
     - corridor wire
   * - ``edge_*_nbr_in``, ``edge_nbr_valid_in``
     - in
     - ``u_edge_exchange``
     - 6.00 / 0.20
     - 2.44
     - corridor wire
   * - ``edge_*_out``
     - out
     - ``u_edge_exchange``
     - 6.00 / 0
     - 2.44
     - corridor wire
   * - ``rec_data_out``, ``rec_valid_out``, ``rec_last_out``
     - out
     - ``u_record_path`` landing slots and closure FIFOs
     - 6.00 / 0
     - 2.44
     - corridor wire
   * - ``rec_credit_in``, ``rec_seam_credit_in``
     - in
     - ``u_record_path``
     - 6.00 / 0.20
     - 2.44
     - corridor wire
   * - ``sta_*``
     - out
     - ``u_control``
     - 6.00 / 0
     - 2.44
     - corridor wire
   * - ``scan_in``, ``scan_out``
     - both
     - the block's scan ports
     - 2.175 / 0
     - 6.265
     - a quarter of the period, as at the top

The corridor share covers the launching flop's clock-to-output, the repeated
wire of 2.1 to 2.5 mm along the corridor to the far partition's port group,
and the landing flop's setup. Inside, an input passes one buffer and the wire
to its port flop, and an output one flop and the wire to its pin. The reset
keeps 1 ns more inside, because its tree reaches every register of the
partition.

The pixel inputs are no hop. They come from the block's stripe ports, which
lie on the north edge straight above the partition's pixel pins, with 3.5 ns
of input delay counted from the spine's mean arrival (section 9.1). The 6.00 ns
outside covers those 3.5 ns and the top's short wire with about 2 ns to spare.
Their minimum is the chip's, 0 ns after the spine's mean arrival, while the
partition closes hold for 0.20 ns after its own mean arrival. The two budgets
therefore meet only while the two arrivals are close and the partition's
port flops keep some hold margin of their own, so the hold of these paths is
judged in flat timing.

The partition's functional SDC (``constraints/sce_stripe_func.sdc``) applies
these figures by port group, and the flat slack of each group in its placed
context is given in the integration notes, section 6.

10.7 Spare cells
----------------

Both levels carry spare cells, so that a late logic fix can be made as a
metal-only change on the routed layouts. The spares are kit cells of a
general mix, grouped in clusters that lie on a square grid of 125 um over each
partition's core and over the spine. The mix was chosen for the general case,
before any fix was known. It is given below.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Kit cell
     - In a cluster
     - Use
   * - ``sg13g2_inv_2``
     - 1
     - inversion, a small repeater
   * - ``sg13g2_buf_4``
     - 1
     - repeater, hold delay, a strong driver for a rerouted net
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - any two-input function with the inverter
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - an added term in a sum of products or a product of sums
   * - ``sg13g2_xor2_1``
     - 1
     - parity, compare and conditional inversion
   * - ``sg13g2_mux2_1``
     - 1
     - select, and a hold path for a register without an enable
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a register with an asynchronous reset, like the design's own
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - the constants on every spare input

Every input of a spare is tied low through its cluster's ``sg13g2_tielo``,
the flop's ``RESET_B`` high through its ``sg13g2_tiehi``, and every output is
left open. A fix reconnects the pins it needs on metal and leaves the tie
cells in place. Spare gates and tie cells are kept from repair, and the flops
are left free for the tree builder, which connects their clock pins: in the
partition to ``pix_clk``, at the top to the spine tap's net. The spare flops
are therefore clock sinks, and the clock reports count them. They are not in
the scan chains, because the chains are stitched by location before the
spares are placed, and a spare in a chain would have to be cut out of it on
metal before it could be used. A flop taken by a fix is thus not scanned.

The clusters are placed after the timing-driven global placement. Every grid
square that holds placeable rows gets a cluster at its centre. No cluster
lies within 40 um of an SRAM's halo in the partition, or 30 um at the top,
because the SRAMs' pin edges carry the most crowded wiring of each layout, so
a square whose centre falls there takes the middle of its rows beyond that
margin. A cluster is then added at the farthest point of any row that is
still more than 90 um from a cluster. A cluster takes two rows, its gates in one and the flop
with its ties in the next, so its cells lie within about 12 um of the
cluster's site. Every logic cell of either level therefore has each kind of
spare within 110 um, centre to centre, which an own check measures on the
routed layouts. The bands above and below the partitions at the top hold only
port repeaters, so their clusters hold one inverter, one buffer and one tie
cell. The outlines and die areas are unchanged. Release 1.2 took one spare
NOR2 of the partition for the fix of section 5.6, on Metal1 to Metal4, and
release 1.3 one spare buffer of the top for the clock trunk (section 9.2).
Release 2.0 is laid out anew from ``rtl/``, which holds the fix of
section 5.6, and balances the trunk in the flow, so every spare is free
again. The partition's fix stage and release 1.1's base that it changed were
retired, and both stay buildable from release 1.3's commit 71ed2b9. The
spares of release run f03 are counted below, the utilization added being
their area with ties over the partition's core, and at the top over the
spine's placeable area, band clusters included.

.. list-table::
   :header-rows: 1
   :widths: 20 14 18 16 16 16

   * - Level
     - Clusters
     - Spare cells
     - Of logic cells
     - Area with ties
     - Utilization added
   * - ``sce_stripe``
     - 114
     - 1,026
     - 2.4%
     - 18,823 um2
     - 0.9%
   * - ``sce_top``
     - 282, 133 of them in the bands
     - 1,607
     - 5.0%
     - 28,462 um2
     - 1.9%

The top's share is larger because its bands are 7.8 mm long on both sides of
the partitions and hold repeaters that need a spare within the same reach,
while the spine alone takes 149 full clusters.

11. Partition record format
===========================

A partition sends a record as two 96-bit beats on ``rec_data_out``, with
``rec_last_out`` asserted on the second. The record types are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 14 56 22

   * - Code
     - Type
     - Content
     - Credit
   * - 0
     - CLOSURE
     - A class without keys closes. Sums, no keys.
     - closure
   * - 1
     - SEAM
     - A class holding keys closes. Sums, LEFT0 and/or RIGHT0 valid.
     - seam
   * - 2
     - LINK
     - Two keys of one side (LEFT0 and LEFT1, or RIGHT0 and RIGHT1) belong to
       one region. No sums.
     - seam
   * - 3
     - KEY_END
     - One key (LEFT0 or RIGHT0) with ``last`` set, when no class carried it.
       No sums.
     - seam
   * - 4
     - FRAME_MAX
     - Sums of the lane's brightest unsent class without keys. ``sum_i`` = 0
       when there is none. One per lane and frame, after every SEAM, LINK and
       KEY_END record of the frame.
     - seam
   * - 5
     - FRAME_END
     - The lane's last record of the frame. No sums. ``error`` set if the
       partition saw any error in the frame.
     - closure

The fields of the two beats are given below. A key slot is
``{valid, last, line[11:0]}``, where line is the first line of the contact run.
LEFT keys belong to the partition's left seam and RIGHT keys to its right seam.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Beat
     - Bits
     - Field
   * - 0
     - [95:93]
     - type
   * - 0
     - [92]
     - frame parity, 0 for the first frame accepted after reset, toggling
       with each accepted frame
   * - 0
     - [91]
     - error
   * - 0
     - [90:57]
     - ``sum_i[33:0]``
   * - 0
     - [56:14]
     - ``sum_ix[42:0]``, stripe-local x
   * - 0
     - [13:0]
     - key slot LEFT0
   * - 1
     - [95:51]
     - ``sum_iy[44:0]``
   * - 1
     - [50:37]
     - key slot LEFT1
   * - 1
     - [36:23]
     - key slot RIGHT0
   * - 1
     - [22:9]
     - key slot RIGHT1
   * - 1
     - [8:0]
     - zero

The two beats of a record are sent on consecutive cycles, and the next record
can start in the cycle after the last beat, so records never interleave. The
``error`` bit is 0 in all types but FRAME_END. The top reads sums only from
CLOSURE, SEAM and FRAME_MAX records, and key slots only from SEAM, LINK and
KEY_END records where their valid bit is set. It ignores the LEFT keys of
stripe 0 and the RIGHT keys of stripe 3.

A record is sent only while its credit is held. Closure credits start at 4 (the
depth of the lane's closure FIFO) and the seam credit at 1 after reset. The top
returns a credit with a one-cycle pulse on ``rec_credit_in`` or
``rec_seam_credit_in`` when the record leaves its FIFO or landing slot, whether
it was divided, merged or dropped.

12. Test scenes
===============

12.1 Scene file
---------------

A scene file ``tests/cases/NAME.scene`` describes every frame of a bench run.
The model renders it and writes the expected results ``NAME.expect``. The
testbench renders the same pixels from the scene file and compares. There is
one directive per line, ``#`` starts a comment, and all numbers are
non-negative decimal integers except the frame index -1. The directives are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Directive
     - Meaning
   * - ``config FRAMES ROWS OFFSET BIN_SHIFT BG_INIT``
     - Number of frames sent, ``FRAME_ROWS``, ``OFFSET``, ``BIN_SHIFT``,
       ``BG_INIT``, all written before the first frame.
   * - ``timing BLANK S0 S1 S2 S3``
     - Line blanking in cycles, and the start delay of each stripe in cycles.
   * - ``sky LEVEL GX GY``
     - ``sky(x, y) = LEVEL + ((GX * x + GY * y) >> 12)``.
   * - ``noise AMP SEED``
     - ``noise(x, y, f) = hash(x, y, f, SEED) % (AMP + 1)``, none when AMP is 0.
   * - ``spot F X Y A R``
     - Adds ``A >> (|dx| + |dy|)`` where ``|dx| + |dy| <= R``, centred on
       (X, Y).
   * - ``rect F X0 Y0 X1 Y1 V``
     - Adds V on X0 <= x <= X1, Y0 <= y <= Y1.
   * - ``dot F X Y V``
     - Adds V at one pixel.
   * - ``event F early LINE``
     - A frame marker replaces line LINE of frame F on every stripe. Frame F is
       aborted with an invalid list. The source then sends frame F + 1 from its
       line 0, which the design discards. Frame F + 2 is processed normally.
   * - ``event F short LINE STRIPE COUNT``
     - Line LINE of frame F on that stripe carries COUNT pixels. The stripe
       aborts frame F (LENGTH) and frame F + 1 is normal. LINE is never the
       frame's last line.
   * - ``event F skew S0 S1 S2 S3``
     - Start delays for frame F only. ALIGN when they differ by more than 32.
   * - ``event F gap CYCLES``
     - Idle cycles before frame F's first line, in place of line blanking.

F is the frame index counted from 0 in the run, or -1 for every frame. x is the
global column and y the line in the frame. The pixel is
``min(4095, sky + noise + sum of objects)``. The hash is 32-bit unsigned
arithmetic with every step taken modulo 2^32:

.. code-block:: text

   h = (x * 0x9E3779B1) ^ (y * 0x85EBCA77) ^ (f * 0xC2B2AE3D) ^ SEED
   h = h ^ (h >> 15);  h = h * 0x2C1B3C6D
   h = h ^ (h >> 12);  h = h * 0x297A2D39
   h = h ^ (h >> 15)

12.2 Expected results
---------------------

``NAME.expect`` holds one item per line, and ``#`` starts a comment as in the
scene file. It lists only the frames that the design accepts, in order, so a
frame discarded after an early marker has no entry. Its items are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Line
     - Meaning
   * - ``frame F valid V count N dropped D``
     - List of frame F. V is 1 for a valid list, N the ``STAR_COUNT`` and D the
       ``DROP_COUNT``.
   * - ``star FLUX Y X``
     - One record in descending flux, decimal fields of section 7.1.
   * - ``overflow F``
     - Frame F runs out of labels, so its list is invalid and ``ERRORS``
       must show OVERFLOW. It follows the frame line.
   * - ``median F R C VALUE``
     - The median written for tile (R, C) after frame F, C counted over the
       image (0 to 31).

The star lines of a frame are its N records. When the cut at 256 falls inside a
run of equal flux, every region of that flux is listed, so a frame can have more
than N star lines. For an invalid list N and D are written as 0 and no stars are
listed. Median lines are given for every tile row completed in the frame. The
testbench cannot see medians at the ports, so they serve for debugging and unit
benches.

The model predicts label overflow by one sufficient rule. A foreground run that
touches no foreground pixel of the line above opens a region of its own, and no
region can close before its line has ended. When one line of one stripe holds
more such runs than ``LIVE_LABELS`` (128), that stripe must report OVERFLOW and
the list is invalid. Other causes of overflow are not modelled, so the scenes
stay clear of them and a frame the model expects valid must not overflow. Each
overflow scene overflows one stripe alone in a frame without an abort, so that
the OVERFLOW bit shows which stripe reported it. The neighbours of a stripe that
aborts may overflow while they wait for its edge bits.

For each frame the flux sequence of the list must equal that of the first N
expected records exactly. Within each run of equal flux, the (Y, X) pairs must
be a subset of the expected records of that flux, and equal to them when all of
them fit in the list. An invalid list is compared only by its valid bit.

``NAME.records`` holds the records that each partition sends for every frame
with a valid list, as the model predicts them. A class is a region of one stripe
alone, with stripe-local x in its sums. A class holds a key on a side when one
of its pixels takes part in that contact run (section 6.1). Because a merge
keeps the newer key, its SEAM record carries the contact run with the latest
first line that the class touched on each side. A class closes at the end of
the line after its last line, which is its close line. The classes of the last
two lines close in the frame-end flush and take the line count as close line.

A class without keys is compared with the lane's frame maximum when it is
gathered, and the fainter of the two is written to the ring (section 5.5), so a
CLOSURE record can carry the sums of a class that closed earlier. The model
follows the classes in the order of their close lines. Classes of one close line
are gathered in label order, which the model does not follow, and a class that
closes early on the next line can be gathered among them (section 12.5). The
records they leave and the maximum after them depend on that order only where
the brightest tie in I. ``make_cases.py`` stops on such a scene, except for a
tie with the maximum of the line before that a brighter class replaces later.
The two records of such a tie are listed with ORDER -1. The items are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Line
     - Meaning
   * - ``frame F``
     - The records of frame F follow.
   * - ``keys K S LINE ...``
     - First lines of the contact runs on side S (0 left, 1 right) of stripe K.
   * - ``group K S LINE ...``
     - Keys of that side that LINK records must join, because one class
       touches them all.
   * - ``closure K ORDER I IX IY``
     - A CLOSURE record, in the order the records leave. ORDER is the close
       line of the class gathered when it was written (section 12.5).
   * - ``frame_max K I IX IY``
     - The FRAME_MAX record, 0 0 0 when the lane has no class without keys.
   * - ``seam K ORDER I IX IY LEFT RIGHT``
     - A SEAM record in the order the records leave, with the key line of
       each side, -1 for none.
   * - ``last K S LINE I IX IY``
     - The SEAM record with these sums may carry the ``last`` flag of key LINE
       on side S.
   * - ``key_end K S LINE``
     - A KEY_END record may carry the ``last`` flag of key LINE on side S.

12.3 Reference model
--------------------

The model is run as shown below. ``make_cases.py`` writes every scene and its
expected results, and the generated files are committed with it. The cases
never have equal fluxes at the cut, and the script stops if a change would make
one.

.. code-block:: text

   python3 model/make_cases.py [NAME ...]            # tests/cases/NAME.scene, .expect, .records
   python3 model/sce_model.py tests/cases/NAME.scene  # expected results to standard output
   python3 model/check_model.py                       # hand-computed checks of the model

12.4 Bench runs
---------------

Each bench run is selected by ``+test=NAME`` and reads its own scene. All use
``FRAME_ROWS`` 2, so a frame is 256 lines. The runs of the top's testbench are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 8 78

   * - Run
     - Frames
     - Content
   * - ``workload``
     - 3
     - Sky gradient and noise, nominal blanking, 113 stars per frame with 12
       seam stars. Measures pixels per cycle, first-star latency and stars per
       frame.
   * - ``first_star``
     - 4
     - Minimum blanking. Frame 0 has 256 bars open at the last line in
       ascending flux (DR-1) and a brighter star on seam 1 on the last lines
       (DR-6), and the faintest bar is dropped. Frame 1 is the slowest first
       star of section 7.4: 300 regions fill the heap, 24 brighter closures per
       stripe close on the second-last line, every stripe has 128 classes open
       at the frame end, and eight unions are still open. Frames 2 and 3 hold
       256 single pixels, half on line 253 and half on the last line, in
       stripe 2 alone, which fills its record ring during the flush, and then
       spread over the four stripes (section 7.4).
   * - ``many_stars``
     - 1
     - 300 regions closing in raster order with the brightest last, 44 dropped
       (DR-8).
   * - ``seams``
     - 1
     - The three-pixel star at (1023,10), (1024,11), (1023,12), a zig-zag on
       lines 100 to 103, a U-shape under the seam, a U on its side, a class
       with three contact runs on one side and a merge of two classes each
       holding a key. Every shape is placed on all three seams and again
       mirrored, so every stripe holds keys on both sides. Two regions across
       three stripes and seam stars on the last lines (DR-3, R2-4). Eight
       classes fill the key table on the left side of seam 0 (lines 236 to
       250), and a U in stripe 0 merges on line 163 while 100 bars hold
       labels up to about 100.
   * - ``saturate``
     - 1
     - A region filling stripe 1 and a second saturated region of equal flux
       (DR-4). The frame thresholds against ``BG_INIT``, which equals the
       median a dark frame leaves, so it stands for the frame after a dark one.
   * - ``sky``
     - 3
     - Sky gradient and noise with ``BG_INIT`` above the sky. Frame 0 has no
       stars, and a line of 200 single pixels in stripe 2 overflows the labels.
       Backgrounds settle over the frames (DR-7), also from a random start
       state (DR-5), and each frame uses the medians of the one before (R2-5).
       Frames 1 and 2 have a star in every tile, so every median shows in a
       flux. Line 127 of stripe 1 in frame 1 runs on to 1,030 pixels, so that
       abort meets the median scan of tile row 0, and frame 2 shows the
       medians it kept.
   * - ``blanking``
     - 3
     - Minimum blanking, 128 single pixels on one line, an empty line, then 64
       new regions from column 0 (DR-9). A streak absorbing 79 specks beside
       56 open bars in one stripe (DR-12). Frame 0 has them in stripes 1 and 2,
       frame 1 in the other stripes. Label overflow in stripe 1 of frame 2.
   * - ``resets``
     - 2
     - Frame 0 gives the same list around the resets, and a frame cut by a
       reset leaves no trace in the next. A frame marker 450 cycles after a
       pixel reset, before the histogram banks are clear, is dropped as
       STRAY. Label overflow in stripe 3 of frame 1.
   * - ``apb``
     - 2
     - Identical frames. Dots of value 30 are the only pixels with a weight
       below 100, so an ``OFFSET`` between 30 and 99 removes exactly their
       records. Before the frames both resets are applied with ``test_mode``
       at 1, where the pins reach the flops directly, and the registers must
       read their reset values.
   * - ``stall``
     - 3
     - Frames of 203 stars for back-pressure. Frame 2 starts while frame 0
       drains and frame 1 waits, so its list is lost. Frame 0 also holds two
       median probes per stripe, tiles whose cumulative count misses half the
       tile by a few counts at the bin below the median, and frame 1 has a
       star in each probe tile.
   * - ``errors``
     - 4
     - ALIGN and two wrong line lengths in frame 0, an early marker at line 180
       of frame 1 (frame 2 discarded), then a gap and a last frame whose
       backgrounds show which rows each error kept (DR-2, R2-6). Frame 3 has a
       star in every tile.
   * - ``review``
     - 4
     - Frame 0 gets an early marker at line 129 and frame 1 is discarded.
       Frame 2 has folded labels reused on the same line in every stripe, 15
       bright closures per stripe at the end of the second-last line, a full
       list and backgrounds that differ by row. Frame 3 holds one star in the
       row whose background changes (R2-1, R2-2, R2-3, R2-5, R2-6). Label
       overflow in stripe 0 of frame 0.

Eight cases are written with the others but are not among the twelve runs,
which is the most the sign-off bench check takes. The cases of the repair
tests of section 12.7 are left out of the runs as well. ``make bench-cases`` runs the
first three on the same testbench. ``ring_full`` lies beyond the load of
section 5.6, and ``flush_overflow`` sets ``ERRORS.OVERFLOW`` before the valid
list of frame 0 completes, so both run only on the partition's testbench.
``scan_reset`` runs on a testbench of its own (section 12.8). The
frame step cases run on the frame step testbench (``tb/repairs/frame_step/run.sh``),
which adds to the scene's frames a frame that the stripes disagree on. It
requires that frame's list within 20,000 cycles of its last line, and reads
``PIXEL_COUNT`` to tell how many stripes took it.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Case
     - Frames
     - Content
   * - ``neighbour_abort``
     - 2
     - Stripe 2 aborts frame 0 with LENGTH and frame 1 is normal, so the list
       of frame 1 must be valid.
   * - ``full_frame``
     - 2
     - ``FRAME_ROWS`` 32 at nominal blanking (99 cycles, from 115 MHz over
       25 frames/s of 4096 lines). The sky rises by 20 DN per tile row, a star
       sits in each of the 1,024 tiles and eight on each seam, and frame 1
       thresholds against the medians of frame 0. Measures pixels per cycle and
       first-star latency at full size.
   * - ``flush_wait``
     - 2
     - Minimum blanking. In stripe 1, 64 closures fill the record ring before
       the last line of frame 0, which opens 128 more, so the flush waits for
       closure credits. Frame 1 closes four classes on its line 1 during that
       flush (section 5.6).
   * - ``ring_full``
     - 2
     - As ``flush_wait`` with 128 closures two lines before the frame end, so
       the ring is nearly full when the flush starts. Frame 1 overflows its
       line queue and its list is invalid, which the model does not predict,
       so ``make bench-ring-full`` fails. The list of frame 0 is valid.
   * - ``flush_overflow``
     - 2
     - Minimum blanking. Stripe 1 opens 128 classes on the last line of
       frame 0, and line 0 of frame 1 asks for 200 new labels during that
       flush, so frame 1 overflows while frame 0 stays valid (section 5.6).
   * - ``frame_step``
     - 2
     - Minimum blanking, 20 stars in frame 0 and 25 in frame 1, some in every
       stripe. Before frame 0 the bench sends two lines that both start with a
       frame marker, 0, 8, 16 and 24 cycles apart between the stripes, and
       clears ``ENABLE`` with a write that ends 20, 40, 50, 60 or 90 ns before
       the first marker. A frame that only some stripes take must be reported
       as ALIGN and EARLY with an invalid list of its own. Both later lists
       must be exact, with no error bit from their first marker on.
   * - ``frame_step_length``
     - 3
     - Minimum blanking with 20, 22 and 25 stars. The bench cuts the last line
       of frame 0 short on stripe 1 (1000 pixels) or stripe 3 (500), so frame
       1's marker aborts frame 0 there with LENGTH and is refused there. The
       lists of frames 0 and 1 must be invalid, with LENGTH and ALIGN
       reported, and frame 2 must have its exact list and no error bit.
   * - ``scan_reset``
     - 2
     - ``FRAME_ROWS`` 4 at nominal blanking, ``BIN_SHIFT`` 4, a flat sky
       200 DN above ``BG_INIT`` with no noise, so that every median differs
       from ``BG_INIT``, and a star in each of the 128 tiles, whose flux
       shows the background of its tile.

12.5 Partition bench
--------------------

The top's testbench cannot see a partition's record port. The partition's
testbench takes ``sce_stripe`` alone and one stripe of a scene
(``+test=NAME +stripe=K``), and acts as the top. It answers background requests
from the medians that the partition sends, sends the neighbour bits of each
line four cycles after the partition's own line end, thresholded against the
model's medians of the neighbour tiles, returns the seam credit after 6 cycles
and one closure credit every 100 cycles, the pace of a lane whose neighbours
are busy. ``+neighbour_delay=N`` moves the neighbour bits to N cycles after the
line end, and 36 stands for neighbours that start 32 cycles later (section 6.5).
It compares every median with ``NAME.expect`` and the records of each frame with
``NAME.records`` (section 12.2) when the frame's FRAME_END record arrives.

The record checks are listed below.

* Every CLOSURE and SEAM record is sent exactly once with its sums and keys,
  and FRAME_MAX carries the listed sums.
* The CLOSURE records leave in the order of their ORDER lines, and so do the
  SEAM records.
* FRAME_MAX follows every SEAM, LINK and KEY_END record of its frame.
* FRAME_END follows every record of its frame, and leaves within 200 cycles
  (two closure credit periods) of the frame's FRAME_MAX and last CLOSURE record.
* KEY_END names exactly one key, in LEFT0 or RIGHT0, with ``last`` set.
* Every key carries ``last`` exactly once, on a record that ``NAME.records``
  lists for it where it lists any.
* The keys joined by LINK records form the listed groups, and no record is
  left over after the last FRAME_END.

Records of one frame in the two credit streams interleave as the credits allow,
so CLOSURE records are not ordered against SEAM, LINK and KEY_END records. LINK
and KEY_END records are written at the key step of a line, while SEAM records
wait for their class to be gathered, so they are not ordered against SEAM
records either. How many LINK records a group takes depends on the order of the
merges and is not compared.

The gather scan visits the labels in turn and takes each closing class it
passes, so classes of one close line leave in label order. A class that waits
for the line end is gathered after the key step of its close line. A class with
a single run on its last line, away from the seam columns and without a merge,
closes early, while the labelling passes that run, and is gathered after the key
step of the line before. Classes of consecutive close lines can therefore be
gathered between the same two steps, and a record may follow one whose ORDER is
one greater. A record of ORDER -1 may leave anywhere.

The order between close lines holds while the scan keeps up. The model
estimates the ring at the bench's pace and takes the scan to fall behind where
the ring comes within 32 records of its 128, or where a line closes more classes
than half its cycles gather at 8 cycles each. From such a line until a line that
clears, every close line takes the ORDER of the first, so their records may
leave in any order.

The ``last`` flag goes with the SEAM record of the holder gathered last when the
contact run has ended by then, and otherwise with a KEY_END record at the end of
the run. The model gives each holder the steps between which it can be gathered,
from the step of its close line for a class that waits for the line end, and
from the step before for one that may close early. It lists the SEAM record of
every holder that can be gathered last after the run's end, and a KEY_END
record when every holder can be gathered before it. The span of a holder that
closes at the end of the last line reaches the flush, which ends a run reaching
the frame end, and the span of a holder where the scan may fall behind reaches
the frame end.

A key that a holder gave up for a newer one is released by a LINK record, whose
place among the merges the model does not follow. Such a key has no ``last`` or
``key_end`` line and is checked only for carrying the flag once.

The bench takes short lines (``event F short``) on the stripe under test. The
partition aborts the frame with LENGTH and flushes it, and the neighbour bits of
the lines it no longer processes still arrive at the neighbours' line ends. The
bench expects one LENGTH pulse in such a frame, STRAY pulses until the next frame
start and the FRAME_END record with ``error`` set, and fails on any other status
error. The records of an aborted frame are not compared, because its list is
invalid and the classes it flushes depend on where the abort meets the line.
In a frame that ``NAME.expect`` gives as overflowing, the bench takes OVERFLOW
pulses, and expects the FRAME_END record with ``error`` set once one has
arrived. Without a pulse it takes either value, because line-end overflow
after the next frame start reaches the FRAME_END record alone. The records of
such a frame are not compared either. An
early frame marker resynchronises the whole source, and ALIGN and a neighbour's
abort need the other partitions, so scenes with these are left to the top's
testbench and refused here.

The runs of the partition bench are listed below. Each takes a few seconds, and
``full_frame`` about 30 seconds.

.. list-table::
   :header-rows: 1
   :widths: 18 10 24 48

   * - Scene
     - Stripes
     - Run by
     - Content
   * - ``seams``
     - 0, 3
     - sign-off
     - Section 12.4.
   * - ``workload``
     - 1
     - sign-off
     - Section 12.4.
   * - ``seams``, delay 36
     - 1
     - sign-off, ``make bench-cases``
     - Neighbour bits 36 cycles after the line end, so classes wait for them.
   * - ``partition_abort``
     - 1
     - sign-off, ``make bench-cases``
     - Frame 0 ends with 79 CLOSURE records in stripe 1's ring, about 8,000
       cycles at the bench's pace, and frame 1 sends a SEAM record on line 2
       meanwhile, so a FRAME_END held back by the next frame's records fails.
       Line 150 of frame 1 carries 700 pixels and the stripe aborts with classes
       open. Line 127 of frame 3 runs on to 1,030 pixels, so the stripe completes
       tile row 0 and aborts during its median scan. Frames 2 and 4 must follow
       cleanly.
   * - ``full_frame``
     - 0 to 3
     - ``make bench-cases``
     - Section 12.4. The records of frame 1 check the background of every tile.

``make bench-cases-bad`` runs the bench on copies of the RTL with one mutation
each, listed below, and passes only when the run fails with the message of the
check named.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Mutant
     - Run
     - Failing check
   * - ``keep_newer``
     - ``seams`` 0
     - The record that carries ``last`` (a merge keeps the older key).
   * - ``gather_odd_late``
     - ``many_stars`` 1
     - CLOSURE order (closing classes of odd labels wait for the flush).
   * - ``frame_max_sums``
     - ``seams`` 0
     - FRAME_MAX sums (bit 44 of Iy inverted).
   * - ``key_end_slots``
     - ``seams`` 0
     - KEY_END slots (its key named again in the second slot).
   * - ``frame_end_overtakes``
     - ``seams`` 0
     - Records after the last FRAME_END (FRAME_END does not wait for FRAME_MAX).
   * - ``frame_max_pending``
     - ``partition_abort`` 1
     - FRAME_END latency (no FRAME_MAX record is counted as sent).
   * - ``frame_end_error``
     - ``partition_abort`` 1
     - FRAME_END ``error`` of an aborted frame (stuck at 0).
   * - ``frame_end_error``
     - ``flush_overflow`` 1
     - FRAME_END ``error`` of a frame that pulsed OVERFLOW (stuck at 0).
   * - ``length_silent``
     - ``partition_abort`` 1
     - LENGTH pulses (a short line aborts without LENGTH).
   * - ``snap_early``
     - ``seams`` 1, delay 36
     - Any record check (classes that wait for the line end close before its
       neighbour bits are applied). The run with a delay of 4 cycles passes.

``make bench-cases`` also runs ``flush_wait`` and ``flush_overflow`` on
stripe 1 (section 5.6), and ``make bench-ring-full`` runs ``ring_full`` on
stripe 1, which fails (section 5.6).

12.6 Record rules
-----------------

Two rules of the partition are checked in every run of both testbenches by
assertions in the RTL, which synthesis leaves out. A failed assertion ends the
run. The rules are armed by the first reset, because a run may start the flops
in a random state.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Rule
     - Assertion
   * - frame maximum
     - At the record port, no CLOSURE record has a larger ``sum_i`` than the
       FRAME_MAX record of its parity, whichever leaves first, and a parity
       sends one FRAME_MAX record until its FRAME_END record. Ties are allowed.
   * - frame parity
     - In the labeller, no class is marked as closing while its frame parity
       differs from the record parity of the closure unit. A class of the next
       frame can therefore not be gathered, and none of its records can leave,
       with the parity of the frame being flushed.

The labeller checks two rules of its own in the same way. The allocation rule
fails when a label is allocated with its closing state, fold or sums flag set,
or outside a frame's first pixel with a run count set, because allocation
clears none of them. The window rule fails when the class that the labelling
passes is not an open root.

The partition's testbench adds a monitor on the partition's ports. It keeps
the frame maximum rule per parity from the records, and checks the frame
parity rule from outside: no record of a parity arrives between that parity's
FRAME_END record and the next accepted frame of that parity, each FRAME_END
record matches the next accepted frame that has ended, and the ``sum_i`` of the
CLOSURE, SEAM and FRAME_MAX records of a frame without errors equals the
foreground weight of that frame, which the monitor adds up from the pixel,
configuration and background ports. A class gathered with the other frame's
parity moves ``sum_i`` from one frame to the other.

``make record-rules-bad`` plants faults in a copy of the RTL and passes only
when each run fails with the rule's message. On the partition's testbench,
with the simulator's error limit raised so that the assertions do not end the
run first, the monitor fails on a fainter closing class kept as the frame
maximum and on a FRAME_MAX record with the other parity (``seams``), and both
the monitor and the frame parity assertion fail on early closures released
during the flush (``flush_wait``). On the top's testbench the frame maximum
assertion fails on the first fault in stripe 0, and the frame parity assertion
on new labels tagged with the other parity in stripe 1 (``seams``). Early
closures released during the flush do not show there, because the top's
closure credits end the flush before the next frame has a class to close. A
FRAME_MAX record with the other parity breaks neither assertion within one
frame and is caught by the monitor alone.

The top's landing checks a third rule of the partition in the same way, as
an assertion on each lane's record port that synthesis leaves out. A FRAME_END
record must land only after the FRAME_MAX record of its own frame (section
6.4), so each lane counts the two record types and fails the run when a
FRAME_END record lands first. The top tolerates that order in most scenes,
because its frame end waits while the lane's landing slot holds a record of
the frame, so the lists alone do not show it. Where the top is part of the
partition's testbench, the assertion stays in every run. ``make
bench-cases-bad`` runs ``seams`` on the top's testbench with the record
port's FRAME_MAX count stuck non-zero in stripe 0 and passes only when the
assertion fails there, since seam records queued at the frame end hold
stripe 0's FRAME_MAX record behind the seam credit.

12.7 Repair tests
-----------------

Each repair test checks one rule at the ports of a level. It lives in
``tb/repairs/NAME/`` with its testbench and a ``run.sh``, which builds the
bench, runs it and prints ``REPAIR PASS NAME`` or ``REPAIR FAIL NAME: reason``
as its last line. It exits with 0 only on a pass, and a time-out, a crash or a
missing result is a failure. ``RTL_DIR`` selects the RTL under test (``rtl/``
by default) and ``BUILD_DIR`` the build folder (``build/repairs/NAME``).
``make repair-tests`` runs them all. Their scenes are written by
``make_cases.py`` with the other cases, and their star lists and records come
from the model. The frame step test is given in section 12.4. The tests of the
seam join and of the frame end are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 18 30 36

   * - Test
     - Bench
     - Runs
     - Must hold
   * - ``seam_unions``
     - Top's testbench (section 12.4)
     - ``seam_unions_seven``, then ``seam_unions`` and ``seam_unions_link``
     - One frame at minimum blanking with 100 bars in stripe 1 on lines 190
       to 225 and seven or eight nested regions over seam 0, region k with
       its bar on line 200 + 3k. Every stripe-0 part lands before the
       stripe-1 parts, so seven or eight unions are open at once in the
       merge table (section 6.4). In ``seam_unions_link`` the stripe-1 parts
       stay open to line 240, and a second contact run of region 7 on
       line 236 makes stripe 1 send a LINK record while all eight unions are
       open. The list must be exact and valid, with no ``ERRORS`` bit.
   * - ``last_line_pause``
     - ``last_line_pause_tb``, at the top
     - ``last_line_pause1`` on stripe 1 with pauses of 60, 200 and 400
       cycles, ``last_line_pause2`` on stripe 2 with 60 and 300 cycles
     - Valid of stripe k drops for the pause after pixel 500 of the last
       line of frame 0, while the other stripes end the frame, and frame 1
       starts on all stripes after the latest last pixel. The stripe has a
       6 x 2 region over its left seam on lines 254 and 255 and a 6 x 1
       region over its right seam on line 255. Both lists must be exact and
       valid, with no ``ERRORS`` bit. The bench compares every list star by
       star, also an invalid one.
   * - ``timeout_status``
     - ``timeout_status_tb``, partition alone on stripe 1
     - Neighbour bits of frame 0 up to line 200, 100, 200, 250 and 150, and
       the marker of frame 1 127, 129, 131, 135 and 140 cycles after the
       last pixel of frame 0. Three more runs (bits up to line 200, 250 and
       100, marker after 135, 131 and 138 cycles) also invert
       ``edge_left_nbr_in`` without ``edge_nbr_valid_in`` 0, 3 and 6 cycles
       after the marker, the mark of a neighbour that has gone.
     - No ``sta_error_out`` pulse from ``sta_frame_start_out`` of frame 1
       on. The FRAME_END record of frame 0 carries ``error`` and that of
       frame 1 does not, and the records of frame 1 match
       ``timeout_status.records`` as in section 12.5.

The ``frame_queue`` test (``frame_queue_tb``, at the top) starts a frame while
the records of two earlier frames are still at the top. Its scene has
``FRAME_ROWS`` 2 and minimum blanking. Frame A holds 20 stars and 220 single
pixels on its last line, whose records reach the divider until about 5,000
cycles after its last pixel. The marker of frame B follows after the minimum
blanking, and the next line of every stripe starts with a frame marker, which
aborts B with EARLY and is refused. Frame C starts on the line after that,
about 2,250 cycles after the last pixel of A, and frames D and E follow. In the
run ``all_take`` every stripe takes C. In ``stripe3_refuses`` stripe 3 sends
line 1 of B in place of the refused marker, so the marker of C aborts B there
and C is reported as ALIGN. The lists of A, C, D and E must be exact and valid,
except that of C when stripe 3 refuses it, which must be invalid. The list of
B must be empty and invalid, ``FRAME_COUNT`` must read 5, and no ``ERRORS`` bit
may be set from the marker of D on. No list is lost, because neither bank is
draining or holds a complete list when B's empty list completes and C takes a
bank (section 7.2), so ``LIST_LOST`` must stay clear and ``LOST_COUNT`` must read 0. A run written as
``all_take:20`` sends B twenty line slots later, after the list of A has left,
and serves as the control.

The run ``four_held`` refuses a frame marker while the top holds four frames.
After frame A, frames B, C and D each start on all four stripes and are
aborted with EARLY by a refused marker at the start of their line 1. Each next
marker comes one line later, 1,088 cycles after the abort, which is the least
spacing that section 2.2 accepts at minimum blanking. D then starts about 4,400
cycles after the last pixel of A, while A is filled and B and C wait, and the
marker of E comes about 6,600 cycles after it. The 220 pixels of the other runs
would let the list of A complete before that marker, so this run has its own
scene, in which A closes 400 single pixels on its last line, 100 in each
stripe. Their records reach the divider until about 11,000 cycles after the
last pixel of A, and 100 open classes per stripe keep the flush and the record
ring within the limits of sections 5.5 and 7.4. Every stripe must refuse E, so
``FRAME_OPEN`` must read 0 during its four lines, ``FRAME_COUNT`` must not
count it, its pixels may set STRAY alone, and no list follows for it. Frame F
starts after four empty line slots, and the bench fails the run unless the
first list report, which follows the end of the hold, came at least 1,000
cycles before the marker of F. The list of A must be exact and valid, the
lists of B, C and D empty and invalid, and the list of F exact and valid with
``FRAME_NUMBER`` 4, all in frame order. The lists of A, B and C can complete
within one status transfer of the list of D, and are then judged by the stream
alone. ``FRAME_COUNT`` must read 5, and no ``ERRORS`` bit may be set from the
marker of F on. No list is lost, because B, C and D hold no region and leave
their banks free as they complete, so the list of A holds the only busy bank
whenever a later frame takes one (section 7.2). ``LIST_LOST`` must therefore
stay clear and ``LOST_COUNT`` must read 0.

12.8 Directed tests
-------------------

A directed test checks one rule at the top's ports that no bench run reaches.
It lives in ``tb/directed/NAME/`` with its testbench, which takes the top
instance, the stripe driver and the list checks of the repair tests
(section 12.7), and a ``run.sh`` that builds it, runs it from a random start
state and prints ``TEST PASS NAME`` or ``TEST FAIL NAME`` as its last line.
It exits with 0 only on a pass. ``make bench-cases`` runs it, and ``make
bench-cases-bad`` runs it on a bad input, where it must fail with the
message named below.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Test
     - Must hold
     - Bad input
   * - ``scan_reset``
     - The bench sends the case's frame 0 up to one line after the last line
       of tile row 2 and applies a minimum-length pixel reset there, 2.7 ns
       into line 385, while each stripe's median scan of that row runs in the
       line blanking. It sends two more lines, which must set STRAY alone,
       and no list may follow for the cut frame. After the pixel domain is
       ready, both frames of the case follow. Their lists must be exact and
       valid with ``FRAME_NUMBER`` 0 and 1, ``FRAME_COUNT`` must read 2 and
       no ``ERRORS`` bit may be set. The reset must end the scans and empty
       the tile table, so frame 0 takes ``BG_INIT`` in every tile; a median
       of the cut scan that reaches the table changes the fluxes of that
       row's stars.
     - The reset line of the scan's busy flag removed from
       ``sce_median_scan`` (``scripts/scan_reset_bad.sh``): a star flux of
       frame 0 must mismatch.
