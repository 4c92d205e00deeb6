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
model ``model/sce_model.py`` is the executable form of sections 2 to 7 and of the
test scenes (section 12).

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
reached the pixel domain, is always accepted. The pixels of a frame whose marker
is not accepted are STRAY (section 8).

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
next. After tile row r, the median scan latches that row's 8 backgrounds and its
``BIN_SHIFT`` before the bank can be reused, sends the 8 medians, and only then
requests the backgrounds of row r + 2. Rows past the frame's last row are the
rows 0 and 1 of the next frame. The top answers a request only after every
median it has received from that stripe is written to the table. With
``FRAME_ROWS`` 2 the request that follows row 0 therefore returns the median
that row 0 has just produced.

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
labels. It has ``LIVE_LABELS`` labels (planned 128, accepted 64 to 192). Merges
do not move sums. A class keeps each member label's partial sums until it
closes, and the closure adds them. When the accumulator memory is idle, a
member's sums are folded into its root and the member label is freed, so a long
region that absorbs many small regions does not hold one label for each.

A folded member label keeps its root entry and stays out of the free list until
the following line has been labelled and its labels rewritten with resolved
roots. Otherwise a label still held in the label memory could be given to a new
region on the same line, and the old region's pixels would resolve to it.

A class closes at the end of the first line that has none of its pixels. Closing
classes wait in a queue of label numbers behind run updates, because a line of
many small regions followed by an empty line can need more gather reads than
the blanking holds. A class holding seam keys closes only after the neighbour
bits of that line have been applied (section 6.1).

When labels, the closing queue, the record buffer or the seam key table run out,
the partition reports OVERFLOW. The frame goes on, but its list is marked
invalid.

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

Each partition reports its column 0 and column 1023 bits after every line. The
top forwards them through a one-entry holding register per source and pulses
``edge_nbr_valid_in`` when both bits of a line are present. Stripe 0 always has
a left bit of 0 and stripe 3 a right bit of 0. The registers fed by stripe k are
cleared when stripe k reports a frame start. A partition learns its neighbour's
bit of line y only after line y ends, so a class's closure at the end of line y
waits until the bits of line y are applied. A partition never waits for
neighbour bits at its frame end, because the flush closes every class.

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

The top unions records that share a key (seam, parity, line) and adds their
sums. A union goes to the divider once every key in it has been finished on both
sides. After all four FRAME_END records of a frame, an incomplete union is sent
with the error flag and sets ``ERRORS.SEAM``, so the merge table always empties.

If a neighbour aborts its frame, the waiting partition's closures stall until
its own frame end, possibly with OVERFLOW. That frame's list is invalid in any
case.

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
brightest, 256 in all. A newcomer brighter than the root of a full heap replaces
the root. ``DROP_COUNT`` gives the number of regions of the frame that are not in
its list, that is the number of regions minus 256 when there are more. It counts
both newcomers dropped at a full heap and roots pushed out.

The star memory has two banks, one filling and one draining. A completed list
waits while the previous one drains. If a frame starts while both banks are held
(one draining, one complete and waiting), that frame's list is discarded and
counted in ``LOST_COUNT`` with the ``LIST_LOST`` interrupt. Its records are
consumed and dropped.

7.3 First star
--------------

The first beat of a list is valid at most 2,000 cycles after the last pixel of
the frame's last line on the latest stripe, when the previous list has finished
and ``star_ready_in`` is high.

At the frame end each partition sends its seam records first and then one
FRAME_MAX record with the brightest class that holds no key and has not been
sent. The search covers open classes and classes waiting in the closing queue or
record buffer, so a frame maximum cannot overtake a brighter class that is still
on its way. The top divides FRAME_MAX records and seam unions ahead of the
closure FIFOs. The register outside the heap holds the brightest star, and it is
sent first once all of the following hold:

* every lane's FRAME_MAX record has arrived, and every record that arrived on
  that lane before it has been divided and compared;
* the merge table is empty and its unions are divided;
* another star is held in the heap (``star_last_out`` = 0), or every FRAME_END
  record has arrived and every record of the frame is inserted
  (``star_last_out`` = 1 when the heap is empty).

The first star is therefore never sent while the top cannot yet tell whether it
is the last. The remaining stars follow in descending flux once every record of
the frame is inserted.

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
     - Labels, closing queue, record buffer or seam key table exhausted.
     - Frame goes on, list invalid.
   * - ALIGN
     - The four stripes' accepted frame markers lie more than 32 cycles apart
       (detected at the top).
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

An early frame marker that caused an abort does not start a frame. The partition
resynchronises, so the frame that the marker starts is discarded as STRAY and
processing resumes at the following frame marker. STRAY pixels between frames do not mark the next
frame's list invalid. A frame's list is valid when none of LENGTH, EARLY,
OVERFLOW, ALIGN and SEAM occurred in it and the list was not lost.

9. Clocks, resets and modes
===========================

``pix_clk`` (8.70 ns) clocks the partitions, the top's pixel domain and the star
stream, and ``apb_clk`` (20 ns, asynchronous) clocks the APB slave, its
registers and ``irq_out``. Both resets are asserted asynchronously and released
synchronously in their own domain. In ``shift`` mode ``scan_en`` and
``test_mode`` are held at 1 and both clocks run at 40 ns.

10. Floorplan
=============

The outline is long and narrow, about 5:1, between the detector receiver to the
north and the attitude processor to the south. The four partitions sit in a row,
two on each side of a central spine that holds the top logic and its two SRAMs.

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

A record is sent only while its credit is held. Closure credits start at 4 (the
depth of the lane's closure FIFO) and the seam credit at 1 after reset. The top
returns a credit with a one-cycle pulse on ``rec_credit_in`` or
``rec_seam_credit_in`` when the record leaves its FIFO or landing slot.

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
   * - ``median F R C VALUE``
     - The median written for tile (R, C) after frame F, C counted over the
       image (0 to 31).

The star lines of a frame are its N records. When the cut at 256 falls inside a
run of equal flux, every region of that flux is listed, so a frame can have more
than N star lines. For an invalid list N and D are written as 0 and no stars are
listed. Median lines are given for every tile row completed in the frame. The
testbench cannot see medians at the ports, so they serve for debugging and unit
benches.

For each frame the flux sequence of the list must equal that of the first N
expected records exactly. Within each run of equal flux, the (Y, X) pairs must
be a subset of the expected records of that flux, and equal to them when all of
them fit in the list. An invalid list is compared only by its valid bit.

12.3 Reference model
--------------------

The model is run as shown below. ``make_cases.py`` writes every scene and its
expected results, and the generated files are committed with it. The cases
never have equal fluxes at the cut, and the script stops if a change would make
one.

.. code-block:: text

   python3 model/make_cases.py [NAME ...]            # tests/cases/NAME.scene, NAME.expect
   python3 model/sce_model.py tests/cases/NAME.scene  # expected results to standard output
   python3 model/check_model.py                       # hand-computed checks of the model

12.4 Bench runs
---------------

Each bench run is selected by ``+test=NAME`` and reads its own scene. All use
``FRAME_ROWS`` 2, so a frame is 256 lines. The runs are listed below.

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
     - 1
     - 256 bars open at the last line in ascending flux (DR-1) and a brighter
       star on seam 1 on the last lines (DR-6). The faintest bar is dropped.
   * - ``many_stars``
     - 1
     - 300 regions closing in raster order with the brightest last, 44 dropped
       (DR-8).
   * - ``seams``
     - 1
     - The three-pixel star at (1023,10), (1024,11), (1023,12), a zig-zag on
       lines 100 to 103, a U-shape under seam 2, a U on its side across seam 1,
       a region across three stripes, a class with three contact runs on one
       side, a merge of two classes each holding a key, and seam stars on the
       last lines (DR-3, R2-4).
   * - ``saturate``
     - 1
     - A region filling stripe 1 and a second saturated region of equal flux
       (DR-4). The frame thresholds against ``BG_INIT``, which equals the
       median a dark frame leaves, so it stands for the frame after a dark one.
   * - ``sky``
     - 3
     - Sky gradient and noise with ``BG_INIT`` above the sky. Frame 0 has no
       stars and gives a valid empty list. Backgrounds settle over the frames
       (DR-7), also from a random start state (DR-5), and each frame uses the
       medians of the one before (R2-5).
   * - ``blanking``
     - 1
     - Minimum blanking, 128 single pixels on one line, an empty line, then 64
       new regions from column 0 (DR-9). A streak absorbing 79 specks beside
       56 open bars in one stripe (DR-12).
   * - ``resets``
     - 2
     - Identical frames, so any complete frame gives the same list around the
       resets.
   * - ``apb``
     - 2
     - Identical frames. Dots of value 30 are the only pixels with a weight
       below 100, so an ``OFFSET`` between 30 and 99 removes exactly their
       records.
   * - ``stall``
     - 3
     - Identical frames of 203 stars for back-pressure. Frame 2 starts while
       frame 0 drains and frame 1 waits, so its list is lost.
   * - ``errors``
     - 4
     - ALIGN and two wrong line lengths in frame 0, an early marker at line 180
       of frame 1 (frame 2 discarded), then a gap and a last frame whose
       backgrounds show which rows each error kept (DR-2, R2-6).
   * - ``review``
     - 4
     - Frame 0 gets an early marker at line 129 and frame 1 is discarded.
       Frame 2 has folded labels reused on the same line, 15 bright closures
       per stripe at the end of the second-last line, a full list and
       backgrounds that differ by row. Frame 3 holds one star in the row whose
       background changes (R2-1, R2-2, R2-3, R2-5, R2-6).
