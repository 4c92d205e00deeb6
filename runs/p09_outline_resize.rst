.. ---------------------------------------------------------------------------
.. p09_outline_resize.rst : partition outline after the region path shrank
.. ---------------------------------------------------------------------------

=======================================================
Run p09: partition outline after the region path shrank
=======================================================

The region path was reworked, and the partition now synthesizes to 39,318
cells with 6,915 registers (1,056,978 um2 with SRAMs), against 77,127 cells
and 9,122 registers in p08, placed in the 2500.32 um outline. The
outline rule (54% of the core for cells and SRAMs with scan flops, height
held by the top) was applied again.

.. table:: Outline derivation

   ==========================================  =============
   Quantity                                    Value
   ==========================================  =============
   Cells and SRAMs with scan flops             1,157,612 um2
   Core area at 54%                            2,143,726 um2
   Core width (3913 sites)                     1878.24 um
   Die                                         1898.40 x 1165.08 um
   ==========================================  =============

The table compares the placed partition before and after.

.. table:: Placed results

   ===================================  ==================  ==================
   Figure                               p08                 p09
   ===================================  ==================  ==================
   Outline (um)                         2500.32 x 1165.08   1898.40 x 1165.08
   Cells after synthesis                77,127              39,318
   Scan flops (four chains)             9,122               6,915
   Setup WNS (ns)                       +0.587              +1.095
   Setup TNS (ns)                       0                   0
   Hold WNS, ideal clock (ns)           -0.404              -0.475
   Global route overflow (edges)        5,448               1
   Placed utilization                   62%                 56%
   Equivalence with the RTL             pass                pass
   ===================================  ==================  ==================

The worst setup endpoint is now the output ``edge_right_fg_out`` (+1.095 ns
on its 2.44 ns inside budget), and the region path's units follow within
0.1 ns. The hold misses are the SRAM data pins with an ideal clock, as
before.

Between p08 and p09 one RTL snapshot (78,292 cells) could not be proved
equal to its own synthesis within 30 minutes in either replace or reset
mode, and the synthesized netlist of that snapshot failed in the same way,
so the cause lay in that RTL and not in the layout. The present RTL proves
in under a minute.

Run p10 adds a buffer at every switching port and takes a newer RTL
(38,043 cells, 6,659 registers): setup WNS +1.056 ns with TNS 0, no global
route overflow, and the placed netlist is still proved equal to the RTL.

Unchecked
=========

No clock tree, routing, extraction or fast corner.
