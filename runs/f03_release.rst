.. ---------------------------------------------------------------------------
.. f03_release.rst : make signoff from a clean checkout, release 1.1
.. ---------------------------------------------------------------------------

================================================
Run f03: make signoff of release 1.1
================================================

``make signoff`` ran once from a clean clone of commit ``86922be`` with
``build/`` linked to an empty folder. It built both levels, with their spare
cells, from their sources to GDS, ran the sign-off command on each level with
``--release`` on twelve jobs, and then the own checks, the hand-off views and
the integration notes' tables. It took 211 minutes, beside CI on the
same commit and, for most of the time, the release run of 1.2.

::

   SIGNOFF PASS sce_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sce_top: 31 passed; not applicable: frozen, rebuilt, faults
   checks: 8 passed, 1 failed            (make signoff-own; failed: clock_report)
   checks: 13 passed, 2 failed           (make signoff; failed: own, clock_arrival)

Both levels passed every sign-off check, DRC with the kit's main rules, LVS
with the spares, ``levels``, ``goals`` and ``record`` included. The layouts
equal those of runs p19 and t30 (the partition's placed DEF is the same file
content).

.. table:: Release figures of 1.1

   ================================  ====================  ====================
   Figure                            ``sce_stripe``        ``sce_top``
   ================================  ====================  ====================
   Setup slack, slow (ns)            +1.031                +1.217
   Hold slack, fast (ns)             +0.046 (shift mode)   +0.097
   Mutants, all modules              28 of 30              27 of 30
   Mutants, control logic            15 of 20              16 of 20
   Lines, branches covered           98.5%, 97.5%          98.5%, 97.5%
   Static IR drop, VDD and VSS       0.072%, 0.061%        0.534%, 0.809%
   Power, typical (mW)               47.6                  206.0 with partitions
   Cell area (um2)                   752,116               825,997
   Synthesis cells                   35,813                23,370
   Clock pins in the tree            6,390                 7,719
   Spare clusters, cells             114, 1,026 (2.4%)     282, 1,607 (5.0%)
   ================================  ====================  ====================

The spares add no compare point to sign-off's equivalence: the partition's
check proves 6,270 registers against the synthesis, as before, since the
spare flops have no load. The comparison with the RTL counts 19,995 compare
points, of which 43 rest on random cycles (42 of 19,971 in f02), and the
top's 2 of 7,564 registers as before. The spare flops are sinks of the trees:
the partition's worst clock slew at the typical corner, 107.7 ps against
150 ps, is at ``spare_093_sdfrbpq_1/CLK``. Scan shift passed on both levels
with the spares outside the chains.

.. table:: Own checks on the release layouts

   ==========================================  ========================================
   Check                                       Result
   ==========================================  ========================================
   Spare reach, partition                      at most 97.2 um of 110 um, PASS
   Spare reach, top                            at most 96.9 um of 110 um, PASS
   Spare reach, cluster taken out (bad)        124.7 um, fails as it must
   Spine, standard cells over placeable area   796,659 of 1,503,377 um2, 53.0%
   Partition, same measure                     752,116 of 1,642,965 um2, 45.8%
   Flat timing, top, kit's Liberty             setup +0.898, hold +0.080 ns, PASS
   Flat timing, top, sign-off's Liberty        setup +1.100, hold +0.097 ns, PASS
   Clock report, slow                          partition pin spread 81 ps, FAIL
   Clock report, fast                          partition pin spread 66 ps, PASS
   Clock arrival, slow                         skew 0.347 ns, insertion 3.059 ns, FAIL
                                               on the same pin spread
   Clock arrival, fast                         skew 0.149 ns, insertion 1.301 ns, PASS
   Scan shift, both levels                     PASS
   Hand-off views and pin lists; bad input     PASS; fails as it must
   ==========================================  ========================================

The clock report fails. The trunk's arrival at the four partition clock pins
spreads over 81 ps at the slow corner (``u_stripe2`` 1.588 ns,
``u_stripe3`` 1.669 ns), against the plan's 50 ps; f02 read 29 ps. At global
route the flow resized ``u_stripe2``'s tap to ``sg13g2_buf_16`` for an
estimated 27 ps early, from 34 ps late, and the routed trunk then came out
62 ps early against the far pins. The taps step in sizes of about 30 to
60 ps, and the estimate at global route was off by about 35 ps, so the
trunk's balance needs a step after routing that this flow does not have. The
spares changed the corridor's placement, where the trunk runs, which is the
likely reason the miss appears now. Sign-off's clock checks, whose port skew
bar is 0.5 ns, passed. The fast corner's 66 ps is reported and not judged,
as in the plan.

CI on commit ``86922be`` passed 12 of 13 checks in 152 minutes: the floorplan
check failed, because it took the 114 spare flops, which sit on no chain, for
unchained scan flops. Commit ``6610604`` counts them apart; release 1.1 keeps
that failure.
