.. ---------------------------------------------------------------------------
.. t31_release2_trial.rst : trial layout of both levels on release 2.0's RTL
.. ---------------------------------------------------------------------------

=====================================================
Run t31: trial layout of release 2.0 at both levels
=====================================================

Release 2.0's RTL (run r02) was laid out at both levels before its release
run, to see the new outline, the 192 clock gates of the partition and the
trunk balanced in the top's flow on real wires. The partition (row p20 of
the table of runs) and the top (row t31) were built with the flow of commit
``b1e63d1`` from the RTL of commit ``54532f6``, which later commits leave
unchanged, and the sign-off command was run on both with the checks listed
below, and the own flat timing, clock and layout-target checks (section 3). The bench,
coverage, mutants, gate-level simulation, DRC, LVS, the levels check, the
top's power and drop, scan shift and the hand-off views were not run on these
layouts.

1. Partition
============

The outline comes from ``scripts/partition_outline.py`` on the synthesized
netlist (specification, section 10.2): 1497.12 x 1237.32 um, 322 rows, with
49.8% of the core in cells and SRAMs at the floorplan. Placement, the tree,
routing, fill and the GDS took 13 minutes on four threads. The 192 clock
gates gave the tree a deeper insertion than release 1.3's and a lower skew:

.. code-block:: text

   clock tree built: insertion slow   1.442 ns mean,  1.340 to  1.509 ns skew      slow   0.168 ns over 5428 registers
   hold cells: 2690.8 um2, 0.44% of the cell area
   global route: 4 gcell edges over the adjusted capacity
   detailed route: 0 markers left after 1 tie pins joined
   timing final slow: setup 0.276, hold 0.213

The sign-off run with ``--only size,structure,crossings,equiv,placement,
macros,grid,routing,antenna,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,power,ir`` passed all 18 checks. Its figures are set
against release run f05 below.

.. table:: Partition, trial against release 1.3

   ==================================  ===================  ===================
   Figure                              f05 (release 1.3)    t31 trial
   ==================================  ===================  ===================
   Logic cells (sign-off count)        34,641               25,632
   Die                                 1637.76 x 1350.72    1497.12 x 1237.32
   Die area, um2                       2,212,155            1,852,417
   Setup, slow corner, ns              +1.031               +0.509
   Hold, fast corner (worst mode), ns  +0.046               +0.035
   Typical power, mW                   47.6                 30.6
   Static IR drop                      0.072%               0.052%
   ==================================  ===================  ===================

The drop in power comes from the gated groups, which no longer clock their
registers in every cycle (clock power 5.5 mW of the 30.6 mW).

2. Top
======

The top's floorplan follows the partition's abstract by its rules: a die of
7285.44 x 1455.30 um (5.01:1, 10.60 mm2 against 12.31 mm2 in release 1.3),
with the spine at its floor of the star RAM and two bus gaps (1176.96 um).
The back end from the tree to the GDS took about 4 minutes, of which the
trunk balance before signal routing took 96 s.

The first layout of the top failed sign-off's electrical check on 7 pins of
the ``test_mode`` tree at the slow corner (worst 1.085 ns against 1.0 ns, at
the test input of a lane's clock gate). The functional constraints hold
``test_mode`` at 0, which hid its tree from the flow's repair, and the lanes'
gated entries had raised its fan-out. The flow now frees ``test_mode`` once
the tree stands, as it does ``scan_en`` (commit ``33b782d``), and the second
layout passed. Setup at the flow's route fell from +1.238 to +0.426 ns,
because the ``test_mode`` tree is now timed against ``pix_clk``; sign-off,
which holds it by case analysis, reads +0.912 ns.

The trunk was balanced by the flow and then read as sign-off reads it:

.. code-block:: text

   trunk balance: slow spread 0.021 ns, fast 0.026 ns, 1 rounds, 96.1 s
   trunk balance: routed top, trimmed and routed again
     slow  u_stripe0 1.554 u_stripe1 1.549 u_stripe2 1.552 u_stripe3 1.541  spread 0.013 ns
     fast  u_stripe0 0.664 u_stripe1 0.636 u_stripe2 0.636 u_stripe3 0.660  spread 0.028 ns
   slow func: spread 0.013 ns, mean 1.559 ns (slow corner)
   fast func: spread 0.028 ns, mean 0.654 ns (fast corner)
   trunk eco: candidate buffer_tap_bypass, earliest pin u_stripe3, slow spread 0.013 ns (sign-off reading) against the stage's 0.040 ns
   trunk eco: cells used: none ()
   trunk eco: nets whose wiring changed: 0

The last three lines come from the sign-off reading (``scripts/trunk_check.sh``
with the partition's trial sign-off parasitics) and from the metal-only stage,
whose DEF and netlist equal the routed top's byte for byte. The reading first
stopped on an antenna diode that the partition's repair had put on its clock
pin, which it took for a second first stage; it now passes over antenna cells
(commit ``a72ee9f``). Sign-off's frozen check, configured to keep every kind
and layer against the routed top, refused to run ("frozen.start is the final
layout itself"), so ``make signoff`` now compares the stage's output with the
routed top instead (commit ``b1e63d1``).

The sign-off run with ``--only size,structure,crossings,equiv,placement,
macros,grid,routing,antenna,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions`` passed all 16 checks on the second layout.

.. table:: Top, trial against release 1.3

   ==================================  ===================  ===================
   Figure                              f05 (release 1.3)    t31 trial
   ==================================  ===================  ===================
   Logic cells (sign-off count)        22,331               16,756
   Die                                 7848.00 x 1568.70    7285.44 x 1455.30
   Setup, slow corner, ns              +1.217               +0.912
   Hold, fast corner, ns               +0.097               +0.098
   Partition pins, slow spread, ps     36, after the stage  13, no stage
   Partition pins, fast spread, ps     53                   28
   Hold cells, share of cell area      1.52%                2.61%
   ==================================  ===================  ===================

3. Flat timing and clock tree
=============================

The own checks of ``make signoff`` that read both sign-off runs were run on
the trial (``make own-inputs flat-timing clock-report clock-arrival``): the
top with its four partitions, flat, on the stitched parasitics of both runs.
All passed. The worst slacks of the whole design are given below, with the
kit's Liberty and with the copy that sign-off reads.

.. table:: Flat timing of the trial, whole design (ns)

   =====  ======  =================  =================
   Mode   Corner  Setup, kit / flow  Hold, kit / flow
   =====  ======  =================  =================
   func   slow    +0.226 / +0.509    +0.221 / +0.254
   func   fast    +3.169 / +3.241    +0.064 / +0.084
   shift  slow    +7.786 / +7.791    +0.221 / +0.272
   shift  fast    +8.338 / +8.340    +0.069 / +0.104
   =====  ======  =================  =================

The worst hold of a crossing at the fast corner is 0.127 ns into
``u_stripe0`` (release 1.3: 0.111 ns). The clock report gives a skew of
0.343 ns over 28,126 ``pix_clk`` sinks at the slow corner and 0.170 ns at the
fast one, a latest arrival of 3.208 ns against 5.1 ns, and partition pins
within 13 ps (slow) and 28 ps (fast). Each partition's flops sit 1.29 to
1.30 ns behind its pin, against the plan's 1.2 ns, and the SRAM clock pins
lie within 0.053 ns of their budgets.

The layout targets (``make layout-targets``) passed as well. The partition
holds 94 spare clusters of 846 cells (2.7% of its logic cells), each kind
within 98.2 um of every logic cell, and 58.0% of its core is used after
placement. The spine's cells cover 50.0% of its placeable area, the
channels are 39.84 um wide and empty, the stripe port buffers lie within
26.6 um and their hold cells within 51.7 um of their ports, and seam records
land 1 cycle after the partition's port flop. The top's 241 clusters hold
1,357 spare cells, 5.1% of its logic cells, over the 2% guide as in release
1.3.

4. Not run or open
==================

The two checks that this release adds to ``make signoff`` were seen to fail
on their bad inputs: the feed points against release 1.3's ring moved 1 um
up ("power sources: FAIL the feed points ... do not lie on the ring") and
against the trial top's ring before they were written again, and the
comparison of the trunk stage's DEF with a copy whose first component moved
one site ("differ: byte 87479, line 1442").

The flow's wiring check lists one ring of wire on the top (five on the first
layout), which the router does not count as a violation and sign-off's
routing check passes. The top's hold cells rose to 2.61% of its cell area,
still far under the 10% limit. The checks that this trial did not run are
named at the top; the release run of release 2.0 makes them.
