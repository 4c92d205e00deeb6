.. ---------------------------------------------------------------------------
.. integration.rst : placing and timing the block in the chip
.. ---------------------------------------------------------------------------

==================================
Radville-SCE integration notes
==================================

1. Block
========

``sce_top`` is a hard block of 7285.44 x 1455.30 um (5.0:1) that contains the
spine and four instances of the partition ``sce_stripe`` (1497.12 x 1237.32 um
each).
It is placed in R0 between the detector receiver to the north and the attitude
processor to the south, so that the stripe inputs face the receiver and the
star stream, APB and test ports face the processor. The partitions stand in a
row along the north edge, ``u_stripe0`` and ``u_stripe1`` mirrored (MY) west of
the spine and ``u_stripe2`` and ``u_stripe3`` in R0 east of it. The outline and
its derivation are given in the specification, section 10.1.

The hand-off views are built by ``make handoff`` from the routed databases of
both levels, each from its own session and one corner a session. They are
listed below for each level.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - GDS
     - ``sce_stripe.gds``, and ``sce_top.gds`` with the partition's layout
       merged into its four instances. The check fails on a top without
       exactly four instances of a non-empty ``sce_stripe`` cell, or on any
       cell without layout.
   * - LEF abstract
     - Outline, signal pins with layer, supply pins, and an obstruction over
       every layer that the level uses.
   * - Liberty
     - ``_slow``, ``_typ`` and ``_fast`` timing models, written without port
       drivers and with the clock tree propagated, each from the level's SPEF
       of the same corner. The top's model contains the partitions through
       their own models.
   * - Netlist
     - Gate-level netlist, and ``_supplies.v`` with ``VDD`` and ``VSS`` on
       every cell for the chip's LVS. Fill cells are left out of both.
   * - SPEF
     - Each level's own parasitics at the slow, typical and fast corners, as
       the sign-off runs extracted them. Nets through partition pins are split
       between the levels.
   * - SDC
     - Each mode (``func``, ``shift``) at the slow and fast corners, with the
       port delays moved onto the clock pin (section 5.3).

``make handoff-check`` reads both levels into the timer with their models,
netlists, SPEF and SDC, and the abstracts into the layout tool. It fails when
the pin lists of the LEF, the three Liberty models, the netlist and the
supplies netlist differ at either level. ``make handoff-check-bad`` removes
``scan_en`` from a copy of the partition's abstract and expects the check to
fail on exactly that pin.

``make check-views`` times each level with each corner's SPEF, without
derates and port loads as the models are written, and fails when a model's
port loads differ from that reading by more than 0.2 fF or 0.5%, or its clock
insertion or clock-to-output arcs by more than 5 ps. On the pessimistic
side (a late arc above the reading, an early arc below it) a clock-to-output
arc may lie up to 1% of the arrival away, because the layout tool writes the
arcs from its own timing, which on the long repeated nets after the
partitions' scan outputs times late arrivals later and early arrivals earlier
than the sign-off timer (by up to 0.5% of the arrival at the fast corner).
The top's clock
insertion runs to the partitions' registers through their models' clock tree
arcs, as in the top's model. The partition's views that the top reads are
judged against the partition's sign-off run in the same way. ``make
check-views-bad`` writes the partition's slow view from the unscaled
extraction, the top's typical view over the partition's slow view, and a
copy of the top's fast view with its early clock-to-output arcs 3% earlier,
and expects the check to fail on all three.

2. Pins
=======

All signal pins are on Metal4 at the north and south edges. The stripe inputs
enter on the north edge above the pixel pins of their partition, and
``pix_clk`` enters there at the centre of the spine. Everything else leaves
the south edge within 300 um of the spine's centre.

.. include:: generated/pins.rst

3. Supply
=========

The block's supply pins are the TopMetal2 straps of its grid, 10 um wide at a
pitch of 60 um, running east to west across the whole block, and the north
and south lines of its ring (6 um). ``VDD`` and ``VSS`` alternate, 25 straps
of each and one ring line of each on each edge. TopMetal2 is the kit's top
layer, so the chip can reach the block only at its edges. The chip's grid
must join the ring's north and south lines along their whole length, with a
feed at least every 250 um, and may join the straps' ends on the west and
east edges as well. The ring's lines lie at y = 1561.52 and 7.18 um
(``VDD``) and 1550.52 and 18.18 um (``VSS``). The block's abstract obstructs
every layer over its whole outline, so no chip wire crosses it.

Static IR drop is limited to 3% of the supply per rail, of which the partition
takes 2% and the top 1% (specification, section 10.3). The partition's
sign-off run measured its drop with ideal supplies on its TopMetal1 pins. The
top's run fed the ring's north and south lines every 250 um and loaded each
partition with its own sign-off power (47 mW), so its figure holds the drop
along the straps to the partitions. The drop from the chip's pads to the ring
is the chip's share.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Level
     - ``VDD``
     - ``VSS``
     - Share
     - Run
   * - ``sce_stripe``
     - 0.055%
     - 0.055%
     - 2%
     - release run f02, partition
   * - ``sce_top``
     - 0.535%
     - 0.803%
     - 1%
     - release run f02, top
   * - Sum
     - 0.590%
     - 0.858%
     - 3%
     -

4. Clocks
=========

4.1 Clock entry
---------------

``pix_clk`` (8.70 ns) enters on the north edge at the centre of the spine and
``apb_clk`` (20 ns) on the south edge at the spine. Both are asynchronous to
each other. In ``shift`` both run at 40 ns. The chip drives each clock pin
with its own tree, and the block's insertion below counts from the pin. The
distribution inside the block is described in the specification, section 9.2.

4.2 Clock arrival
-----------------

Every partition clock pin and every SRAM clock pin is held to the arrival
budget of the specification, section 9.2. The four partition pins must lie
within 50 ps of each other, and each SRAM clock pin within 0.35 ns of the mean
arrival of all ``pix_clk`` registers and no later than 5.1 ns. The plan's 1.60 ns
at the partition pins is shown beside the budget and is not judged. ``make
clock-arrival`` fails when a budget is missed at the slow corner, and ``make
clock-arrival-bad`` narrows the window to 50 ps and expects the failure.

.. include:: generated/clock_arrival.rst

5. Timing
=========

5.1 Flat timing
---------------

Flat timing reads the routed netlists of both levels, the sign-off SPEF of
each level stitched at the partition pins, and the top's functional SDC, with
5% derates at the slow and fast corners. Every path through a partition pin is
a crossing, named by the pin it crosses.

The kit holds two revisions of the standard-cell Liberty: its own (0.1.4),
which the flow and the hand-off views read, and the layout flow platform's
copy (0.1.3), which the sign-off command reads. They differ in pin
capacitance and in some delay tables, and with identical parasitics they read
the same hold path up to 0.026 ns apart. The hand-off views and the block's
timing for the chip rest on the kit's own revision, since that is the kit's
current library and the one the chip's tools will read. Flat timing is run
in both readings at both corners, and the block is closed only where both
pass.

.. include:: generated/crossings.rst

5.2 Port timing of the block
----------------------------

The block's own port budgets are those of the top's SDC: 3.5 ns of input
delay on the stripe inputs, 3.9 ns on the star stream in both directions and
9 ns on APB, each counted from the mean arrival of the registers of its clock
inside the block. The chip's side of a port has the rest of the period less
the setup uncertainty.

5.3 Port SDC for the chip
-------------------------

The chip cannot see the registers from which the block's SDC counts its port
delays, so the hand-off SDC moves each delay onto the clock pin. An input
delay grows by the reference register's clock arrival and an output delay
shrinks by it, the late arrival for ``-max`` and the early one for ``-min`` as
the timer takes them. The timing model of each corner is written from the
same SPEF as that corner's SDC, which is the sign-off run's extraction scaled
to the corner (specification, section 9.2). Every port path then keeps
the slack of the original within the view check's bounds (section 1). The
arrival differs by corner, so there is one SDC per mode and corner.
Constraints on inner pins (the four exceptions of the APB synchroniser
unit) stay in the block and are left out.

6. Partition port budgets
=========================

The budget of each port group is derived in the specification, section 10.6,
and applied by the partition's functional SDC. It is given again below, with
the slack that the placed context leaves.

.. include:: generated/port_budgets.rst

7. Scan
=======

The block has 21 scan chains, each between ``scan_in[k]`` and
``scan_out[k]``. Chains 0 to 15 run through the partitions, four in each
(``scan_in[4k + j]`` is chain j of ``u_stripe<k>``), chains 16 to 19 through
the top's pixel domain and chain 20 through its APB domain. No chain crosses a
clock domain. The lengths below are those of release run f02's placements,
from their stitching logs, which the scan shift simulation (``make
scan-shift-top``) also reads and confirms. Release 2.0 holds fewer registers
at both levels, so its chains are shorter, and its release run gives their
lengths.

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 38

   * - Chains
     - Clock
     - Flops
     - Domain
   * - 0 to 15
     - ``pix_clk``
     - 1567 or 1568
     - partitions, chains 0 and 2 of each 1567, 1 and 3 1568
   * - 16 to 19
     - ``pix_clk``
     - 1831 to 1834
     - top, pixel domain
   * - 20
     - ``apb_clk``
     - 237
     - top, APB domain

Shift runs at 25 MHz (40 ns) on both clocks with ``scan_en`` and
``test_mode`` held at 1. While ``test_mode`` is 1 every clock gate is open and
both reset pins reach their flops directly, without the synchronisers, so the
tester releases a reset with recovery and removal time to its clock. While
``scan_en`` is 1 every SRAM enable is held off, so shifting never writes a
memory. A load of the longest chain takes 1834 cycles, 73.4 us. The scan ports
have 10 ns of the 40 ns period in ``shift`` and a quarter of the period in
``func`` (interface description, section 7).

8. Resets
=========

``pix_rst_n`` and ``apb_rst_n`` are active low, asserted asynchronously and
released through a two-flop synchroniser on their own clock inside the block.
Each must be held low for at least 100 ns with both clocks running, which
spans two periods of either clock in every mode. The two resets can be
asserted and released in any order, alone or together, and the block needs no
order between them or against the clocks. A domain is released at the second
rising edge of its clock after its pin rises. The behaviour of each port
during and after each reset is given in the interface description,
section 10. After the release of ``pix_rst_n`` the histogram banks are cleared
in 512 cycles and the background table in 256 cycles before a frame is
accepted.

9. Keep-outs and halos
======================

The keep-outs of the block are listed below. The chip keeps its own cells and
wires outside the block's outline.

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Keep-out
     - Size
     - Purpose
   * - SRAM halo in the partition
     - 20 um
     - no cells around each of the four macros
   * - SRAM halo at the top
     - 12 um
     - no cells around the median and star RAMs
   * - Partition halo at the top
     - 10 um
     - no top cells around each partition
   * - Channels between the partitions of a pair
     - 40 um
     - no cells, wires only
   * - Corridor under the partitions
     - full width
     - soft blockage that keeps the top's logic out, for buses, repeaters
       and the clock trunk
   * - Obstruction in the abstract
     - whole outline
     - Metal1 to TopMetal2, every layer that the block uses

10. Spare cells
===============

Both levels hold clusters of spare cells for a metal-only fix (specification,
section 10.7). Their instances are named ``spare_NNN_KIND`` (for example
``spare_012_nand2_1``), and each cluster's tie cells drive the nets
``spare_NNN_lo`` and ``spare_NNN_hi``. The chip's flow must keep them: the
gates have open outputs and inputs on tie nets, and a tool that sweeps
unloaded cells would take them out. The spare flops are sinks of the block's
own clock trees and lie outside the scan chains. Their outputs are open, so
they add no timing path, and the hand-off netlists, LEF and GDS contain them.
Release 2.0 is laid out anew from the RTL, which holds the fix of the
frame-end error (specification, section 5.6), and its flow balances the clock
trunk (specification, section 9.2), so every spare of both levels is free. The
metal-only trunk stage still runs on the routed top and would take a spare
only where the trunk's slow spread is over 40 ps. In release 1.2 the
partition's ``spare_071_nor2_1`` carried that fix. In release 1.3 the top's
``spare_227_buf_4`` was in the clock trunk ahead of ``u_stripe2``'s tap, and
the pad ``clock_pad_u_stripe2_218511`` (an sg13g2_buf_2) had left the trunk
with its input on a tie net, as a spare buffer.

11. Checks not run
==================

The checks below were not run on the hand-off layouts. Each is left to the
chip, with its reason.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Reason
   * - Metal density
     - The layouts carry no metal fill, so the density rules cannot pass on
       the block alone. Fill is inserted and checked at the chip.
   * - The kit's extra DRC rules in the release runs
     - A release of a block over 10,000 cells runs the kit's main rules in
       full and leaves out the extra ones, at both levels. They ran on the
       same layouts as release run f02, in runs of their own: at the top
       (partitions as checked black boxes) they passed in 50 minutes, and in
       the partition in 21 minutes (``make signoff-drc-extra``).
   * - DRC inside the SRAMs
     - The kit's SRAMs are checked as black boxes, as delivered.
   * - IR drop from the chip's pads to the block's ring
     - The chip's grid and pads are not known to the block (section 3).
