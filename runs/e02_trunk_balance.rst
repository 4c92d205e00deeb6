.. ---------------------------------------------------------------------------
.. e02_trunk_balance.rst : the clock trunk balanced at the partition pins on metal
.. ---------------------------------------------------------------------------

=====================================================================
Run e02: clock trunk balanced at the partition pins, on metal
=====================================================================

Releases 1.1 and 1.2 failed the own clock report and clock arrival on the
spread of the trunk's arrival at the four partition clock pins: 81 ps at the
slow corner against the plan's 50 ps (specification, section 9.2; review
item R6-1). This run finds the cause on release 1.2's routed top, judges the
candidates from figures and lays down the stage that release 1.3 runs
(``flow/sce_top/trunk_eco.tcl``). Release run f05 then builds it from a
clean checkout.

1. Diagnosis
============

The figures come from ``scripts/trunk_report.tcl`` on release run f04's
sign-off parasitics (the top's and the partition's, stitched at the
partition pins), which the own clock report reads. Each pin's arrival is
taken at the first cell inside the partition, as in the clock report, and
is the mean of the early and late arrival. The functional and scan shift
modes give the same figures to the picosecond, since no case analysis
reaches the trunk.

.. code-block:: text

   slow corner                        wire ps  cell ps  slew ps   out ns
   u_stripe0  port pix_clk                   -        -        -    0.000
              sg13g2_buf_16 clock_root1   58.0    153.2     93.8    0.211
              sg13g2_buf_8 clock_trunk_1  11.6    196.5     68.8    0.419
              sg13g2_buf_8 clock_trunk_2  57.4    284.3    203.5    0.761
              sg13g2_buf_16 clock_west_1  42.9    198.7    213.8    1.003
              sg13g2_buf_16 clock_west_2  32.6    148.9     97.9    1.184
              sg13g2_buf_16 clock_west_3  25.8    135.6     77.2    1.346
              sg13g2_buf_16 clock_west_4  23.8    117.5     71.6    1.487
              sg13g2_buf_16 tap            2.9    107.0     30.9    1.597
              pin (first cell inside)     35.4        -     91.3    1.632
   u_stripe1  ... clock_west_1                                      1.003
              sg13g2_dlygate4sd1_1 pad 1  30.3    234.3     94.8    1.267
              sg13g2_buf_2 pad 2           0.5    111.8     44.3    1.380
              sg13g2_buf_4 tap             0.8    232.9     40.6    1.613
              pin (first cell inside)     40.1        -    204.8    1.653
   u_stripe2  ... clock_east_1                                      1.004
              sg13g2_dlygate4sd1_1 pad 1  32.9    231.9    100.7    1.269
              sg13g2_buf_2 pad 2           0.4    140.9     38.2    1.410
              sg13g2_buf_16 tap            3.4    138.0     85.5    1.552
              pin (first cell inside)     35.8        -     93.8    1.588
   u_stripe3  ... clock_east_1                                      1.004
              sg13g2_buf_16 clock_east_2  35.4    154.6    104.1    1.194
              sg13g2_buf_16 clock_east_3  35.1    148.7     99.4    1.378
              sg13g2_buf_16 clock_east_4  25.2    119.4     75.1    1.523
              sg13g2_buf_16 tap            2.9    107.4     31.1    1.633
              pin (first cell inside)     35.7        -     92.1    1.669

.. list-table:: Pin arrivals of release 1.2 (run f04, sign-off parasitics)
   :header-rows: 1

   * - Pin
     - Slow, ns
     - From mean
     - From 1.6 ns
     - Fast, ns
     - From mean
   * - ``u_stripe0``
     - 1.632
     - -0.003
     - +0.032
     - 0.722
     - +0.015
   * - ``u_stripe1``
     - 1.653
     - +0.018
     - +0.053
     - 0.688
     - -0.018
   * - ``u_stripe2``
     - 1.588
     - -0.048
     - -0.012
     - 0.675
     - -0.031
   * - ``u_stripe3``
     - 1.669
     - +0.033
     - +0.069
     - 0.741
     - +0.035
   * - spread
     - 0.081
     -
     -
     - 0.066
     -

The cause is ``u_stripe2``'s branch alone: its pads (232 + 141 ps) and its
buf_16 tap (138 ps) put it 44 ps before ``u_stripe0`` and 81 ps before
``u_stripe3``. The three other pins lie within 37 ps of each other. The
change each pin needs follows from that:

- ``u_stripe0``, ``u_stripe1``, ``u_stripe3``: none at either corner.
- ``u_stripe2``, slow: at least +31 ps (to 1.619 ns, 50 ps under
  ``u_stripe3``) and at most +94 ps (to 1.682 ns, 50 ps over
  ``u_stripe0``); between +44 and +81 ps the spread is that of the other
  three, 37 ps.
- ``u_stripe2``, fast: at most +79 ps, so that the fast spread stays within
  f04's 66 ps (``u_stripe1`` at 0.688 ns is then the earliest).

Making a pin earlier would need a cell taken out of its branch, and the only
later pin with a pad chain is ``u_stripe1``, whose pads would bring it far
before the others. The fix therefore delays ``u_stripe2``'s branch.

The flow's own extraction, with the partition's timing view on its clock
pin, reads the same top differently: 1.671, 1.711, 1.661 and 1.701 ns, a
50 ps spread. The arms read up to 40 ps faster there against the common
path. The stage therefore takes the pin and the gap from the sign-off
reading, ``scripts/trunk_check.sh``: the routed top extracted with the
kit's rules, scaled to each corner as sign-off does (x1.12 slow, x0.88
fast) and stitched with the partition's sign-off parasitics. On release
1.2's top it read 82 and 66 ps, against 81 and 66 ps on sign-off's own
parasitics.

2. Candidates
=============

Each candidate was run as the stage on the same top, in a folder of its
own, and read as sign-off reads it (``make top-trunk-candidates``, which
writes the table below with ``scripts/trunk_candidates.py``). A wire
detour on the trunk's layers was judged from figures alone: the corridor
wire from ``clock_east_1`` to the pads adds 33 ps for about 620 um on
Metal5 and TopMetal1 at twice the width, so +44 ps would need roughly
800 um more of that wire and a forced detour that the router does not make
on its own; it was not tried.

The table was written by ``make top-trunk-candidates`` on the development
build, whose top is release 1.2's (its DEF equals the one run f05 starts
from):

.. code-block:: text

   Candidates for the trunk balance on release 1.2's routed top, earliest pin u_stripe2
   (before: slow spread 81.9 ps, fast spread 66.5 ps; sign-off reading of each routed result)

   ================= ============== ================================================================================ ==== ======= ======== ======== =========== =========== =========== =========== ==========
   candidate         cells used     freed                                                                            nets wire um slow +ps fast +ps slow spread fast spread pin slew ps net slew ps verdict   
   ================= ============== ================================================================================ ==== ======= ======== ======== =========== =========== =========== =========== ==========
   buffer_tap        1 sg13g2_buf_4 none                                                                             3    120     +134.3   +53.4    88.7        53.4        93.4        73          misses    
   buffer_mid        1 sg13g2_buf_4 none                                                                             3    175     +228.5   +84.2    182.9       71.1        93.9        120         misses    
   buffer_head       1 sg13g2_buf_4 none                                                                             3    883     +160.5   +69.0    114.9       55.9        93.9        100         misses    
   inverter_pair_tap 2 sg13g2_inv_2 none                                                                             5    308     +209.5   +76.0    163.9       62.9        100.6       131         misses    
   inverter_pair_mid 2 sg13g2_inv_2 none                                                                             5    245     +244.1   +86.9    198.5       73.8        99.4        142         misses    
   tap_swap          1 sg13g2_buf_4 clock_tap_u_stripe212 (sg13g2_buf_16)                                            3    231     +109.4   +27.9    63.8        53.4        209.3       193         misses    
   tap_swap_pair     2 sg13g2_buf_4 clock_tap_u_stripe212 (sg13g2_buf_16), clock_pad_u_stripe2_218511 (sg13g2_buf_2) 5    402     +191.3   +55.9    145.7       53.3        209.3       193         misses    
   node              none           none                                                                             2    1800    +179.8   +73.1    134.2       60.0        93.9        103         misses    
   buffer_tap_bypass 1 sg13g2_buf_4 clock_pad_u_stripe2_218511 (sg13g2_buf_2)                                        4    167     +60.5    +18.9    36.2        53.3        93.4        101         meets both
   tap_swap_bypass   1 sg13g2_buf_4 clock_tap_u_stripe212 (sg13g2_buf_16), clock_pad_u_stripe2_218511 (sg13g2_buf_2) 4    282     +52.4    -1.5     36.2        67.9        209.4       193         misses    
   node_bypass       none           clock_pad_u_stripe2_218511 (sg13g2_buf_2)                                        4    1871    +120.2   +49.1    74.6        54.9        95.2        142         misses    
   ================= ============== ================================================================================ ==== ======= ======== ======== =========== =========== =========== =========== ==========

   slow +ps and fast +ps: change of u_stripe2's arrival; spreads in ps against 50 ps (slow) and 66.5 ps (fast, before); pin slew: slow slew at u_stripe2's first cell inside; net slew: worst slew on the changed nets in the stage's own extraction

A free spare buffer in series adds 134 to 229 ps at the slow corner,
according to where it goes in the branch, and an inverter pair 210 to
244 ps: all far over the window of +31 to +94 ps. Moving the branch onto
the next arm node adds a whole trunk stage (+180 ps) and reroutes 1.8 mm of
the arm. A spare buffer in the tap's place drives the partition pin more
weakly and adds 109 ps, with a slew of 209 ps at the first cell inside.
Each of these needs a cell taken out of the branch as well, and the pad
buffer ahead of the tap (141 ps) is the one whose removal brings the sum
into the window. Three candidates take it out:

- ``buffer_tap_bypass``: a free spare buf_4 ahead of the tap, the pad out.
  +60.5 ps slow and +18.9 ps fast, spreads 36.2 and 53.3 ps; the buf_16
  tap stays on the partition pin, whose slew stays at 93 ps. It meets both
  bars.
- ``tap_swap_bypass``: the spare in the tap's place, the pad out. +52.4 ps
  slow, 36.2 ps spread, but the fast arrival falls by 1.5 ps, which widens
  the fast spread to 67.9 ps against 66.5 ps, and the pin's slew rises to
  209 ps.
- ``node_bypass``: the branch on the next node, the pad out. +120.2 ps slow,
  74.6 ps spread.

``buffer_tap_bypass`` was chosen.

3. The stage
============

``flow/sce_top/trunk_eco.tcl`` runs on release 1.2's routed top
(``build/sce_top/9_fix.odb``) after ``make top-trunk-before`` has read it as
sign-off does. It finds the partitions, the earliest pin, its branch (the
cells of fanout one back to the arm net: pad 1, pad 2, tap), the nearest
free spare buf_4 and the nearest spare tie net by query, and stops where
the branch or a spare differs from what it relies on. It acts only where
the reading's slow spread is over 40 ps, so a later re-spin can run it
after routing; the candidate is a setting. The changed trunk nets get the
trunk's wire rule (``clock_trunk``, twice the width and space) and layers
(Metal5 to TopMetal1), the tie nets the default rule. Its log:

From release run f05 (the same lines as on the development build; the
stage's own extraction figures, printed beside, are left out here):

.. code-block:: text

   trunk eco: candidate buffer_tap_bypass, earliest pin u_stripe2, slow spread 0.082 ns (sign-off reading) against the stage's 0.040 ns
   trunk eco: branch of u_stripe2: clock_pad_u_stripe2_118510 clock_pad_u_stripe2_218511 clock_tap_u_stripe212, from net clock_east_1_net11
   trunk eco: spare_227_buf_4 in series ahead of clock_tap_u_stripe212/A
   trunk eco: net clock_pad_u_stripe2_2_net18326 taken out
   trunk eco: clock_pad_u_stripe2_218511 (sg13g2_buf_2) bypassed, its loads on clock_pad_u_stripe2_1_net18325; tied to spare_175_lo
   detailed route: 0 markers left
   wiring: 0 faults
   antenna: 0 nets over the rule
   trunk eco: net clock_pad_u_stripe2_1_net18325 rerouted, 54.1 um of wire, on Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1
   trunk eco: net spare_175_lo rerouted, 67.2 um of wire, on Metal1, Via1, Metal2, Via2, Metal3
   trunk eco: net spare_227_lo rerouted, 11.9 um of wire, on Metal1, Via1, Metal2, Via2, Metal3
   trunk eco: net clock_trunk_eco_u_stripe2_1 rerouted, 34.0 um of wire, on Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1
   timing trunk slow: setup 1.218, hold 0.263
   timing trunk fast: setup 3.361, hold 0.094
   trunk eco: cells used: 1 sg13g2_buf_4 (spare_227_buf_4)
   trunk eco: cells freed as spares: clock_pad_u_stripe2_218511 (sg13g2_buf_2)
   trunk eco: nets rerouted: 4 (clock_pad_u_stripe2_1_net18325, spare_175_lo, spare_227_lo, clock_trunk_eco_u_stripe2_1)
   trunk eco: layers changed: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1
   trunk eco: done

One spare cell was used, ``spare_227_buf_4``, and one pad,
``clock_pad_u_stripe2_218511`` (an sg13g2_buf_2), left the trunk with its
input on the tie net ``spare_175_lo`` and its output open, so it serves as
a spare buffer. No cell was added, removed, moved or resized. The stage routed the four
nets above again, 167 um of wire in all, and took one net out (the pad's
output net). Sign-off's ``frozen`` counts 9 nets rerouted: those five and
four corridor nets beside ``spare_227_buf_4`` (``net10549``, ``net18742``,
``net18872``, ``net8718``), whose wires the router moved by a few
micrometres on Metal2 to Metal5 to reach the spare's pins. The stage
of release 1.3 prints only the nets it routed; after that release it also
compares every net's wiring before and after the change and prints the net
taken out and the neighbours that the router moved, which gave the same
nine nets on the development build. The layers changed are Metal1 to
TopMetal1 with their vias; TopVia2 and TopMetal2 are unchanged.

The stage took 7.2 s of wall time in release run f05 (1.4 s of it in
detailed routing), and each sign-off reading of the trunk about 3.5
minutes. The top's layout from its floorplan to its final DEF took 77 s in
the same run, after its synthesis; a full re-spin would also lay out and
sign off the partition again (32 minutes of layout in f05) and take the top
away from release 1.1's base layers.

4. Judgement
============

The same reading after the stage (``make top-trunk-check``) judges the
slow spread against 50 ps and the fast spread against the spread before it;
on release 1.2's top itself it fails (``make top-trunk-check-bad``: "partition
pin spread 0.082 ns over 0.050 ns at the slow corner").

.. table:: Partition pin arrivals before (release 1.2, run f04) and after (release 1.3, run f05), own clock report on sign-off's parasitics (ns)

   ==========  ============  ============  ============  ============
   Pin         slow, before  slow, after   fast, before  fast, after
   ==========  ============  ============  ============  ============
   u_stripe0   1.632         1.632         0.722         0.722
   u_stripe1   1.653         1.653         0.688         0.688
   u_stripe2   1.588         1.648         0.675         0.694
   u_stripe3   1.669         1.668         0.741         0.741
   spread      0.081         0.036         0.066         0.053
   ==========  ============  ============  ============  ============

The sign-off reading of the stage (``make top-trunk-check`` in f05) gave
1.636, 1.657, 1.651 and 1.672 ns at the slow corner (36 ps) and 0.723,
0.689, 0.695 and 0.743 ns at the fast one (53 ps), in both modes, within
4 ps of the clock report. Only ``u_stripe2`` moved: +60 ps slow and +19 ps
fast. Its branch after the change, slow corner, in the same reading:

.. code-block:: text

                                         wire ps  cell ps  slew ps   out ns
   ... clock_east_1                                                   1.007
   sg13g2_dlygate4sd1_1 pad 1              32.9    271.0    100.8    1.310
   sg13g2_buf_4 spare_227_buf_4             1.3    174.2     87.2    1.486
   sg13g2_buf_16 tap                        3.3    125.6     62.1    1.615
   pin (first cell inside)                 35.8        -     93.4    1.651

The pad now drives the spare's input (1.3 ps of wire), the spare drives
the buf_16 tap, and the tap still drives the partition pin, so the slew at
the first cell inside stays at 93 ps. No slew, capacitance or fanout limit
is broken on the changed nets (stage check, and sign-off's
``electrical``).

Sign-off judges the changed top against release 1.1's routed top with
``[frozen]`` keeping ports, logic, placement, base layers, pins, pin order,
outline, and TopVia2 and TopMetal2; ``clock_tree`` and ``netlist`` are left
out, because the trunk's cells and connections are what the change alters.
In release run f05 both levels ended ``SIGNOFF PASS`` with ``--release``
(31 and 32 checks), the top's ``frozen`` included, and the own clock report
and clock arrival passed with the figures above (runs/f05_release.rst).
