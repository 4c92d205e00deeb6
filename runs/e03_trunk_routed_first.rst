.. ---------------------------------------------------------------------------
.. e03_trunk_routed_first.rst : clock trunk routed first and balanced on its wires
.. ---------------------------------------------------------------------------

=====================================================================
Run e03: clock trunk routed first and balanced on its wires
=====================================================================

Release 1.3 balanced the trunk after routing, with a metal-only stage
(run e02). This run moves the balance into the top's own flow, so that the
next layout of the top meets the 50 ps spread of the partition clock pins
(specification, section 9.2; review item R7-1) without that stage. It was
run on release 1.3's inputs: the top's placed database and netlist of the
development build, the partition's routed and fixed views, and the
partition's sign-off parasitics of run f05.

1. Cause
========

The flow's back end from the placed top was run again unchanged and gave
the same final DEF as release 1.3's, byte for byte. Its sign-off reading
(``scripts/trunk_check.sh``) gave a slow spread of 82 ps and a fast spread
of 66 ps, with ``u_stripe2`` earliest, as in run e02.

Three causes were found. The near taps were sized on global-route
estimates. The flow's own extraction reads the trunk later than sign-off's
reading by 35 to 71 ps at the pins, unevenly between the arms. Read into
the router's timer, sign-off's parasitics of the same top gave every trunk
cell's output within 5 ps of sign-off's own figures, so the gap lies in the
extraction and not in the timer or the partition's timing view. The third
cause showed once the trunk was routed alone: the signal wires beside it
add 130 to 166 ps at the slow corner, 36 ps more on the east arm than on
the west one. Two trial routes of the same top read one arm up to 40 ps
apart. The bus wires that share the corridor's Metal5 tracks with the
trunk are the likely source, which was not checked.

2. The stages
=============

The global-route stage now routes the trunk first
(``flow/sce_top/trunk_balance.tcl``). The trunk is found by query, from
every partition's clock pin back to ``pix_clk``, and every cell that serves
one partition alone is sized: the tap, the delay cells and the stops of a
far arm. The other signal nets are held as special nets while the trunk is
routed, so the router takes the trunk alone. A second process routes the
signals on trial around it, and the trial's layout is extracted with the
kit's rules and scaled x1.12 (slow) and x0.88 (fast), as the sign-off
reading does. Every combination of sizes of each branch is then timed on
those wires, and the one that lowers the slow spread, half the fast spread
and the pins' distance from their mean is kept. The trunk is routed again,
read on a second trial, and the signals are routed by the usual steps.

The detailed-route stage reads the routed top in the same way and trims
the trunk where its slow spread is over 10 ps. A cell then takes only
sizes that fit into the free sites to its right, and its nets are routed
again. Both stages stop the flow where the slow spread is over 50 ps. With
the limit set to 1 ps, the detailed-route stage failed as it should:

.. code-block:: text

   FLOW-FAIL: trunk balance: slow spread 0.005 ns on the routed top, over 0.001 ns

The log of the two stages on release 1.3's inputs:

.. code-block:: text

   trunk balance: routed trunk, before sizing
     slow  u_stripe0 1.500 u_stripe1 1.501 u_stripe2 1.517 u_stripe3 1.520  spread 0.020 ns
     fast  u_stripe0 0.648 u_stripe1 0.615 u_stripe2 0.620 u_stripe3 0.658  spread 0.044 ns
   trunk balance: 872 sizings timed
   trunk balance: round 1, routed again
     slow  u_stripe0 1.545 u_stripe1 1.536 u_stripe2 1.538 u_stripe3 1.538  spread 0.009 ns
     fast  u_stripe0 0.659 u_stripe1 0.636 u_stripe2 0.635 u_stripe3 0.659  spread 0.024 ns
   trunk balance: slow spread 0.009 ns, fast 0.024 ns, 1 rounds, 144.0 s
   trunk balance: routed top
     slow  u_stripe0 1.516 u_stripe1 1.518 u_stripe2 1.532 u_stripe3 1.531  spread 0.016 ns
     fast  u_stripe0 0.647 u_stripe1 0.630 u_stripe2 0.635 u_stripe3 0.660  spread 0.030 ns
   trunk balance: routed top, trimmed and routed again
     slow  u_stripe0 1.531 u_stripe1 1.535 u_stripe2 1.532 u_stripe3 1.531  spread 0.005 ns
     fast  u_stripe0 0.650 u_stripe1 0.636 u_stripe2 0.635 u_stripe3 0.660  spread 0.025 ns

3. Results
==========

The arrivals at each partition clock pin are given below in ns. The
stages' readings are taken at the pin, with the partition's timing view.
The sign-off reading is taken at the first cell inside the partition, with
the partition's sign-off parasitics, and lies 17 to 22 ps later.

.. list-table::
   :header-rows: 1

   * - Pin
     - Release 1.3 flow, sign-off reading, slow
     - Routed first, trial reading, slow
     - Routed top, trimmed, slow
     - Sign-off reading, slow
     - Release 1.3 flow, sign-off reading, fast
     - Sign-off reading, fast
   * - ``u_stripe0``
     - 1.636
     - 1.545
     - 1.531
     - 1.548
     - 0.723
     - 0.663
   * - ``u_stripe1``
     - 1.657
     - 1.536
     - 1.535
     - 1.552
     - 0.689
     - 0.647
   * - ``u_stripe2``
     - 1.590
     - 1.538
     - 1.532
     - 1.549
     - 0.676
     - 0.646
   * - ``u_stripe3``
     - 1.672
     - 1.538
     - 1.531
     - 1.548
     - 0.743
     - 0.673
   * - spread
     - 0.082
     - 0.009
     - 0.005
     - 0.005
     - 0.066
     - 0.027

The sign-off reading gave the same figures in both modes. The metal-only
stage (``flow/sce_top/trunk_eco.tcl``) then read a slow spread of 5 ps
against its 40 ps and changed nothing:

.. code-block:: text

   trunk eco: candidate buffer_tap_bypass, earliest pin u_stripe3, slow spread 0.005 ns (sign-off reading) against the stage's 0.040 ns
   trunk eco: cells used: none ()
   trunk eco: nets whose wiring changed: 0

Release 1.3 reached 36 ps (slow) and 53 ps (fast) only after that stage.

The figures above come from the first commit of the in-place trim. The
flow with this record's commits gave the same fixed DEF, byte for byte.
On it, ``scripts/trunk_check.sh`` judged the metal-only stage's output
against the reading before that stage, as ``make top-trunk-check`` does:

.. code-block:: text

   trunk report: PASS spread 0.005 ns within 0.050 ns at the slow corner
   trunk report: PASS spread 0.027 ns within 0.027 ns at the fast corner
   trunk check: PASS

4. Cost
=======

The stages add no cell to the trunk. Seven trunk cells took other sizes,
listed below against release 1.3's flow.

.. list-table::
   :header-rows: 1

   * - Cell
     - Release 1.3 flow
     - Routed first
   * - ``clock_west_38``
     - sg13g2_buf_16
     - sg13g2_buf_8
   * - ``clock_east_415``
     - sg13g2_buf_16
     - sg13g2_buf_8
   * - ``clock_pad_u_stripe1_118507``
     - sg13g2_dlygate4sd1_1
     - sg13g2_dlygate4sd2_1
   * - ``clock_pad_u_stripe1_218508``
     - sg13g2_buf_2
     - sg13g2_buf_4
   * - ``clock_tap_u_stripe16``
     - sg13g2_buf_4
     - sg13g2_buf_8
   * - ``clock_pad_u_stripe2_118510``
     - sg13g2_dlygate4sd1_1
     - sg13g2_dlygate4sd2_1
   * - ``clock_tap_u_stripe212``
     - sg13g2_buf_16
     - sg13g2_buf_8

The trunk's wire fell from 9,309 to 8,412 um, because the trunk routed
alone takes straighter ways. All wire fell from 4,054,658 to 4,020,318 um.
The repairs after the tree put in 153 more cells than before (48 more slew
buffers, more hold buffers, 5 more antenna diodes), 610 um2 in all, because
the clock pins now arrive elsewhere. The trunk-only route put 5 jumpers
on 9 nets against antenna violations, and the global-route antenna check
then reports 8 pixel-input nets over the rule, which detailed routing
clears.

The stage times on four cores are given below in seconds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.3 flow
     - Routed first
   * - Global route, with the trunk balance (144.0)
     - 11.2
     - 158.8
   * - Detailed route, with the trunk reading and trim
     - 36.2
     - 128.7
   * - Tree, finish and fixed views
     - 47.7
     - 52.6
   * - Sign-off reading of the trunk
     - 305
     - 296

5. Timing
=========

The flow's own figures of the routed top are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 flow
     - Routed first
   * - Setup WNS, extracted, slow
     - +1.218 ns
     - +1.225 ns
   * - Hold WNS, extracted, slow and fast
     - +0.263 and +0.100 ns
     - +0.262 and +0.100 ns
   * - Skew across spine, SRAMs and partitions, slow and fast
     - 0.360 and 0.177 ns
     - 0.304 and 0.124 ns
   * - Wiring faults, router markers
     - 0 and 0
     - 0 and 0

The partition pins now arrive 90 ps earlier at the slow corner and 51 ps
earlier at the fast corner, on the mean, than in release 1.3's flow, while
the spine's tree is padded at the tree stage as before, and the spread of
the registers across both levels narrows. The flat timing of the top with
its partitions (``scripts/flat_timing.tcl``, fast corner, functional mode,
the kit's cell library, on the stitched parasitics of the trunk reading)
gave the worst hold below, in ns.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.3 flow
     - Routed first
   * - Whole design (an SRAM data pin)
     - 0.081
     - 0.037
   * - Into ``u_stripe0`` to ``u_stripe3``
     - 0.128, 0.139, 0.141, 0.112
     - 0.115, 0.101, 0.102, 0.103
   * - Out of ``u_stripe0`` to ``u_stripe3``
     - 0.573, 0.195, 0.233, 0.605
     - 0.535, 0.208, 0.208, 0.559

Every crossing keeps at least 0.10 ns of hold. The worst path of the whole
design ends on the star RAM's data pins in the new layout and on the median
RAM's before, both inside the top, and moves with the hold repair of the
routing stages.

6. Not run
==========

These runs bypassed make and read the stages with the development build's
inputs copied into a folder of their own. Sign-off, the flat timing at the
slow corner and in scan shift, the flow platform's Liberty reading, DRC and
equivalence were not run on the new layout. A wider space for the trunk (six times the minimum) was
tried before sizing and made the arms 64 ps apart by detours, so it was
left out. Three rounds of the balance before routing chased the
difference between trial routes and were cut to one.
