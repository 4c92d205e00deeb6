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
The review of the changed floorplan (section 3) added F3-1 to F3-9. A reading
of release 1.0.1 for its use in a chip added R5-1 to R5-3, and the own clock
checks of releases 1.1 and 1.2 added R6-1. Release 2.0 added R7-1, the trunk
balanced in the flow, and R7-2, the area recovered in the RTL.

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
   * - R5-1
     - Neither level has a spare cell, so a late logic fix needs a new
       placement and a full re-spin of both levels.
     - serious
     - Clusters of spare gates and flops on a 125 um grid over each
       partition and the spine, with every logic cell within 110 um of each
       kind (specification, section 10.7).
     - release run f03, own layout targets (spare reach)
   * - R5-2
     - An OVERFLOW raised during frame n's flush by frame n+1's line queue is
       also counted against frame n, whose FRAME_END record then marks its
       list invalid, though none of its data was lost (``ring_full``,
       frame 0).
     - minor
     - The closure unit no longer counts an OVERFLOW raised during the flush
       against the flushed frame (specification, section 5.6). Release 1.2
       made the change on metal alone, with one spare NOR2. Release 2.0 is
       laid out from the RTL, which holds the change, and the metal fix and
       release 1.1's base were retired. Both stay buildable from release
       1.3's commit 71ed2b9.
     - ``flush_overflow`` (``make bench-cases``), run e01, release run f04,
       and up to release 1.3 ``make bench-fix-base`` on release 1.1's RTL
   * - R5-3
     - The spine's utilization after routing is not measured, so the
       margin left for repair and spares at the top is unknown.
     - minor
     - The own layout targets give the standard-cell area over the spine's
       placeable area, SRAMs and their halos out, as for the partition.
     - release run f03, own layout targets (spine utilization)
   * - R6-1
     - After the spares went in, the trunk's arrival at the four partition
       clock pins spread over 81 ps at the slow corner against the plan's
       50 ps, since the near taps are sized on global-route estimates and
       nothing balances the routed, extracted trunk.
     - serious
     - A metal-only stage on the routed top (``flow/sce_top/trunk_eco.tcl``)
       reads the trunk as sign-off does and delays the earliest pin's
       branch: in release 1.3 a free spare buffer ahead of ``u_stripe2``'s
       tap, with the pad ahead of it taken out of the branch and tied off
       as a spare (specification, section 9.2). From release 2.0 the flow
       balances the trunk (R7-1), and the stage stays as the check after
       routing.
     - run e02, release run f05, own clock report and clock arrival
   * - R7-1
     - The flow alone leaves the partition clock pins 82 ps apart at the
       slow corner and 66 ps at the fast one in sign-off's reading of
       release 1.3's top, against the 50 ps limit. The near taps are sized
       on global-route estimates, the flow's extraction reads the trunk 35 to
       71 ps later than sign-off, unevenly between the arms, and the signal
       wires beside the routed trunk add 130 to 166 ps, 36 ps more on the
       east arm.
     - serious
     - The trunk is balanced at its cause in the flow. It is routed first
       and alone, read as sign-off reads it with the neighbours of a trial
       signal route, and each branch's tap, delay cells and far stops are
       sized on those wires. After signal routing the trunk is read again
       and a branch that is still off is trimmed in place. On release 1.3's
       inputs the pins spread over 5 ps (slow) and 27 ps (fast), and the
       metal-only stage changes nothing (specification, section 9.2).
     - run e03, ``make top-trunk-check``, own clock report and clock arrival
   * - R7-2
     - Release 1.3's partition synthesizes to 34,641 logic cells, 8% over
       its planned limit of 32,000, and the block to 2.1 times the plan
       (release run f02). Many registers copy a word that another register
       or an SRAM wrapper already holds, such as the record landing flops,
       the heap's insert queue, the star list's drain buffer and the
       partition's record sums slot. Wide read multiplexers serve queues and
       tables that could be read in place. The labeller keeps eight one-hot
       vectors for eight states of a label, and every register that loads on
       an event, the root table's entries among them, has a hold multiplexer
       on each bit, because the kit's flops have no enable.
     - minor
     - Each unit holds only the bits its function needs, aiming at 20%
       fewer logic cells than release 1.3 at each level. The function is
       unchanged, and every bound of the specification still holds, with
       its budgets derived again (specification, sections 4.4, 4.5, 5.3 to
       5.5, 6.4, 6.5 and 7.2 to 7.4). Fixed in the RTL. Layout and sign-off
       are in release 2.0's run.
     - both testbenches, the unit testbenches, ``make bench-cases``,
       ``make bench-cases-bad``, ``make record-rules-bad``, ``make
       unit-sizes``, release 2.0's release run

3. Floorplan review at 5:1
==========================

The outline was changed from 9021 x 1342 um to 7784.16 x 1568.70 um, with
partitions of 1637.76 x 1350.72 um and a port band of 40 um along the north
edge. The review read the specification (sections 9.2, 10.1 to 10.3 and 10.5)
and the floorplan settings of both levels, and measured the top's routed layout
of run t22 and the routed partition that it reads. The findings below are
shown on those layouts. Each gives the figure that shows it and the report or
check that covers it. The fixes were laid out in runs t23 to t27 (runs/t22_top_5to1.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F3-1
     - The spine narrowed from 1308.00 to 1113.12 um while the star RAM
       (784.48 um) still stands on the corridor, so the mouths beside it
       shrank from 261.76 to 163.68 um (west) and 164.96 um (east). The macro
       blocks Metal1 to Metal4, so apart from the sparse TopMetal1 tracks over
       it, the 374 bus wires of each pair and half of the 196 south ports
       turn north inside a mouth. Global route ends with 1,138 tracks over
       on 987 edges (t20: 29 edges), and 540 of the 793 congested gcells lie
       in the two mouths. Detailed routing starts
       from 14,927 violations.
     - serious
     - The spine is at least the star RAM's width and two bus gaps, each
       374 wires / (3.38 upright tracks per um after the global-route
       adjustments x 0.6) plus the 12 um halo, 196.19 um (specification,
       section 10.1). The spine is 1176.96 um and the die 7848.00 x
       1568.70 um (5.00:1, 12.31 mm2). Global route then leaves 20 tracks
       over the adjusted capacity, against 2,726 on t25.
     - t23 to t27 global route reports (runs t22 to t27); sign-off
       ``routing``
   * - F3-2
     - The top's 25 TopMetal2 straps per net are its supply pins and span the
       full 7,780 um. TopMetal2 is the top layer, so the chip can feed them
       only at the west and east edges. The top's drop estimate takes the
       whole strap as a source and the partition views carry no power, so no
       estimate of the project counts the drop along a strap. A line model
       of end-fed straps (0.0145 ohm per square, 11.3 ohm a strap) with four
       partitions at 63 mW and the top at 82.5 mW (typical, 1.2 V) gives
       17.4 mV at the spine's centre, 1.45% against the top's locked 1.0%.
       The partitions' current alone gives 10.2 mV.
     - serious
     - The integration notes require the chip to feed the block along its
       north and south edges, where the TopMetal2 ring runs the block's
       full length, as well as at the strap ends. Sign-off's drop check was
       run with feed points every 250 um along those two ring segments
       only: 0.767% (9.2 mV) with each partition drawing 47 mW, against
       the top's 1%. The top's sign-off configuration now judges the drop so.
     - line model of the straps; sign-off ``ir`` with ring feed points
       (runs t25 and t27)
   * - F3-3
     - Routing adds 0.125 ns to the spine's own skew, from 0.182 ns at the
       clock tree to 0.307 ns (2.580 to 2.887 ns), against a tree target of
       0.20 ns. That is the whole skew across the levels, 43 ps under the
       0.35 ns target. The latest sinks are the star RAM's read registers and
       11 top flops (``u_median_table`` and ``u_edge_exchange`` port flops)
       that the soft blockage let into the corridor 1.0 to 1.4 mm west of the
       spine. The partition pins spread 40 ps (1.567 to 1.607 ns) against the
       50 ps limit.
     - minor
     - The corridor's soft blockage now runs under the spine too, so no
       flop is left below the star RAM, and the near taps are sized again on
       the global routes. Skew is 0.231 ns routed (t27), the partition pins
       spread 39 ps.
     - t27 final tree report; ``make clock-report`` and
       ``make clock-arrival``
   * - F3-4
     - Section 9.2 still gives the t09 figures. It states an insertion of
       about 3.0 ns (measured 2.700 ns mean in the spine), a pin arrival of
       1.601 to 1.605 ns (1.567 to 1.607 ns), a partition tree of 1.144 to
       1.232 ns (1.028 to 1.173 ns), a view pin load of 0.016 pF (the flow now
       keeps the routed view's 0.0759 pF) and "not built" for rows that are
       built. The trunk aims at 1.40 ns while the table gives 1.60 ns.
       Section 10.5 repeats the 3.0 ns and the 1.232 ns hop margin.
     - minor
     - Both sections were rewritten from the t27 tree report. The trunk's
       aim of 1.40 ns and the routed arrival are given apart, and the
       per-group slack now comes from flat timing in the integration notes.
     - t27 final tree report
   * - F3-5
     - The routed top keeps a Metal1 loop on net ``_00305_`` at
       (3160.32, 112.56) um, in the corridor beside the west mouth. The
       wiring check counts one fault in the final stage, while the router's
       marker report is empty.
     - minor
     - None taken. A loop is a closed path of one net's own metal, with no
       open and no short, and sign-off's ``routing`` check, which traces
       every wire, passes on t25 with 11 such loops.
     - wiring check of each final stage; sign-off ``routing``
   * - F3-6
     - Hold into the accumulator SRAMs is 0.022 ns (``u_accum_ram1``
       ``A_DIN[28]``) and 0.053 ns (``u_accum_ram0``) at the fast corner
       after detailed routing, where the worst hold at global route was
       0.100 ns. The macro's hold time is 0.379 ns and its clock arrives
       55 ps after the launching flop's, so the path keeps less than a
       quarter of the partition's own hold margin of 0.10 ns.
     - minor
     - Open. Sign-off reads +0.015 ns of hold at the fast corner on p15
       (+0.042 ns on p14), so the path holds, with less margin than the
       flow's target. Repair on the extracted layout with the SRAM margin is
       the fix, and it was not taken before the release.
     - partition final hold report; sign-off ``slack`` on p15
   * - F3-7
     - The first detailed route of the partition left two Metal2 spacing
       markers at x = 129.02 um (y = 320.58 and 982.06 um), 0.16 um from the
       pin edge of the rotated ``u_accum_ram0``. The stub repair could not
       move them.
     - minor
     - Nets of a marker left by the stub repair are rerouted in the route
       ECO (0 markers left).
     - partition route and route ECO marker reports
   * - F3-8
     - The die areas are 2,212,155 um2 (97.0% of 2,280,000) and
       12,211,012 um2 (96.9% of 12,600,000). The partition's width follows
       its cell area, and the partition is over its cell limit. A growth of
       3.1% in its cell and SRAM area (50 um of width) breaks the partition's
       goal, and 62 um of width breaks the top's.
     - minor
     - None needed now. The outline rule must be rerun with every netlist.
     - layout targets check (die areas)
   * - F3-9
     - The port band holds 129 cells (93 ``sg13g2_buf_1``, 28 delay cells,
       8 ``sg13g2_buf_4``) in seven rows over each partition, under 1% of
       their area, and costs 40.32 x 7784.16 = 313,857 um2 (2.6% of the
       die). The farthest cell is 50.7 um from its port.
     - minor
     - Optional. The halo and two rows (about 20 um) hold the same cells
       within the 100 um rule and give about 7798 x 1550 um (5.03:1,
       126,000 um2 less).
     - layout targets check (port distances); cell count of the band

The rest of the floorplan was measured on the same layouts and found in
order. The channels are 39.84 um wide and hold no cells. The die is 4.96:1.
The farthest port buffer is 29.0 um and the farthest hold cell 50.7 um from its
port, and a seam record lands 2 cycles after the partition's port flop. Each
partition has seven rows in the port band, joined to the ring by 32 or 33
TopMetal1 segments per net, and the band's worst drop in the top's estimate is
0.13 mV on VDD and 0.20 mV on VSS. The closest wide TopMetal2 pair is the ring
at 5.000 um. The trunk stops are at most 763 um apart. Outside the spine the
corridor has 13 congested gcells. Both final layouts have no antenna faults and
no router markers. Setup slack is 1.215 ns at the top and 0.766 ns in the
partition, and hold buffers take 0.84% of the top's cell area.

Flat timing across both levels, sign-off (DRC, LVS and static IR drop) on
either layout, scan-shift timing at the top and a new drop estimate of the
partition on its new outline were not run in this review.
