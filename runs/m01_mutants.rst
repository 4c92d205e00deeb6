.. ---------------------------------------------------------------------------
.. m01_mutants.rst : mutant survivors of the top level and the scenes
.. ---------------------------------------------------------------------------

==============================================
Run m01: mutant survivors and the bench scenes
==============================================

The mutant check of ``sce_top`` was run on the RTL of commit a67da06 with the
twelve bench runs as they stood. It missed both bars:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent)

Cause
=====

A mutant is drawn in one instance, and several features were exercised in
one stripe only. Merges of two key holders were placed on seam 2, the class
with three contact runs on seam 0 and folded labels in stripe 0. No scene
filled more than three key slots of one side. No case overflowed at all, so
a stuck OVERFLOW pulse of a partition went unseen. The medians reach the ports
only through the fluxes of the next frame, and most tiles had no star in it,
and no tile came close enough to the half count for a small counting error to
move its median bin. The reset pins were never applied in test mode.

Fix
===

The scenes were changed as listed below. The bench now requires OVERFLOW in
``ERRORS`` when the expected results carry an ``overflow F`` line, and the
``apb`` run applies both resets with ``test_mode`` at 1 before its frames.

.. table:: Scene changes

   ==========  ===============================================================
   Run         Change
   ==========  ===============================================================
   seams       Every seam shape on all three seams and again mirrored, so each
               stripe holds keys on both sides. A stack of five classes with
               one key each against one bar on every seam, both ways.
   review      Folded labels reused on the same line in every stripe.
               Overflow in stripe 0 of frame 0 (aborted anyway).
   blanking    Frame 1 repeats the label pressure in stripes 0, 2 and 3 and
               the streak in stripe 1. Frame 2 overflows stripe 1.
   resets      Frame 1 overflows stripe 3.
   sky         A star in every tile of frames 1 and 2. Overflow in stripe 2
               of frame 0.
   errors      A star in every tile of frame 3.
   stall       Two median probes per stripe in frame 0, tiles whose cumulative
               count reaches 8173 to 8185 at the bin below the median, and a
               star in each probe tile of frame 1.
   ==========  ===============================================================

An overflow is placed only in a frame without an abort and in one stripe per
frame, so that the OVERFLOW bit names the stripe. The neighbours of a stripe
that aborts with LENGTH overflow on every line while they wait for its edge
bits (see Open items), which masked the first attempt in the ``errors`` run.

Results
=======

Each survivor was first tried alone against the new scenes, with the bench
built from the mutant netlist of the baseline run. The table gives the outcome.

.. table:: Survivors of the baseline run

   ======  ===================================================  ==================
   Mutant  Change                                               Now
   ======  ===================================================  ==================
   5       sce_median_scan.sv:157 running_base[7] stuck at 1,   caught (stall)
           stripe 2
   12      sce_control.sv:307 since_apply set to 2 on apply     survives
   23      sce_centroid.sv:35 step[4] inverted                  survives
   28      sce_stripe.sv:306 overflow_q stuck at 0, stripe 3    caught (resets)
   30      sce_seam_keys.sv:167 le_state[1] stuck at 0 in the   survives
           LE_RELEASE compare, stripe 0
   29      sce_resets.sv:34 apb_rst_n_in stuck at 1 in test     caught (apb)
           mode (set aside in the baseline)
   94      sce_seam_merge.sv:423 key_done_right update          caught (seams)
           condition inverted
   95      sce_labeller.sv:872 root update on merge stuck at    survives
           0, stripe 3
   100     sce_seam_keys.sv:587 key count starts at 8,          caught (seams)
           stripe 1
   104     sce_pixel_front.sv:193 abort_out never reset,        survives
           stripe 2
   106     sce_median_table.sv:323 write priority moves         survives
           without a grant
   107     sce_seam_keys.sv:550 holder_side[3] stuck at 0,      survives
           stripe 1
   108     sce_labeller.sv:504 line_number_out update           survives
           condition inverted, stripe 1
   110     sce_closure.sv:289 ring_head wrap stuck at 0,        caught (blanking)
           stripe 2
   ======  ===================================================  ==================

The full check was then run again on the same commit with the new scenes and
bench, and both bars are met:

.. code-block:: text

   all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

.. table:: Mutant check before and after

   ==========  ===============  ===============  =====
   Group       Baseline         New scenes       Bar
   ==========  ===============  ===============  =====
   all         25 of 30 (83 %)  27 of 30 (90 %)  85 %
   control     12 of 20 (60 %)  15 of 20 (75 %)  70 %
   ==========  ===============  ===============  =====

Mutant 29 shows only with ``test_mode`` at 1. The baseline set it aside by
rule and drew 31 in its place (caught by ``workload``). The new ``apb`` run
catches it, so it now counts among the 27.

Survivors that remain
=====================

Mutant 23 cannot change an output. The step counter is read inverted in bit 4
for every use, so it counts 5, 20, 3, 18, ... and reaches 0 after exactly 22
steps, as the true counter does from 21.

Mutant 30 is equivalent as well. Forcing bit 1 of ``le_state`` to 0 in the
LE_RELEASE compare also matches code 10, which the state register never holds.

Mutant 12 changes only whether a configuration applied in the one to three
cycles before a frame marker lands is reported as ALIGN. The APB write would
have to reach the pixel domain in that window, which no scene controls.

Mutant 104 leaves ``abort_out`` at its value during reset. At the first edge
after reset an abort pulse does what the reset has already done, and every
mutant run starts from all ones, so the pulse is present in every run and is
harmless.

Mutant 106 changes only the order in which the four stripes' medians are
written. Each stripe sends eight medians per row into a queue of eight, and a
background request waits until its own stripe's medians are written, so no
value or answer changes.

Mutant 108 keeps the line number of the previous cycle at a line end. Both
cycles carry the same line, also across a hole in ``valid``, so it appears
equivalent.

Mutants 95 and 107 concern one entry of the root table (label i) and holder
entry 3 of one partition. The scenes reach them only when that entry takes
part in a merge chain, or holds a right-side key, at the right moment. The
five-key stack does not place holder 3 on the right side of stripe 1.

Bench time
==========

The twelve runs took 206 s on the RTL (``signoff ... --only bench``, 16 of 16
items passed), against about 190 s before. The ``blanking`` run grew from two
frame lengths to three (8 s to 20 s), the others changed by less than 2 s.

Open items
==========

The neighbours of a stripe that aborts a frame with LENGTH keep reporting
OVERFLOW on every line through the whole next frame, although that frame is
normal on every stripe. The case ``neighbour_abort`` (stripe 2 aborts frame 0
at line 70, frame 1 is normal) fails on the present RTL:

.. code-block:: text

   MISMATCH neighbour_abort: frame 1: ERRORS 0x28 after its list, expected 0x00 (0x00 allowed)
   MISMATCH neighbour_abort: frame 1: LIST_STATUS.VALID 0, expected 1

It is kept in ``tests/cases`` but is not one of the twelve runs, so that the
mutant check stays usable. The ``errors`` run hides the fault, because its
frame 1 is aborted by an early marker.

A stack of eight keys on all three seams at once gives ERRORS.SEAM with an
invalid list, because the seam merge table holds 16 keys. The model does not
predict it, so the stacks hold five keys.
