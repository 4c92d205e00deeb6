.. ---------------------------------------------------------------------------
.. f07_release.rst : make signoff of release 2.0 at commit de4b6a6
.. ---------------------------------------------------------------------------

==================================================
Run f07: make signoff of release 2.0 at de4b6a6
==================================================

``make signoff`` ran from a clean clone of commit ``de4b6a6`` with ``build/``
linked to an empty folder, on twelve sign-off jobs. It laid both levels out
from release 2.0's RTL with the repairs of run r03 and the labeller's frame
parity in root entries (run r04), and it is the first release run in which the
top is laid out, and the own checks that read no sign-off run are run, beside
the partition's sign-off run. It took 284 minutes and ended with exit status 2.
The partition signed off, the top failed one check, and three own checks
failed (section 3).

1. Partition
============

Synthesis and layout took 6 minutes (26,685 cells, 5,331 registers), and the
sign-off run 130 minutes::

   SIGNOFF PASS sce_stripe: 30 passed; not applicable: frozen, rebuilt,
   levels, faults

The figures are listed below against run f06.

.. table:: Partition figures

   ================================  ====================  ====================
   Figure                            f07                   f06
   ================================  ====================  ====================
   Setup slack, slow (ns)            +0.920                +0.985
   Hold slack, fast (ns)             +0.054 (shift mode)   +0.039 (shift mode)
   Hold slack, fast, func (ns)       +0.093                +0.102
   Power, typical (mW)               30.9                  30.7
   Static IR drop                    0.057%                0.065%
   Utilization                       58.3%                 58.3%
   Synthesis cells                   26,681                26,681
   Lines, branches covered           98.1%, 97.6%          98.1%, 97.3%
   Mutants, all modules              26 of 30              25 of 30
   Mutants, control logic            15 of 20              15 of 20
   ================================  ====================  ====================

``rtl`` passed 7 of 7 with the frame parity in root entries. ``mutants``
passed at 26 of 30 (bar 26), because the ``key_slots`` case in the bench
catches the mutant of the merge step that survived f06 (run m02). The
survivors are ``end_overflow_out`` without its reset, the label RAM's port B
enable held at 1, the seam key age comparison and ``le_link`` held at 0.

2. Top
======

The top was laid out while the partition's sign-off ran. The flow's last
reading gives setup +0.620 ns at the slow corner and hold +0.101 ns at the
fast one. The top's run took 73 minutes::

   SIGNOFF FAIL sce_top (not signed off): 30 passed; failed: record;
   not applicable: frozen, rebuilt, faults

.. code-block:: text

   fail setup_slack_ns 0.77941, recorded as 0.9973 (within 0.174)

The slow setup slack is +0.779 ns against +0.997 ns in f06, whose figures
``runs/signoff.csv`` holds. The top's layout differs from f06's because the
partition's netlist and views changed with run r04, so the figure moved and
the record was not renewed before the run. ``levels`` passed on the
partition's verdict. Fast hold slack is +0.090 ns, clock skew 0.252 ns, IR
drop 0.509% and typical power 135.6 mW with the partitions, and the bench
(16 of 16), gate-level simulation (24 of 24), ``rtl``, DRC, LVS and mutants
(27 of 30 and 16 of 20) passed.

3. Own checks
=============

The early group passed 9 of 10 own checks, and the late group 12 of 14.

.. table:: Failed own checks

   ====================  ================================================
   Check                 Cause
   ====================  ================================================
   ``power_sources_bad``  The bad input wrote into ``build/own``, which did
                          not exist yet in the new order. Mended in
                          ``23a006f``; the check passed on f07's top
                          after the mend.
   ``top_verdict``        The top's ``record`` failure above.
   ``views``              All six partition views passed. The three hand-off
                          views of the top failed on the ``pix_clk``
                          insertion and, at the slow corner, on 17 late
                          clock-to-output arcs. The reading left out the
                          partitions' internal clock latency, and the bound
                          on late arcs fitted only the partition. Mended in
                          the check (run v02); the views themselves were
                          right.
   ====================  ================================================

The repair tests, the top bench cases and their bad inputs, the record rule
bad inputs, the trunk checks, the own sign-off checks, the hand-off and its
bad input, the view check's bad input, clock arrival and its bad input, and
the integration notes' tables passed.

4. Outcome
==========

Release 2.0 is not signed off by f07. After the run a further fault of the top
was repaired (three frames in flight, run t32), which changes the top's RTL
and layout, so the next release run lays the top out again and the record is
renewed from the top's trial layout of that RTL.
