.. ---------------------------------------------------------------------------
.. p01_column_grid.rst : supply of the rotated accumulator SRAMs
.. ---------------------------------------------------------------------------

=====================================================
Run p01: supply of the rotated accumulator SRAMs
=====================================================

The first power grid of ``sce_stripe`` was built on the floorplan with a
netlist that held only the ports and the four SRAMs. The band macros were
reached, but both rotated accumulator SRAMs were cut off from the grid, and
the flow stopped on its supply check:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_accum_ram0/VDD! at location (107.095um, 494.300um).
   [WARNING PSM-9098] Cut off from the main part of net VDD: 2 part(s) with 0 cell and 4 block pins.
   [ERROR PSM-0069] Check connectivity failed on VDD.
   FLOW-FAIL: supply net VDD does not reach every instance: PSM-0069

Cause
=====

After a turn of 90 degrees the Metal4 supply bars of the 1P 256x64 macros run
east-west, so horizontal Metal5 straps cannot cross them. The first attempt
gave the column macros a macro grid with their own TopMetal1 straps. Those
straps end at the macro's halo, run parallel to the core's TopMetal1 straps
and meet no other layer, so they stayed an island. A second attempt added
horizontal Metal5 straps to the core grid. They lie over the Metal1 rails and
block the rail via stacks (``PDN-0178 Remaining channel ... on Metal1``).

Fix
===

The core grid itself carries the TopMetal1 straps over the columns, at an
18 um pitch in the span of each rotated macro and at 75.6 um in the middle of
the core. These straps run the full height, so they are the block's supply
pins as well. The column macro grid only adds the Metal4 to TopMetal1 via
stacks where the straps cross the bars. Metal5 straps stay in the band macro
grid, across the upright Metal4 bars of the R0 macros.

The table compares the three attempts.

.. table:: Grid attempts

   ============================================  ==================  ===========================
   Grid                                          Column macros       Rails
   ============================================  ==================  ===========================
   Column macro grid with own TopMetal1 straps   cut off (PSM-0069)  connected
   Core grid with horizontal Metal5 straps       not tried further   channels left (PDN-0178)
   Core TopMetal1 straps, dense over columns     connected           connected
   ============================================  ==================  ===========================

Unchecked
=========

Static IR drop was not computed at this stage, and via spacing of the stacks
is left to the sign-off DRC.
