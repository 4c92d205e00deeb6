.. ---------------------------------------------------------------------------
.. t01_top_placement.rst : first placements of sce_top around the partition views
.. ---------------------------------------------------------------------------

========================================================
Runs t01 to t05: first placements of sce_top
========================================================

The top was floorplanned, given its supply grid and placed around four copies
of the partition's placed views (2500.32 x 1165.08 um), with the clock ideal
except on the trunk. Timing is at the slow corner with 5% derates and 0.26 ns
of setup uncertainty. The netlist came from the team's synthesis script run on
the current RTL against the partition's slow view. Global routing was run
on each placement only to read congestion and wire delay.

.. table:: Results

   ======================================  ==========  ==========  ==========  ==========  ==========
   Figure                                  t01         t02         t03         t04         t05
   ======================================  ==========  ==========  ==========  ==========  ==========
   Cells after synthesis                   24,916      24,916      24,779      24,779      23,633
   Spine width (um)                        1187.04     1150.08     1149.60     1312.32     1306.56
   Corridor height (um)                    89.88       131.46      131.46      131.46      131.46
   Cells outside the spine                 7,054       1,736       1,605       1,626       1,964
   Setup WNS, placement (ns)               +0.151      +1.240      +1.134      +1.191      +1.477
   Setup TNS, placement (ns)               0.000       0.000       0.000       0.000       0.000
   Hold WNS, ideal clock (ns)              -0.421      -0.459      -0.493      -0.520      -0.507
   Global-route overflow (tracks)          4,268       0           0           0           0
   Setup WNS, global-route wires (ns)      not reached +0.367      -0.002      +1.075      +1.069
   Trunk, root to partition pins (ns)      1.62        1.62        1.62        1.62        1.60
   ======================================  ==========  ==========  ==========  ==========  ==========

t05 is the hardened top RTL on the partition views of 14:07, with the routing
layers (Metal2 to TopMetal1) also set for placement, so that its estimates and
congestion use the layers that the router will.

Corridor congestion
===================

With the 90 um corridor of the first floorplan (Radville-SCE architecture,
section 7), global routing ended with 4,268 tracks short (``GRT-0116``). Every
overflowing edge lay between x = 4,500 and 5,250 um, where the 187 south pins
of ``u_stripe1`` drop into the corridor and the bus of ``u_stripe0`` passes
them on its way into the spine.
The timing-driven placer had also put 7,054 cells of the top into the corridor,
next to the partition pins they talk to, and their own wiring took the tracks
the buses needed.

.. code-block:: text

   [INFO GRT-9038] Overflow: 4268 tracks on 4113 gcell edges, 4113 edges short of tracks.
   [ERROR GRT-0116] Global routing finished with congestion.

The corridor is now sized from the two buses that share it beside the spine:
2 x 187 pins on Metal3 and Metal5 (4.76 tracks per um) at a 0.6 share, which
gives 131 um. A soft placement blockage over the corridor under the partitions
keeps logic in the spine and still lets repair buffers and the trunk in. A
partial blockage at 20% density was tried first and failed the placement check,
because the fixed trunk cells lay under it. The spine became denser (55%), and
the deep seam-merge cones missed setup by 0.483 ns on weak drivers, so one
setup repair on ideal clocks now follows design repair (t02).

Clock trunk
===========

The partition views were taken before the partition's tree, so their clock pin
carries 26.3 pF. The first trunk delivered the clock 18 ns late. The placement
now reads a run-time copy of the slow view with that pin at 0.016 pF, the input
of one sg13g2_buf_16. A trunk of sg13g2_buf_16 every 500 um on the default wire
values then reached the pins in 2.70 ns. Each stop cost about 210 ps with a
slew of only 50 ps, so the stops were spread to 1000 um and the trunk nets were
kept to Metal5 and TopMetal1 at twice the width and space. That gave 1.46 ns,
and in t01 to t03 one shared delay cell ahead of the first stop brought the far
partitions to the 1.6 ns target. The near partitions carry two delay cells each.

Wires over the star RAM
=======================

t03 was placed from refreshed partition views. Its global routes were tightest
over the star RAM (126% of what detailed routing can fill), where Metal5 is the
only horizontal layer and the SRAM's Metal5 straps took a fifth of it. Nets
detoured, and a ``nor3_1`` in the median table drove 0.101 pF into the median
RAM's bit mask:

.. code-block:: text

     1    0.101    1.988    1.901    8.279 ^ _19313_/Y (sg13g2_nor3_1)
                                    -0.561   slack (VIOLATED)

With the SRAM straps at a 40 um pitch instead of 20 um, the same placement
gave -0.002 ns on global-route wires and 122% at the tightest spot. The SRAM
supply pins still see under 0.1 mV of drop in the estimate below.

Spine area with scan flops
==========================

Up to t03 the spine was sized for the synthesized cells, but every flop is
swapped for its scan twin after the floorplan, which adds 109,443 um2. t04
counts the twins, so the spine widens from 1149.60 to 1312.32 um and is 48.3%
used before the swap and about 55% after it. Without delay cells the trunk
reached the far pins about 80 ps early, and one delay cell ahead of the first
stop brought them to 1.69 ns, 88 ps late. The stops down the spine are now
sized alike (sg13g2_buf_8 here) before any delay cell is added, which adds
delay in smaller steps, and the four pins see 1.619 to 1.636 ns.

Open
====

The scan swap and chain stitching of the top are not part of this flow yet, so
t05 is placed with plain flops in a spine sized for scan flops. A static drop
estimate of t05 at the typical corner with 15% activity shows 47.5 mV on VDD
and 16.2 mV on VSS at the single buffer that drives every clock pin of the
spine before the tree, against 12 mV for the top's 1% share. 99.9% of the cells
see under 7 mV (0.58%). The partition views carry no power, so their current
through the top's grid is not in the estimate. Global routes of t05 are again
tightest over the star RAM (124%, 0.4% of the die over 100%). Pin access finds
a point for every pin of t05, the partition pins under the abstract's full
obstruction included. No clock tree, detailed routing, extraction, fast corner,
scan stitching at the top or sign-off check was run.
