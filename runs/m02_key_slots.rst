.. ---------------------------------------------------------------------------
.. m02_key_slots.rst : a case for the partition's surviving link-step mutant
.. ---------------------------------------------------------------------------

=====================================================
Run m02: the partition's survivors and the key_slots case
=====================================================

In release run f06 (commit fda7c8f) the partition's mutant check caught 25
of 30 mutants drawn over all modules, one under the bar of 26. A release
counts only the bench of ``designs/sce_stripe.json``, which is the top's
bench run through ``dut.u_stripe0``. The survivors were:

.. code-block:: text

   10  sce_region_path.sv:395  end_overflow_out is never reset
   14  sce_sram_2p512x16.sv:26 label RAM b_en_in stuck at 1
   22  sce_seam_keys.sv:446    b_line[3] inverted in 'a_line > b_line' (m_keep_newer)
   24  sce_seam_keys.sv:497    bit 1 of 'run_index[le_side]' stuck at 0 in le_link
   25  sce_seam_keys.sv:709    le_link stuck at 0 at holder 13's key gate

All runs below use the mutated bench that the check of run f06 built
(``mutants/bench0/obj/bench`` of its output folder) with the plusargs that
the check gives each run: ``+verilator+seed+1 +verilator+rand+reset+1
+test=NAME +period_ns=8.7 +signoff_mutant=N``. Without ``+signoff_mutant``
no mutant is active.

1. The cases outside the bench
==============================

The five survivors were run on the cases that the bench can read but does
not list: seam_unions, seam_unions_seven, seam_unions_link,
last_line_pause1, last_line_pause2, frame_step, frame_step_length,
timeout_status and neighbour_abort passed for all five. flush_overflow
failed and partition_abort ran past 900 s for every mutant tried; both are
written for the partition bench, so they say nothing of the mutants here.
flush_wait and full_frame were stopped before they ended. No case outside
the bench catches a survivor.

2. Why mutant 24 survives
=========================

``le_link`` asks whether the key that a class holds differs from the key of
the contact run in progress. Bit 1 of the run's slot held at 0 changes the
answer only when the class holds slot 0 and the run has slot 2 (or 1 and 3,
4 and 6, 5 and 7). The lowest free slot is taken at each run start, and a
key stays valid while a class holds it. In the scenes of the bench, a class
with a second contact run (seams: the class with three runs against three
blobs) has its first key freed at the link, so its keys lie in adjacent
slots.

3. The case
===========

``key_slots`` (model/make_cases.py) places three shapes against seam 0 in
stripe 0 and mirrors them about seam 2 into stripe 3:

- X, a bar on line 90 with a leg to line 98, takes slot 0 and frees it when
  it closes on line 99;
- O, a bar on line 95 with a leg to line 150, takes slot 1 and holds it;
- T, a bar on lines 100 to 140 with teeth to the seam on lines 104 and 124,
  takes slot 0 with its first tooth and slot 2 with its second, and joins
  the pixel beside its second tooth only through the LINK record of the two
  keys.

A first draft without X's leg failed to do this: X closed on line 91, so O
took slot 0 and T slots 1 and 2, and mutant 24 passed. The model's records
of the case show the link (``group 0 1 104 124``).

4. Results
==========

.. code-block:: text

   no mutant   BENCH PASS
   mutant 24   BENCH FAIL  first mismatch: frame 0: STAR_COUNT 8, expected 6
   mutant 22   BENCH PASS
   mutant 25   BENCH PASS

The case replaces ``stall`` in the partition's bench (twelve runs at most);
``stall`` stays in the top's bench. No mutant of run f06's partition check
was first caught by ``stall``, but that check runs the shorter runs first,
so this does not show that ``stall`` catches nothing of its own.

5. Open
=======

- Survivors 10, 14, 22 and 25 remain. 10 shows only for a reset shorter than
  a clock period right after a frame end with an overflow, and 14 only
  rewrites the last-written label RAM word with its own value; the bench's
  resets last 500 ns with the clocks running. 22 changes which of two
  linked keys a class keeps and which record carries the ``last`` flag; the
  partition bench's record comparison catches it, and no top-level list of
  these cases changes. 25 leaves holder 13 on its old key after a link,
  which changes a list only if that key was freed and its slot taken again
  before the class closes; no case builds 14 holders.
- The margin is one mutant: the draw of main's RTL is that of run f06 only
  as far as the draw does not move with the labeller's parity change (run
  r04). Release run f07 of commit ``de4b6a6`` caught 26 of 30, with the
  survivors 10, 14, 22 and 25 as above.
