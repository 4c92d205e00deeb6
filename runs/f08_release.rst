.. ---------------------------------------------------------------------------
.. f08_release.rst : make signoff of release 2.0 at commit 2b5e7a3
.. ---------------------------------------------------------------------------

==================================================
Run f08: make signoff of release 2.0 at 2b5e7a3
==================================================

``make signoff`` ran from a clean clone of commit ``2b5e7a3`` with ``build/``
linked to an empty folder, on twelve sign-off jobs. It laid both levels out
from release 2.0's RTL with the frame tags of the top and the partition's
FRAME_END rule (run t32). The partition's layout took 6 minutes and its
sign-off run 137 minutes, the top's layout ran beside it, and the top's
sign-off run took 99 minutes. The partition failed one check, so the top
failed ``levels``, and release 2.0 is not signed off by f08 (section 4).

1. Partition
============

Synthesis gave 26,592 cells and 5,333 registers, as in trial 2 of run t32::

   SIGNOFF FAIL sce_stripe (not signed off): 29 passed; failed: mutants;
   not applicable: frozen, rebuilt, levels, faults

.. table:: Partition figures

   ================================  ====================  ====================
   Figure                            f08                   f07
   ================================  ====================  ====================
   Setup slack, slow (ns)            +0.877                +0.920
   Hold slack, fast (ns)             +0.041 (shift mode)   +0.054 (shift mode)
   Hold slack, fast, func (ns)       +0.082                +0.093
   Power, typical (mW)               30.7                  30.9
   Static IR drop                    0.047%                0.057%
   Utilization                       58.3%                 58.3%
   Synthesis cells                   26,588                26,681
   Lines, branches covered           98.1%, 97.6%          98.1%, 97.6%
   Mutants, all modules              25 of 30              26 of 30
   Mutants, control logic            15 of 20              15 of 20
   ================================  ====================  ====================

``record`` passed on the figures that run t32 recorded, so the layout
repeated trial 2's. ``mutants`` failed at 25 of 30 against the bar of 26
(85%). The five survivors of the draw over all modules are:

.. table:: Survivors, all modules

   ========  =======================================================
   Mutant    Change
   ========  =======================================================
   3         The record port's FRAME_MAX count with bit 1 of its adder
             input stuck at 1 (``rtl/sce_record_port.sv``, line 235).
             The count then never reads zero, so a FRAME_END record no
             longer waits for its frame's FRAME_MAX record. New in f08,
             since the counter came with run t32.
   10        ``end_overflow_out`` of the region path never reset
   14        The label RAM's port B enable stuck at 1
   22        Bit 3 of ``b_line`` inverted in the seam key age comparison
   25        ``le_link`` stuck at 0 in a key holder's gate enable
   ========  =======================================================

Survivors 10, 14, 22 and 25 also survived f07. The partition's own bench
(``seams`` on stripe 0) catches mutant 3 with "records after the last
FRAME_END", but that bench does not count at a release. The top tolerates
a FRAME_END record ahead of its FRAME_MAX record in the scenes of its bench,
because its frame end waits while the lane's landing slot holds a record of
the frame, and the lists came out right. Section 5 gives the test that
answers the survivor.

2. Top
======

The top's synthesis gave 17,990 cells and 6,666 registers. Its flow's last
reading was +0.475 ns slow setup and +0.100 ns fast hold::

   SIGNOFF FAIL sce_top (not signed off): 30 passed; failed: levels;
   not applicable: frozen, rebuilt, faults

.. code-block:: text

   fail sce_stripe: build/signoff_runs/stripe_full/report.json says FAIL

Every other check passed, ``record`` among them on the figures of run t32.

.. table:: Top figures

   ================================  ====================  ====================
   Figure                            f08                   f07
   ================================  ====================  ====================
   Setup slack, slow (ns)            +0.911                +0.779
   Hold slack, fast (ns)             +0.092 (func mode)    +0.090
   Clock skew (ns)                   0.404                 0.252
   Power, typical (mW)               136.2                 135.6
   Static IR drop                    0.512%                0.509%
   Synthesis cells                   17,984                17,585
   Lines, branches covered           98.4%, 97.6%          not in its record
   Mutants, all modules              28 of 30              27 of 30
   Mutants, control logic            15 of 20              16 of 20
   ================================  ====================  ====================

The top's survivors are 12 (bit 1 of ``since_apply`` stuck at 1 on its clear),
22 (the centroid's ``saturated`` flag inverted on load), 91 (the seam key
gate's ``~m_keep_newer`` stuck at 0, control), 96 (``list_done_in`` inverted
for ``list_frame_number_out``, control), 100 (``abort_out`` of a pixel front
never reset, control), 104 (the median table's write priority stepped on
every cycle, control) and 105 (``line_end3`` inverted for the labeller's line
number, control). Both bars were met.

3. Own checks
=============

The early group, run beside the partition's sign-off run, passed 10 of 10:
``make xcheck``, the bench cases and their bad inputs, the record rules' bad
inputs, the repair tests (7 of 7), the TopMetal2 check, the power sources and
their bad input, and scan shift at both levels.

Of the late group, these had ended when this record was written:

.. table:: Late own checks

   ========================  ======  ==========================================
   Check                     Result  Cause or note
   ========================  ======  ==========================================
   ``stripe_verdict``        FAIL    The partition's ``mutants`` (section 1)
   ``top_verdict``           FAIL    The top's ``levels`` (section 2)
   ``trunk_check``           PASS
   ``trunk_check_bad``       PASS
   ``trunk_unchanged``       PASS
   ``trunk_unchanged_bad``   PASS
   ``own``                   FAIL    Three of its nine steps failed (below)
   ``handoff``               PASS
   ``handoff_bad``           PASS
   ``views``                 FAIL    The top's fast view: 7 of 488 clock-to-
                                     output arcs, all on ``scan_out[2]`` and
                                     ``scan_out[3]``, differ from the check's
                                     reading by up to 9.5 ps (0.5%); the other
                                     eight views passed
   ``views_bad``             PASS
   ``clock_arrival``         PASS
   ``clock_arrival_bad``     PASS
   ========================  ======  ==========================================

``integration_docs`` was running when the session's work was landed and was
stopped, so it is not judged by f08. The cause of the ``views`` failure was not examined in this session.

Inside ``own``, flat timing passed at the slow corner in both modes and at
the fast corner in scan shift, with the partition alone passing at both
corners. At the fast corner in the functional mode it failed with "1
crossing pins carry no timed path" (``u_stripe3/rec_valid_out``), with the
kit's and the flow's cell library alike, while the whole design met setup
(+3.093 ns with the kit's library, TNS 0) and hold (+0.061 ns; +0.082 ns
with the flow's). The check keeps one path an
endpoint, so a pin whose paths are never an endpoint's worst is not seen;
a search through that pin alone was tried on f08's inputs after the run and
ended twice without a report in this session, so the cause is not settled
and the check is unchanged (README, section 4).

``layout_targets`` and its bad inputs could not build the seam landing
fixture, which still named the lane's parity ports that run t32
replaced by tags. Commit ``3d3899c`` mends the fixture; on f08's layouts the
check then passed (seam records land one cycle after the port flop) and all
five bad inputs failed with their messages. The clock report at both levels
and its bad input, the flat timing's bad input and the input copy passed.

4. Outcome
==========

Release 2.0 is not signed off by f08: the partition's ``mutants`` failed on
survivor 3, and the top's ``levels`` failed on the partition's verdict. The
layouts repeat run t32's, and every figure of both levels is within its
limit. Release 1.3 stays the signed-off release.

5. Answer to survivor 3
=======================

Commit ``ba976ed`` adds an assertion to each landing lane of the top
(``rtl/sce_closure_queue.sv``): the lane counts the FRAME_MAX and FRAME_END
records that land and fails the run when a FRAME_END record lands before its
frame's FRAME_MAX record (specification, sections 6.4 and 12.6). Synthesis
leaves the count and the assertion out: a generic open synthesis of the lane
alone before and after the change gave the same cells and registers apart
from the assertion's check cell (761 and 762 cells). Where the top is part of the
partition's sign-off bench, the assertion stays in every run, so the top's
bench now sees the partition's record order. A first try as a bench monitor
bound to ``sce_stripe`` (``ec076e0``) was refused by sign-off's ``design``
check, which fails a bench that binds into the design, and was replaced.

The bad input ``maxima_bit1`` of ``scripts/bench_mutant.sh`` makes mutant 3's
change in stripe 0 alone. On the top's bench, ``seams`` fails with::

   RECORD ORDER sce_top_tb.dut.u_record_path.g_lane[0].u_lane: FRAME_END
   record landed before its frame's FRAME_MAX record

since seam records queued at the frame end hold stripe 0's FRAME_MAX record
behind the seam credit. ``make bench-cases-bad`` runs it. On the unchanged
RTL, ``seams`` and ``key_slots`` pass with the assertion.

Run m03 ran sign-off's ``mutants`` on the partition at ``ba976ed`` with its
own output folder (``signoff run signoff/sce_stripe.toml --only
lock,design,bench,mutants -j 8``). A release run refuses ``--only``, so m03 is
no release and its partition bench would also count. ``lock``, ``design``
and ``bench`` (15 of 15) passed, and mutant 3 was caught by the top's bench
in run ``test=seams``, which stopped on the assertion above. The run was
still simulating the survivors of the control draw when the work was
landed, so its verdict is not known and the mutants bar at a release is
judged only by the next release run.
