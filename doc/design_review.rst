.. ---------------------------------------------------------------------------
.. design_review.rst : review findings on the plan and their cover
.. ---------------------------------------------------------------------------

=======================================
Radville-SCE design review findings
=======================================

1. Scope
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a concrete failing
case. The plan was then corrected, and the specification carries the fix. A
second review of the plan, made by reading alone, added the cases R2-1 to R2-6.

2. Findings
===========

The table lists each finding with its severity, the fix taken and the bench run
or flow run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - 256 regions close in the frame-end flush in ascending flux. Heap inserts
       in the single-port star memory take about 3,350 cycles before the root
       is valid, past the 2,000-cycle first-star bound.
     - serious
     - Each partition holds its brightest closed class in a register and
       sends it as the frame-maximum record after its seam records at the
       frame end. The top divides those ahead of the closure FIFOs and sends
       the brightest star from a register outside the heap.
     - ``first_star`` (prints ``first_star_cycles``), ``workload``
   * - DR-2
     - A 256-line window learns of its frame end only from the next frame
       marker, so the last frame before a pause never flushes.
     - serious
     - ``FRAME_ROWS`` register and ``cfg_rows_in``. The partition flushes after
       the last configured line. An early marker aborts the frame with an error.
     - ``errors`` (short frames, pause, early marker)
   * - DR-3
     - The three-pixel star at (1023,10), (1024,11), (1023,12) forms two
       classes on the left of seam 0. The first closes and finishes the key,
       so the union completes with half the star and the second union never
       completes.
     - serious
     - A key is finished on a side only when its contact run has ended and no
       live class holds it. A key-end record carries the last flag when no
       class is left. Keys carry the frame parity. Incomplete unions are
       flushed with an error at the frame end.
     - ``seams``
   * - DR-4
     - A saturated frame after a dark one: sum I reaches 1.68e10 (34 bits) and
       sum I*y 3.43e13 (45 bits), and the sums wrapped without a flag.
     - serious
     - Partition sums of 34, 43 and 45 bits. Top union sums of 36, 47 and 47
       bits.
     - ``saturate``, width assertions in the reference model
   * - DR-5
     - After reset or scan shift the histogram banks hold random data, and the
       second frame's sky becomes regions.
     - serious
     - Both banks are cleared after every pixel reset before a frame is
       accepted. Every SRAM enable is gated by ``scan_en``.
     - ``sky`` (random start state)
   * - DR-6
     - The brightest star is a seam star on the last lines, and the list was
       declared ready before its union left the divider.
     - serious
     - Frame-end records pass each lane's closure FIFO in order, and the count
       of records in the divider and insert stages must be zero before the
       drain.
     - ``first_star``
   * - DR-7
     - 64 bins over 12 bits are 64 DN wide, so the median is resolved only to
       a bin edge and most sky pixels become foreground.
     - serious
     - Bins are ``2^BIN_SHIFT`` DN wide, centred on the tile's current
       background and clamped.
     - ``sky`` (medians checked over three frames)
   * - DR-8
     - 300 regions close in raster order and the list kept the first 256, so
       the brightest star was dropped.
     - serious
     - The filling bank is a heap with the faintest star at the root.
     - ``many_stars`` (prints ``stars_per_frame``)
   * - DR-9
     - 128 single-pixel regions on one line and an empty line: 128 gather reads
       do not fit in 99 cycles of blanking.
     - minor
     - End-of-line work is queued behind run updates.
     - ``blanking``
   * - DR-10
     - ``u_star_ram`` has 6.3 to 6.7 ns clock-to-output at the slow corner.
     - minor
     - Clock-to-output quoted per macro, read data registered at the macro.
     - placed timing of ``sce_top`` at the slow corner
   * - DR-11
     - The rotated accumulator SRAMs' Metal4 supply bars run east-west, so
       horizontal Metal5 straps cannot cross them.
     - minor
     - They are joined from the vertical TopMetal1 straps through via stacks.
     - the flow's supply check, the sign-off grid check
   * - DR-12
     - A long region that absorbs a speck every three lines holds every member
       label until it closes.
     - minor
     - Idle accumulator cycles fold a member's sums into its root and free the
       member label.
     - ``blanking``
   * - R2-1
     - A member label folded and freed while the label memory still holds it is
       reused by a new star on the same line. The next line resolves the old
       region's pixels to the new star.
     - serious
     - A folded label keeps its root entry and stays out of the free list until
       the following line has been labelled and rewritten with resolved roots.
     - ``review``
   * - R2-2
     - The early first star is sent before the top can know whether it is also
       the last, so ``star_last_out`` is either missing or early.
     - serious
     - The first star leaves once another star is held (last 0) or every
       frame-end record and insert is complete (last 1). A frame without stars
       sends no beat.
     - ``review``
   * - R2-3
     - Frame-maximum records overtake brighter stars that wait in the closure
       FIFOs, which breaks the brightest-first order.
     - serious
     - The frame-maximum search includes classes in the partition's closing
       queue and record buffer, and the first star waits until every record
       that arrived on a lane before its frame-maximum record is compared.
     - ``review``
   * - R2-4
     - A region with three contact runs on one seam, or a merge of two classes
       that each hold a key on one side, cannot be joined with two key slots.
     - serious
     - A class keeps one key per side. A link record joins an older key to a
       newer one, so the union stays open through the retained key.
     - ``seams``
   * - R2-5
     - The background prefetch for tile row r+2 overwrites the backgrounds that
       the median scan of row r still needs. With two tile rows per frame the
       prefetch also reads the old median.
     - serious
     - The scan latches its row's backgrounds and ``BIN_SHIFT``. The next row
       is requested only after the finished row's eight medians are sent, and
       the top answers only after they are written.
     - ``review``, ``sky``, ``workload``, ``errors``
   * - R2-6
     - A frame started by an early marker is processed without its
       backgrounds or a clean histogram bank.
     - serious
     - An early marker resynchronises the partition. The frame it starts is
       discarded, both banks are cleared, rows 0 and 1 are loaded again, and
       processing resumes at the next frame marker.
     - ``review``, ``errors``
