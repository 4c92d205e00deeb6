.. ---------------------------------------------------------------------------
.. o02_own_checks.rst : flat timing, clocks and layout targets, final layouts
.. ---------------------------------------------------------------------------

==================================================
Run o02: own checks on the p13 and t20 layouts
==================================================

``make signoff-own`` ran on the outputs of the two whole sign-off runs: the
partition's routed netlist, DEF and SPEF of p13 and the top's of t20, each
extracted by sign-off at the slow and fast corners. The SPEF files were
stitched at the partition pins and the design was timed flat in ``func``
mode. All nine steps passed, the three bad inputs among them (a partition
SPEF in the wrong capacitance unit, a 50 ps clock-path slew limit, a cell in
the west channel and late seam landing flops).

1. Flat timing
==============

The table compares the partition timed alone with the flat top.

.. table:: Whole-design slack (ns)

   ===================  ==========  ==========  ==========  ==========
   Run                  Setup WNS   Setup TNS   Hold WNS    Hold TNS
   ===================  ==========  ==========  ==========  ==========
   Partition, slow      +1.030      0.000       +0.173      0.000
   Partition, fast      +1.971      0.000       +0.030      0.000
   Flat top, slow       +0.606      0.000       +0.173      0.000
   Flat top, fast       +2.975      0.000       +0.016      0.000
   ===================  ==========  ==========  ==========  ==========

Every partition crossing meets both checks. The tightest is the fast-corner
hold of ``u_stripe2``'s inputs at +0.139 ns, and of its outputs at +0.234 ns.
The flat hold WNS of +0.016 ns lies inside the top, against +0.043 ns that
sign-off gives the top on the partition's Liberty views.

2. Clock tree
=============

At the slow corner the register and SRAM clock pins of pix_clk see 2.963 to
3.392 ns, with a latest arrival of 3.589 ns against the 5.1 ns limit and a
skew of 0.429 ns against 0.7 ns (target 0.35 ns). The partition pins arrive
within 0.040 ns of each other (limit 0.050 ns) at about 2.0 ns, where the
plan gave 1.6 ns. The star RAM's clock pin arrives at 3.272 ns, 0.272 ns
after its 3.0 ns budget, and every partition SRAM arrives early. Hold cells
take 0.45% of the partition's cell area and 2.91% of the top's.

3. Layout targets
=================

The partition is 53.8% full and the spine 59.4% after routing. Both plain
channels measure 39.84 um (83 sites) and hold no cells, so the channel miss
of o01 is closed. Seam records land 2 cycles after the partition's port
flop, against 4.

Not judged here: clock-path slew, which no SDC limits, and the fast corner's
insertion, skew and pin spread (0.057 ns), which the plan sets at the slow
corner.
