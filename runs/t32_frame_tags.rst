.. ---------------------------------------------------------------------------
.. t32_frame_tags.rst : four frames at the top, and the FRAME_END rule
.. ---------------------------------------------------------------------------

===================================================================
Run t32: four frames told apart at the top, FRAME_END behind its own
===================================================================

A frame that started while two earlier frames were still at the top was
dropped by the star list, which kept one frame being filled and one waiting.
Its records stayed at the heads of the lanes for good, and no list came until
a pixel reset. The top told frames apart by one parity bit in the star list,
the control unit's lanes of each frame, the lanes' parity map, the error
flags and the merge table's keys and unions.

1. Change
=========

The top now numbers its frames with a 2-bit tag and holds up to four, the
one being filled and three waiting. The star list counts the waiting frames
and opens them in start order. Each lane tags a landing record from the top's
entry for the stripe's frame, counted on each of the lane's two streams by
its last record of a frame (FRAME_END in the closure FIFO, FRAME_MAX in the
landing slot), and the record parity picks the stream's next frame. The
error flags, the frame number of ``LIST_STATUS``, the merge table's keys and
unions and the dispatch all compare tags. While four frames are held the
partitions see ``ENABLE`` clear, so a fifth marker is refused. An assertion
in the star list fails if a frame starts with four held.

The test of the hold showed a second fault, in the partition. Its record
port held a FRAME_END record while any FRAME_MAX record was queued. With
three frames at the top, the oldest frame's FRAME_END waited behind the third
frame's FRAME_MAX, which waited for the seam credit that the top held with
the second frame's FRAME_MAX in its landing slot until the oldest frame
completed. The port now counts the FRAME_MAX records that have left ahead of
their FRAME_END records, and a FRAME_END waits only while that count is 0.

2. Tests
========

The ``frame_queue`` repair test runs at the top from the fault's input.

.. table:: frame_queue runs

   ===================  ==============================  ==============================
   Run                  Before                          After
   ===================  ==============================  ==============================
   ``all_take``         FAIL on ``23a006f``: lists of   PASS (99 s)
                        C, D and E never reported,
                        ``LIST_LOST`` set once
   ``stripe3_refuses``  FAIL on ``23a006f``, as above   PASS (84 s)
   ``four_held``        FAIL on ``35de250`` (tags       PASS (43 s)
                        only): list of A never
                        completes, F refused; FAIL on
                        ``23a006f``: E taken,
                        ``LOST_COUNT`` 3
   ===================  ==============================  ==============================

On ``d944668`` the repair tests passed 7 of 7, the bench's bad inputs and the
record rules' bad inputs failed as intended (with the two bad inputs of the
record port moved to the counter), the top's and the partition's bench cases of ``make bench-cases`` (11 of 11) and ``make xcheck`` passed, and the record path
and top control unit benches passed with their ports changed. In the top
control bench, the lost list of frame 9 now follows the lists of frames 7 and
8, as the star list reports lists in frame order.

3. Trial layouts
================

Trial 1 laid both levels out from ``35de250``, the top's change alone, with
the partition equal to f07's. The top's synthesis gave 18,018 cells and 6,666
registers (f07: 17,585 and 6,561), and the flow's last reading +0.385 ns slow
setup and +0.100 ns fast hold. Its sign-off run was stopped once the
partition's change was known, after 22 checks had passed (lock, size,
design, structure, placement, antenna, grid, parasitics, electrical, slack,
corners, crossings, equiv, bench, constrained, clocks, exceptions, sdc,
coverage, rtl, power and routing).

Trial 2 laid both levels out from ``d944668`` in a clean clone with an empty
``build/`` in 18 minutes. The partition's synthesis gave 26,592 cells and
5,333 registers, and the top's 17,990 cells and 6,666 registers. The flow's
last readings are listed below.

.. table:: Flow's last readings, trial 2 against f07

   ==========  ===================  ===================  ===================
   Level       Slow setup (ns)      Fast hold (ns)       f07 slow setup (ns)
   ==========  ===================  ===================  ===================
   Partition   +0.734               +0.100               +0.894
   Top         +0.475               +0.100               +0.620
   ==========  ===================  ===================  ===================

The partition's sign-off run took the checks whose figures are recorded, with
``--record``: lock, design, bench (15 of 15), size, placement, routing,
slack, power, exceptions and constrained, all passed. Slow setup slack is
+0.877 ns (f07: +0.920), fast hold slack +0.041 ns in scan shift and +0.082
ns in function, and typical power 30.7 mW.

The top's sign-off run took every check, with ``--record``, beside a copy of
f07's partition report, because the partition's full run did not fit in the
session. It ended::

   SIGNOFF FAIL sce_top (not signed off): 27 passed; failed: drc, lvs,
   levels; not applicable: frozen, rebuilt, faults, record

All three failures come from that copy (section 5). ``levels`` reads
``no run of its own has judged this GDS`` for the partition. The other 27
checks passed, among them the bench (16 of 16), gate-level simulation (24 of
24), ``rtl``, ``equiv``, crossings, coverage (98.4% of lines, 97.6% of
branches) and mutants.

.. table:: Top figures, trial 2 against f07

   ================================  ====================  ====================
   Figure                            Trial 2               f07
   ================================  ====================  ====================
   Setup slack, slow (ns)            +0.911                +0.779
   Hold slack, fast (ns)             +0.092                +0.090
   Hold slack, fast, shift (ns)      +0.118                +0.120
   Clock skew (ns)                   0.404                 0.252
   Power, typical (mW)               136.2                 135.6
   Static IR drop                    0.512%                0.509%
   Synthesis cells                   17,984                17,585
   Logic cells                       17,372                17,092
   Registers                         6,666                 6,561
   Mutants, all modules              28 of 30              27 of 30
   Mutants, control logic            15 of 20              16 of 20
   ================================  ====================  ====================

The top's logic cells stay under the target of 17,860 (specification,
section 10.4). The survivors are ``since_apply`` bit 1 stuck at 1 after a
configuration is applied, the centroid's saturation flag inverted at a load,
the seam keys unit's ``~m_keep_newer`` held at 0 at a holder's key gate in
``u_stripe2``, and ``list_done_in`` inverted as the condition that loads
``LIST_STATUS``'s frame number. The last is new with the frame tags. Because
the frame number is now read by the tag of the last list, which stays until
the next list, that mutant delays the number by one cycle after each
completion, which no status transfer at the ports can show.

4. Record of the figures
========================

``runs/signoff.csv`` holds the figures that trial 2's runs wrote with
``--record``: the partition's from its run of the figure checks, and the
top's from its full run. The next release run lays both levels out from the
same inputs with the thread counts pinned, so its ``record`` check is
expected to read the same figures.

5. Not run
==========

The partition's other sign-off checks (mutants, gate-level simulation,
coverage, ``rtl``, DRC, LVS, IR drop and the rest) did not run on the changed
partition. Because of that, the top's DRC and LVS could not take the
partition as a signed-off black box, since the copied f07 report belongs to
another partition GDS. LVS stopped on that (``inside/sce_stripe``), and DRC
checked inside the partition and reported the kit's SRAM pin shapes there as
``metal1_pin_Offgrid`` (8,192 markers, all inside the four partitions). Both
follow from the trial's set-up and not from the layout. The own checks of
``make signoff`` (flat timing, clock report, clock arrival, trunk checks,
views and hand-off) were not run on trial 2's layouts, and CI did not run
on ``d944668`` before the end of the session.
