.. ---------------------------------------------------------------------------
.. p19_spare_cells.rst : spare-cell clusters in both levels
.. ---------------------------------------------------------------------------

=============================================
Runs p19 and t30: spare cells in both levels
=============================================

Spare clusters (specification, section 10.7) were added to both levels'
placement stage and both levels were laid out again in a scratch build on
the RTL of release 1.0.1. The first version covered the cells present at
placement with a cluster within 90 um. On the routed partition a hold buffer
added after placement, ``hold11178``, then lay 102.1 um from the nearest
spare inverter, so the clusters now cover points every 10 um along every
placeable row instead of the cells, and a cluster takes two rows so that its
cells lie within about 12 um of its site. The reach is stated as 110 um from
a logic cell's centre to the nearest spare of each kind.

Three faults came out of the layouts:

- The partition's route ECO stage stopped on a wire with a patch shape
  (``wire of _01006_ holds a shape this repair does not rewrite``) beside
  ``u_accum_ram0``'s pins. Such a wire is now left to the reroute rounds.
  The markers at those pins are the ones that the stage has met since run
  p17, and the tie join cleared the last one as before.
- A cluster had been placed 45 um from that SRAM's pin edge. Cluster sites
  now keep 40 um beyond each SRAM halo in the partition and 30 um at the top.
- The top's sign-off found 1.414 ns of slew at ``rebuffer2801/A`` on the
  ``test_mode`` tree, the far end of a 1,750 um corridor wire, against the
  1 ns limit. The repair on extracted wires left that tree out, because it
  was not given the placement's repair options for ports under case
  analysis. It is now given them.

The bands above and below the partitions hold only port repeaters, so their
clusters hold one inverter, one buffer and one tie cell. Placed on the grid,
they took 192 of 341 clusters at the top. Their sites are now left to the
additions for reach, each in the middle of the band's rows at its point,
which gives 133 of 282.

.. table:: Spares and timing of the scratch layouts (flow timing, ns)

   =====================================  ============  ============
   Figure                                 p19           t30
   =====================================  ============  ============
   Clusters                               114           282
   Of them inverter and buffer only       0             133
   Setup, slow corner                     +0.931        +1.218
   Hold, fast corner                      +0.101        +0.100
   =====================================  ============  ============

Sign-off ran with ``--record`` on p19 for size, placement, routing, power,
slack, constraints and exceptions: +1.031 ns of setup, +0.046 ns of hold,
752,116 um2 of cells (730,666 before, +2.9%) and 47.57 mW (46.74 before). On
t30 it gave +1.217 ns and +0.097 ns, 825,997 um2 of cells (791,614 before,
+4.3%) and 206.0 mW (203.9 before), with the partition's power from p19.
Synthesis of the top gave 23,370 cells (23,327 before), since it reads the
partition's new timing view. The own equivalence check of the placed
partition (``make stripe-equiv``) and the scan shift of both levels passed on
these layouts, as did the top's sign-off structure, equivalence, crossings,
electrical, clock and constraint checks. Sign-off's DRC and LVS of the
partition ran on an earlier p19 layout with the first cover (104 clusters)
and passed. The release run repeats every check on the final layouts.
