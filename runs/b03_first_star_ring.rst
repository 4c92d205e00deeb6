.. ---------------------------------------------------------------------------
.. b03_first_star_ring.rst : first star with a full record ring
.. ---------------------------------------------------------------------------

=================================================
Run b03: first star with a full record ring
=================================================

Frames 2 and 3 were added to the ``first_star`` run to hold the 256 regions of
a frame at its end. Frame 2 was first built with 128 single pixels on line 254
of stripe 2, which close while line 255 is labelled, and 128 pixels on line 255
behind them that take over their labels and stay open. Frame 3 spread the same
load over the four stripes. On the RTL of commit e433432 the run failed in
frame 2:

.. code-block:: text

   MISMATCH first_star: frame 2: first star 2099 cycles after the last pixel (limit 2000)
   FIGURE first_star_cycles 2099
   4 lists checked over 1136697 pixel cycles
   BENCH FAIL

Cause
=====

Stripe 2 has 255 ring records to place at the frame end (all classes but the
frame maximum), and its lane drains one record every 25 cycles. The ring, the
record port's staging register and the closure FIFO hold 133, so the flush
filled the ring after about half of its classes. Each further class then waited
in the gather for a closure credit, and the FRAME_MAX record, which follows the
last gather, left 2,056 cycles after the last pixel instead of about 930. The
specification (section 7.4) derives the limit. With 128 classes open at the
frame end, about 88 classes closing while the last line is labelled still fit,
and frame 2 had 128.

Fix
===

While the ring is full in the first pass of the flush, the closure unit leaves
a class without keys in its own word of the accumulator memory and keeps its
label. A class brighter than the held frame maximum first swaps with it, by one
write of the old maximum into the class's word, so every class left behind is
fainter than the FRAME_MAX record. After one lap of the scan over all labels
the FRAME_MAX record leaves, and the classes left behind are gathered into the
ring as it drains, ahead of the FRAME_END record. The change is in
``sce_closure`` alone. The partition must be synthesized and laid out again.

Scene
=====

The failing frame sits at the edge of the labels as well as past the ring.
The closure scan may reach the first closing class of line 255 up to a lap of
128 cycles late, and only about 105 of the 128 new regions are then sure of a
label. The top's testbench passed it without OVERFLOW, but the partition's
testbench, run privately on stripe 2, lost one label on line 255 with either
RTL. The model predicts no overflow there, and the scenes keep clear of
overflow that the model does not predict (specification, section 12.2).
Frame 2 was therefore moved to the limit case of section 7.4, which is safe for
the labels: 128 pixels on line 253 close while the empty line 254 is labelled,
and 128 on line 255 stay open. Its ring still overflows by about 4 records in
the flush. The failing frame is kept in this record and in the specification,
and the region path's unit testbench holds the same mechanism in its ``ring``
case, with a load that is safe for the labels.

Results
=======

The figures below come from the ``first_star`` run of the top's testbench on
the RTL before and after the fix, and from the ``ring`` case of the region
path's unit testbench (seed 1, one closure credit every 100 cycles).

.. table:: First star and frame maximum before and after the fix, in cycles

   =======================================================  ============  ============
   Item                                                     Before        After
   =======================================================  ============  ============
   Frame 0, first star after the last pixel                 660           660
   Frame 1, first star after the last pixel                 1,306         1,306
   Failing frame 2, first star after the last pixel         2,099         974
   Failing frame 2, FRAME_MAX of stripe 2 after the pixel   2,056         931
   Failing frame 2, flush of stripe 2 done after the pixel  2,106         2,106
   Frame 2 as committed, first star after the last pixel    1,075         975
   Frame 3 as committed, first star after the last pixel    436           418
   Unit ``ring`` case, FRAME_MAX after the frame end        8,590, 8,479  790, 656
   =======================================================  ============  ============

The sign-off bench check on the fixed RTL (``signoff run signoff/sce_top.toml
--only lock,design,bench``) passed 16 of 16 items with the failing frame in
place, with a largest first star of 1,306 cycles and 138 s for the twelve runs.
With the committed scene it passed 16 of 16 items again, with the same largest
first star and 128 s for the twelve runs, and printed the figures below.

.. code-block:: text

   frame 0: first star 660 cycles after the last pixel
   frame 1: first star 1306 cycles after the last pixel
   frame 2: first star 975 cycles after the last pixel
   frame 3: first star 418 cycles after the last pixel
   4 lists checked over 1135697 pixel cycles
   BENCH PASS

The region path's unit testbench passes all eleven cases, and its mutant script
kills two new mutants of the fix: a flush that waits for ring room fails the
``ring`` case on its FRAME_MAX time, and a class left behind without the swap
fails it on its sums.

The frame maximum and flush times of stripe 2 were read from a copy of the
top's testbench with monitors on the closure unit, kept in the build folder.

Not checked
===========

The end of the flush still waits for ring room, and the seam keys unit holds
the next frame's line-end steps until then. In the failing frame the flush
ends 2,106 cycles after the last pixel, within the two lines that the unit
queues. The partition's testbench, whose fixed pace of one closure credit per
100 cycles stands for a lane with busy neighbours, reports OVERFLOW on stripe 2
of the committed scene on both RTL versions, from line 2 of frame 3 on, because
the flush of frame 2 outlasts the queue. That pace needs more than 256 regions in the frame, and
the partition's sign-off runs do not include ``first_star``. A class of the
next frame that closes before the flush ends is gathered with the old frame's
parity, as before the fix. No layout was run.
