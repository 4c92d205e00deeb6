.. ---------------------------------------------------------------------------
.. f05_release.rst : make signoff from a clean checkout, release 1.3
.. ---------------------------------------------------------------------------

================================================
Run f05: make signoff of release 1.3
================================================

``make signoff`` ran once from a clean clone of commit ``71ed2b9`` with
``build/`` linked to an empty folder, on twelve sign-off jobs. It laid both
levels out from release 1.1's RTL, made release 1.2's metal-only fix of the
partition, read the top again on the fixed partition's views, read the
trunk as sign-off does, balanced it with the metal-only stage of run e02,
and ran the sign-off command on each level with ``--release``, then the
trunk check, the own checks, the hand-off views and the integration notes'
tables. It took 238 minutes, beside CI on the same commit and the
candidate runs of e02 on the development build for its first 100 minutes.

::

   SIGNOFF PASS sce_stripe: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sce_top: 32 passed; not applicable: rebuilt, faults
   trunk check: PASS                     (slow spread 36 ps, fast 53 ps)
   checks: 9 passed, 0 failed            (make signoff-own)
   checks: 19 passed, 0 failed           (make signoff)

The partition is release 1.2's: its ``frozen`` check reports 0 cells
added, removed, resized or moved and 4 nets rerouted against release 1.1's
routed partition, with the base layers, ports, pins, pin order, outline and
every layer from Metal5 up unchanged, and the fixed abstract equals the
base's. The top's ``frozen`` check against release 1.1's routed top passed
with 0 changes in its ports, logic, placement, base layers, pins, pin order
and outline, and in TopVia2 and TopMetal2; 0 cells added, removed, resized
or moved, and 9 nets rerouted (run e02 names them). Equivalence proved the
top equal to its synthesis (7,564 registers), and the comparison with the
RTL proved all but 2 of 23,599 compare points, as before. ``levels`` read
the partition's run of the same make, and ``record`` found every main
figure within 2% of ``runs/signoff.csv``.

.. table:: Release figures of 1.3

   ================================  ====================  ====================
   Figure                            ``sce_stripe``        ``sce_top``
   ================================  ====================  ====================
   Setup slack, slow (ns)            +1.031                +1.217
   Hold slack, fast (ns)             +0.046 (shift mode)   +0.097
   Mutants, all modules              28 of 30              27 of 30
   Mutants, control logic            15 of 20              16 of 20
   Static IR drop, VDD and VSS       0.072%, 0.061%        0.534%, 0.809%
   Power, typical (mW)               47.6                  206.0 with partitions
   Synthesis cells                   35,743 (fixed RTL)    23,370
   Cells added, removed, moved       0, 0, 0               0, 0, 0
   Nets rerouted                     4                     9
   ================================  ====================  ====================

The own checks read the release layouts with sign-off's parasitics. The
clock report gives the partition pins at 1.632, 1.653, 1.648 and 1.668 ns
at the slow corner, a spread of 36 ps against the 50 ps limit (81 ps in
f04), and 53 ps at the fast corner (66 ps in f04); insertion 3.059 ns at
the latest (limit 5.1 ns), skew 0.304 ns (limit 0.7 ns, f04: 0.347 ns), hold
cells 0.52% and 1.52% of the cell area. Flat timing of the top with its
partitions passed at both corners, in both modes and with both Liberty
readings: functional setup +0.898 and +1.100 ns and fast hold +0.080 and
+0.097 ns (kit's and sign-off's Liberty), scan shift fast hold +0.099 and
+0.119 ns; the partition alone +0.086 and +0.101 ns. The worst fast-corner
hold of each partition's crossings, before (f04) and after (kit's Liberty):

.. table:: Worst crossing hold at the fast corner, functional mode (ns)

   ==========  ==============  ==============  ==============  ==============
   Partition   inputs, f04     inputs, f05     outputs, f04    outputs, f05
   ==========  ==============  ==============  ==============  ==============
   u_stripe0   0.128           0.128           0.572           0.572
   u_stripe1   0.138           0.139           0.195           0.195
   u_stripe2   0.140           0.122           0.233           0.252
   u_stripe3   0.111           0.112           0.605           0.605
   ==========  ==============  ==============  ==============  ==============

``u_stripe2``'s clock now arrives 19 ps later at the fast corner, so the
top-to-partition paths into it lose 18 ps of hold and its outputs gain 19
ps; in sign-off's Liberty its inputs read 0.162 ns (0.178 ns in f04). The
layout check counts ``spare_227_buf_4`` as in use: every kind still reaches
every logic cell within 110 um, and the farthest logic cell from a free
spare buffer at the top is 103.0 um (94.7 um with all spares). The
clock arrival table passed at the slow corner, where the budgets hold,
with every partition and SRAM clock pin inside its budget (skew 0.304 ns,
insertion 3.059 ns), and is reported at the fast corner (skew 0.130 ns,
insertion 1.301 ns); the integration notes carry it.

CI on commit ``71ed2b9`` passed all 14 checks in 85 minutes from a clean
clone with an empty home folder.
