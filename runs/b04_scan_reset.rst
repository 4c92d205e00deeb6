.. ---------------------------------------------------------------------------
.. b04_scan_reset.rst : a pixel reset during the median scans
.. ---------------------------------------------------------------------------

=================================================
Run b04: a pixel reset during the median scans
=================================================

The median scan's busy flag (``active`` in ``sce_median_scan``) is cleared by
the pixel reset. With that clear removed, every check of CI passed. This run
records the directed test that shows it at the top's ports, and its bad
input.

Why no earlier check showed it
==============================

- The four-state reset check starts from unknown flops. The flag stays
  unknown, the simulator takes the unknown condition of the scan's branch as
  false, and the scan never starts, so no control output is unknown after
  reset.
- No bench applied a pixel reset while a scan ran. A scan starts at the end
  of a tile row and ends about 2,300 cycles later at nominal blanking, and
  the resets of the ``resets`` case fall on lines 20 and 40 of a frame.
- A flag that powers up set starts a scan of a random tile row, whose medians
  reach the tile table. Only a run from a random start state in which that
  row lies inside the frame, on a sky that differs from ``BG_INIT``, shows
  it. This stays open (README, section 4).

Test
====

``scan_reset`` (``model/make_cases.py``) has 4 tile rows, a flat sky at 300
with no noise over ``BG_INIT`` 100, ``OFFSET`` 400, ``BIN_SHIFT`` 4 and a star
in each of the 128 tiles. Every median is 300, and each star's flux shows the
background of its tile. The directed test ``tb/directed/scan_reset`` sends
the start of frame 0, applies a minimum-length pixel reset 2.7 ns after the
start of line 385, one line after the last line of tile row 2, keeps sending
for two lines (ERRORS.STRAY is expected), waits until the pixel domain is
ready, and then compares both frames of the scene with the model. After the
reset, frame 0 must take ``BG_INIT`` in every tile, since the reset empties
the tile table.

With the flag left set, the scan starts again from address 0 of bank 0 after
the reset and writes tile row 2's eight medians into the emptied table, so
frame 0 after the reset thresholds row 2 against them.

The top's bench is on the sign-off lock list, so the test has a testbench of
its own and is not one of the sign-off bench's runs.

Results
=======

All runs were made on commit ``859deb7`` with Verilator from random start
state seed 1, while a CI run of the same commit used the other cores; the
times are wall-clock times under that load.

.. table:: Runs of scan_reset

   ==========================================  =======  =======  ==========================================
   RTL                                         Verdict  Time     First message
   ==========================================  =======  =======  ==========================================
   as committed                                PASS     240 s    ``TEST PASS scan_reset``; lists 0 and 1
                                                                 with 128 stars each, valid, ERRORS 0
   line 83 of ``sce_median_scan.sv`` deleted   FAIL     251 s    frame 0 beat 32: flux 3743, expected
   (``scripts/scan_reset_bad.sh``)                               4223; 8 mismatches, frames 0 and 1
   ==========================================  =======  =======  ==========================================

A probe, a copy of the test's testbench with prints of the four flags and of
stripe 0's medians by hierarchical name (not in the repository), ran the test
on the committed RTL and on the RTL with line 83 deleted, in the same state
as the runs above.

- On both, stripe 0's scan of tile row 2 started at cycle 433,948 and had
  sent 5 of its 8 medians when the reset came at cycle 435,164; an uncut
  scan takes 2,310 cycles (rows 0 and 1), so the reset falls 1,216 cycles
  after the start and 1,094 before the end.
- On the committed RTL all four flags fell with the reset. With line 83
  deleted they stayed set, and stripe 0 sent row 2's medians again from
  cycle 435,213: 604 for tiles 0 to 5, the value of a tile whose words it
  read hold no counts (bin 63), and 300 for tiles 6 and 7.
- In this start state the flags of stripes 0 and 1 power up set. With line
  83 deleted, stripe 0 scanned tile row 24 from cycle 1 to 796 and sent
  medians between 382 and 2,984 for it. Row 24 lies outside the case's four
  tile rows, so no list showed it; this is the open item above.

``make bench-cases`` runs the test, and ``make bench-cases-bad`` passes only
when the run with line 83 deleted fails with a star flux mismatch of frame 0.
