.. ---------------------------------------------------------------------------
.. f04_release.rst : make signoff from a clean checkout, release 1.2
.. ---------------------------------------------------------------------------

================================================
Run f04: make signoff of release 1.2
================================================

``make signoff`` ran once from a clean clone of commit ``8e6d399`` with
``build/`` linked to an empty folder, on ten sign-off jobs. It laid both
levels out from release 1.1's RTL (``rtl/`` with ``base/release_1_1_rtl.patch``
taken out), made the metal-only fix of run e01 on the routed partition, read
the top again on the fixed partition's views, and ran the sign-off command
on each level with ``--release``, then the own checks, the hand-off views and
the integration notes' tables. It took 218 minutes, beside the end of
run f03 and CI on the same commit.

::

   SIGNOFF PASS sce_stripe: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS sce_top: 32 passed; not applicable: rebuilt, faults
   checks: 8 passed, 1 failed            (make signoff-own; failed: clock_report)
   checks: 15 passed, 2 failed           (make signoff; failed: own, clock_arrival)

The base layouts equal release 1.1's: the fix stage found the same cone and
took the same spare as in run e01, and the partition's ``frozen`` check
reports 0 cells added, removed, resized or moved and 4 nets rerouted, with
the base layers, ports, pins, pin order, outline and every layer from Metal5
up unchanged. Equivalence proved the fixed partition equal to the fixed
RTL's synthesis (35,743 cells, 6,270 registers), and the comparison with the
RTL proved all but 44 of 19,995 compare points, which rest on random cycles
as before. The top, read again on the fixed partition's views and merged with its GDS,
passed its ``frozen`` check against the base's top with 0 changes in its
ports, netlist, clock tree, placement, base layers, pins, outline and every
metal and via layer. Its ``levels`` check read the fixed partition's run,
and ``record`` found every main figure within 2% of ``runs/signoff.csv``.

.. table:: Release figures of 1.2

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
   Nets rerouted                     4                     0
   ================================  ====================  ====================

The own checks read the fixed layouts. Flat timing repeats release 1.1's
figures (top: setup +0.898 and +1.100 ns, fast hold +0.080 and +0.097 ns in
the kit's and sign-off's Liberty; partition alone +0.086 and +0.101 ns), and
the spare reach and the spine's utilization are unchanged (97.2 and 96.9 um;
53.0%). The layout check counts ``spare_071_nor2_1`` as in use; the farthest
logic cell from a still free spare NOR2 is then 124.1 um, beyond the 110 um
reach, so the next fix near that cluster takes a longer wire or another kind.
The clock report and clock arrival fail as in f03, on the same 81 ps spread
of the trunk at the partition pins, since the top is release 1.1's.

CI on commit ``8e6d399`` passed all 14 checks in 120 minutes from a clean
clone with an empty home folder, ``make bench-fix-base`` among them.
