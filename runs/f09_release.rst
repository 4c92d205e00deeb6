.. ---------------------------------------------------------------------------
.. f09_release.rst : make signoff of release 2.0 at commit 667b308
.. ---------------------------------------------------------------------------

==================================================
Run f09: make signoff of release 2.0 at 667b308
==================================================

``make signoff`` ran from a clean clone of commit ``667b308`` with ``build/``
linked to an empty folder, on twelve sign-off jobs. Against f08 (commit
``2b5e7a3``) the commit adds the record order assertion in the top's landing
lanes (``ba976ed``, removed by synthesis), the seam landing fixture on the
lane's tag ports (``3d3899c``) and the lone search of crossing pins in flat
timing (``667b308``). The partition's layout took 4 minutes and its sign-off
run 109 minutes; the top's layout ran beside it, its clock trunk step took
3 minutes after the partition's run, and the top's sign-off run took 66
minutes. Both levels ended ``SIGNOFF PASS``.

1. Partition
============

Synthesis gave 26,592 cells and 5,333 registers, as in f08::

   SIGNOFF PASS sce_stripe: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

.. table:: Partition figures

   ================================  ====================  ====================
   Figure                            f09                   f08
   ================================  ====================  ====================
   Setup slack, slow (ns)            +0.877                +0.877
   Hold slack, fast (ns)             +0.041 (shift mode)   +0.041 (shift mode)
   Hold slack, fast, func (ns)       +0.082                +0.082
   Power, typical (mW)               30.7                  30.7
   Static IR drop                    0.047%                0.047%
   Utilization                       58.3%                 58.3%
   Synthesis cells                   26,588                26,588
   Lines, branches covered           98.1%, 97.6%          98.1%, 97.6%
   Mutants, all modules              26 of 30              25 of 30
   Mutants, control logic            16 of 20              15 of 20
   ================================  ====================  ====================

The layout repeats f08's, and ``record`` passed. Mutant 3, the survivor of
f08, was caught by the top's bench through the record order assertion. The
survivors are 10 (``end_overflow_out`` of the region path never reset), 14
(the label RAM's port B enable stuck at 1, equivalent), 22 (bit 3 of
``b_line`` inverted in the seam key age comparison) and 25 (``le_link``
stuck at 0 in a key holder's gate enable) over all modules, as in f08, and
in the control draw 95 (``cand_member[6]`` stuck at 0 as the select of the
labeller's flag read), 100 (``seam_credit`` of ``sce_stripe`` never reset),
108 (the labeller's ``line_end4`` never reset) and 109 (the seam keys'
``le_go`` stuck at 1 where it loads ``prev_nbr``).

2. Top
======

The top's synthesis gave 17,990 cells and 6,666 registers, as in f08::

   SIGNOFF PASS sce_top: 31 passed; not applicable: frozen, rebuilt, faults

``levels`` passed on the partition's report of this run.

.. table:: Top figures

   ================================  ====================  ====================
   Figure                            f09                   f08
   ================================  ====================  ====================
   Setup slack, slow (ns)            +0.911                +0.911
   Hold slack, fast (ns)             +0.092 (func mode)    +0.092 (func mode)
   Hold slack, fast, shift (ns)      +0.118                not in its record
   Clock skew (ns)                   0.404                 0.404
   Power, typical (mW)               136.2                 136.2
   Static IR drop                    0.512%                0.512%
   Utilization                       82.1%                 82.1%
   Synthesis cells                   17,984                17,984
   Lines, branches covered           98.4%, 97.6%          98.4%, 97.6%
   Mutants, all modules              28 of 30              28 of 30
   Mutants, control logic            15 of 20              15 of 20
   ================================  ====================  ====================

The survivors are those of f08: 12 (bit 1 of ``since_apply`` stuck at 1 on
its clear), 22 (the centroid's ``saturated`` flag inverted on load), 91 (a
seam key gate's ``~m_keep_newer`` stuck at 0 in ``u_stripe2``, control), 96
(``list_done_in`` inverted for ``list_frame_number_out``, control), 100
(``abort_out`` of a pixel front never reset, control), 104 (the median
table's write priority stepped on every cycle, control) and 105
(``line_end3`` inverted for the labeller's line number, control).

The layout pictures that f09 drew are byte for byte the committed ones.

3. Own checks
=============

The early group, run beside the partition's sign-off run, passed 10 of 10:
``make xcheck``, the bench cases and their bad inputs (``maxima_bit1`` among
them), the record rules' bad inputs, the repair tests (7 of 7), the
TopMetal2 check, the power sources and their bad input, and scan shift at
both levels.

The late group, run after the top's sign-off run, passed 13 of 14 and
failed ``views``. The whole ``make signoff`` took 231 minutes and ended with
"own checks: early group PASS, late group FAIL".

.. table:: Late own checks

   ========================  ======  ==========================================
   Check                     Result  Cause or note
   ========================  ======  ==========================================
   ``stripe_verdict``        PASS
   ``top_verdict``           PASS
   ``trunk_check``           PASS
   ``trunk_check_bad``       PASS
   ``trunk_unchanged``       PASS
   ``trunk_unchanged_bad``   PASS
   ``own``                   PASS    All nine steps (below)
   ``handoff``               PASS
   ``handoff_bad``           PASS
   ``views``                 FAIL    The top's fast view: 7 of 488 clock-to-
                                     output arcs on ``scan_out[2]`` and
                                     ``scan_out[3]``, up to 9.51 ps from the
                                     reading, as in f08; the other eight views
                                     passed (section 4)
   ``views_bad``             PASS
   ``clock_arrival``         PASS
   ``clock_arrival_bad``     PASS
   ``integration_docs``      PASS    Tables of ``doc/generated``
   ========================  ======  ==========================================

Inside ``own``, the input copy, flat timing of the top (both modes, both
corners, the kit's and the flow's Liberty), flat timing of the partition
alone, the flat timing's bad input, the clock report at both levels and its
bad input, and the layout targets with their five bad inputs passed. Flat
timing of the top:

.. table:: Flat timing of the top, whole design (ns)

   ======  ======  ===================  ===================
   Mode    Corner  Setup WNS kit, flow  Hold WNS kit, flow
   ======  ======  ===================  ===================
   func    slow    +0.638, +0.877       +0.253, +0.274
   func    fast    +3.093, +3.200       +0.061, +0.082
   shift   slow    +7.745, +7.747       +0.303, +0.342
   shift   fast    +8.322, +8.325       +0.071, +0.107
   ======  ======  ===================  ===================

At the fast corner in the functional mode, ``u_stripe3/rec_valid_out`` was
again on no endpoint's worst path; the check searched it alone, with both
Liberty files, and found its worst setup path (+6.697 ns in run v03's
reading) and hold path, so it no longer fails the check. In scan shift the
partitions' ``pix_rst_n`` pins and ``u_stripe3/rec_valid_out`` carry no
timed path and are listed, not judged, as the check states.

4. The view check
=================

f09 ran the view check of its own commit, which let only a late arc lie
above its reading, by 0.3% of the arrival. Run v03 found the cause on f09's
layouts: the layout tool writes the views from its own timing, which on the
long repeated nets after the partitions' scan outputs puts late arrivals
later and early arrivals earlier than the sign-off timer, by up to 0.49%
and 0.44% of the arrival at the fast corner; both sides are pessimistic.
Commit ``3047c9a`` lets an arc lie up to 1% on its pessimistic side. On
f09's files (``make check-views`` and ``make check-views-bad`` from that
commit with ``BUILD`` set to f09's folder) all nine views passed, the top's
fast view with 0 of 488 arcs outside the bounds and a largest difference of
9.51 ps, and both bad inputs still failed (574 and 66 values). A third bad
input, the top's fast view with its early arcs 3% earlier, judges the new
bound's early side and failed on 244 values (run v03). The views themselves
were not written again.

5. Outcome
==========

Release 2.0 is signed off by f09: both levels ended ``SIGNOFF PASS`` with
``--release``. Of the own checks only ``views`` failed in the run, on a
bound that run v03 then explained and mended; the mended check passes on
f09's files. ``doc/generated`` holds the tables that f09's
``integration_docs`` wrote, with the run named in each header. The
survivors of sections 1 and 2 stay listed in the README as needing better
tests.
