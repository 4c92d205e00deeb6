.. ---------------------------------------------------------------------------
.. r03_repairs.rst : repairs of release 2.0's RTL and hand-off views
.. ---------------------------------------------------------------------------

=====================================================
Run r03: repairs of release 2.0's RTL and views
=====================================================

Testing release 2.0's RTL (commit 7706177) at its ports against the
specification and the interface description found six faults in the RTL and
one in the flow's timing views. Each was mended at its cause on a branch of
its own, and each has a test in ``tb/repairs/`` that was written from the
documents, apart from the mend, and that fails on the RTL of 7706177 and
passes on the mend (``make repair-tests``). The repairs were merged into main
at commit afb036d.

On the merged RTL ``frame_step`` failed where it had passed on its own
branch: a frame that one stripe took alone never completed. The edge
exchange counted a neighbour as gone only after that neighbour had marked a
frame end, and reported it once, when it went. A neighbour that has started
no frame since the reset, or that ended its last frame and refused the
partition's next one, was therefore never reported for that frame, and the
partition waited for its bits until its own next frame start. The exchange
now starts every inner source as ended at the reset and repeats the report
after each line end of the partition while the neighbour stays gone. The
top control unit bench checks the repeated report and fails without it, and
``frame_step`` passes. Release run f06 lays both levels out from that RTL.

1. Faults, causes and mends
===========================

The faults are listed below with the unit that held the cause and the test
that shows it.

.. list-table:: Faults and mends
   :header-rows: 1
   :widths: 22 30 30 18

   * - Fault
     - Cause
     - Mend
     - Test
   * - Eight seam unions open at once: every record refused, all eight
       regions split, ``ERRORS.SEAM``
     - ``sce_seam_merge`` refused a record whenever no union slot was free,
       or fewer key entries were free than the record had keys
     - A record needs a union slot only when it opens a union and a key
       entry only for each key that the table does not hold; the check is
       made before any table write (1db9eb1 to f6739f1)
     - ``seam_unions`` (eight regions, a LINK at a full table, seven
       regions as the control)
   * - A pause of 200 to 400 cycles in one stripe's last line: both
       neighbours give up its edge bits, OVERFLOW, regions split
     - ``sce_seam_keys`` waited a fixed 128 cycles after its own frame end
       for the neighbour bits of its last line
     - The labeller marks its frame end on the edge outputs after the last
       line's bits (both bits high, valid low); the edge exchange tells a
       partition once that a neighbour has gone, and the 128-cycle limit
       counts only from the partition's own next frame start (7d536e2)
     - ``last_line_pause`` (stripes 1 and 2, pauses of 60 to 400 cycles)
   * - A frame taken by some stripes and refused by another: that stripe's
       records one frame out of step for good
     - Each partition counts its record parity over its own accepted frames,
       the top counted one parity for all four lanes
     - ``sce_control`` keeps which stripes took each frame and what each
       stripe's parity stands for; records land under the top's frame
       parity, and a frame completes on the FRAME_END records of its own
       stripes (d3f6eb4)
     - ``frame_step`` (a ``CTRL`` write during the markers, a short last
       line on stripes 1 and 3)
   * - The frame-end time-out that fires just after the next marker pulses
       OVERFLOW into the new frame
     - ``sce_seam_keys`` held the last lines' overflow off the status from
       its own view of the frame start, about 10 cycles after
       ``sta_frame_start_out``
     - Line-end overflow of an ending frame goes only to its FRAME_END
       record, and the status stage pulses it only before the pixel front
       has accepted the next frame (f5bc497)
     - ``timeout_status`` (the partition alone, markers 127 to 140 cycles
       after the last pixel)
   * - ``STATUS.CONFIG_BUSY`` lags ``STATUS.PIX_RESET`` by up to one
       ``apb_clk`` cycle when the pixel reset falls
     - ``sce_apb_sync`` built ``CONFIG_BUSY`` from a flag set one edge after
       the pixel-active flag fell
     - ``CONFIG_BUSY`` includes the pixel-active flag itself (437e208)
     - ``config_busy`` (40 resets at random phases, reads 40 ns apart)
   * - Held crossing data cleared by its own domain's reset while the other
       domain may capture it
     - ``cfg_hold``, ``status_hold`` and ``event_hold`` had an asynchronous
       clear from the source domain's reset
     - The held registers have no reset and change only at the edge that
       toggles their request; the APB side holds its acknowledge while the
       pixel domain is in reset, so no event is delivered twice (97e4fcc)
     - ``reset_hold`` (netlist rule for held registers, and three
       simulation cases)
   * - Liberty views written from nominal wire capacitance at every corner
     - ``routed_views.tcl`` and ``handoff_views.tcl`` extracted at nominal
       for all three views
     - Each view is written in a session of its own from that corner's
       sign-off parasitics, with a check against the sign-off SPEF (run v01)
     - ``make check-views`` and ``make check-views-bad``

2. Tests before and after
=========================

Each test ran on the RTL of 7706177 and on the mended RTL of its branch, and
all six ran together on main at afb036d. The results are listed below, from
the tests' own logs (``REPAIR PASS`` or ``REPAIR FAIL`` as the last line).

.. list-table:: Repair tests
   :header-rows: 1
   :widths: 20 44 36

   * - Test
     - On 7706177
     - On the mend
   * - ``seam_unions``
     - fails: ``ERRORS`` 0x20 and ``LIST_STATUS.VALID`` 0 in the
       eight-union and LINK runs; the seven-union control passes
     - passes, all three runs
   * - ``last_line_pause``
     - fails at pauses of 200, 300 and 400 cycles (OVERFLOW and SEAM, the
       6 x 1 region as two stars of flux 2,100); 60 cycles passes
     - passes, all five runs
   * - ``timeout_status``
     - 6 of 8 runs fail (``sta_error_out[3]`` 11 cycles after a marker at
       131 cycles); markers at 127 and 129 cycles pass
     - passes, all eight runs
   * - ``frame_step``
     - fails in all three runs: no list of the disagreed frame, later lists
       of 15 and 24 beats with stars of two frames, a list never reported
     - passes, all three runs (three of five writes split the stripes)
   * - ``config_busy``
     - fails: 23 of 103 reads inside the resets read 0x1, decoded up to
       13.5 ns after the fall
     - passes, 0 of 103
   * - ``reset_hold``
     - fails on the netlist rule (``cfg_hold`` 33 bits, ``status_hold`` 90,
       ``event_hold`` 8 with an asynchronous clear); its three simulation
       cases pass
     - passes

The simulation cases of ``reset_hold`` pass on both RTLs: a simulation
without delays orders the clear before the capture, and the reset that
clears a held register and the flag that stops its capture come from one
net inside the unit, so no delay at a port separates them. Only the netlist
rule fails before the mend. A timed simulation of the netlist could not run
here (the simulator reads no delay file, and the other simulator refuses the
kit's cell models), so the race itself is not shown in simulation. Read in
the timer on the unit's synthesized netlist at the slow corner, a pixel
reset cleared ``status_hold`` 0.45 ns after its edge and reached the capture
gate's enable at 0.74 ns, while the capture flops clocked at 1.48 ns after
``apb_clk``.

On main after the merges (commit 6406cf6), nine of the ten planted faults
of ``make bench-cases-bad`` were run again on the partition bench, each in a
run of its own: every one failed its runs with its own message, as before
the repairs. The tenth (``frame_end_error`` on ``flush_overflow``) and
``make record-rules-bad`` were not run again.

3. Cost
=======

The costs below come from the mends' own syntheses. The partition's figures
are those of ``make synth-stripe``. The top's were read on units synthesized
alone, because the top's synthesis needs the partition's views. Release run
f06 gives the whole top.

.. list-table:: Cost of the mends
   :header-rows: 1
   :widths: 34 22 22 22

   * - Mend
     - Cells
     - Registers
     - Area
   * - Seam merge rule (merge unit alone)
     - 6,286 to 6,385
     - 1,670 to 1,674
     - +827 um2
   * - Frame matching (``sce_control``)
     - 788 to 870
     - 247 to 264
     - +1,360 um2
   * - Edge exchange (alone)
     - 83 to 152
     - 38 to 54
     -
   * - Partition (frame-end mark, status stage)
     - 26,511 to 26,685
     - 5,328 to 5,331
     - +0.16%
   * - APB synchroniser (alone)
     - 381 to 378
     - 315 to 315
     - -27 um2

4. What was not run or stays weak
=================================

- The gone report of the edge exchange is one inversion of
  ``edge_left_nbr_in`` with ``edge_nbr_valid_in`` low. It relies on the top
  holding the neighbour bits between pulses, which it does.
- A neighbour that ends its frame more than about 128 cycles after the
  partition's next frame start, outside the input rules, can still land a
  late report or bit in the next frame, which then reads OVERFLOW or pairs
  bits wrongly. The partition does not hang.
- The frame matching keeps one parity bit a frame. If three frames start at
  the top before the oldest completes, the star list drops the third frame's
  list but its records are consumed under the oldest frame's parity, as
  before the repair. Back-to-back aborts can let a partition's frame n still
  send records when its frame n + 2 starts.
- The closure unit still takes the frame start from the labeller, about 8
  cycles after ``sta_frame_start_out``. Only the ending frame's line-end
  overflow can fall in that gap, and it no longer reaches the closure that
  way. No test covers the gap.
- The ``timeout_status`` runs with markers at 131 to 140 cycles fail before
  the mend; 129, which the fault's description gives as failing, passes.
- ``seam_unions`` covers seams 0 and 1 and a LINK record at a full union
  table, not a KEY_END record there. A refused record now leaves the merge
  engine after 3 cycles instead of 2, which no committed test measures.
- Metastability of the pixel-active flag where it falls at an ``apb_clk``
  edge is not judged: events can then be partly lost, within the 195 ns
  that the interface description gives, never doubled.
- The mends were not run through coverage, mutants or gate-level simulation
  on their branches; release run f06 runs them on the merged RTL.
