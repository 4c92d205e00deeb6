.. ---------------------------------------------------------------------------
.. t06_top_scan.rst : sce_top placed with scan chains on the resized partition
.. ---------------------------------------------------------------------------

================================================================
Runs t06 to t09: sce_top with scan, on the resized partition
================================================================

The top now runs from its netlist to a placed database in make, with its
flops swapped for scan flops after the floorplan and stitched by location
after a first global placement. The netlist was synthesized from the current
top RTL against the partition views of 15:09 (1898.40 x 1165.08 um), and
holds 23,689 cells with 7,622 flops. The die follows from the new partition
at 9022.56 x 1341.90 um, with a spine of 1308.00 um and a corridor of
131.46 um. Timing is at the slow corner with 5% derates and 0.26 ns of setup
uncertainty, on ideal clocks except for the trunk.

The table compares the first run with scan (t06), the run after the fixes
below (t07), a trial that was taken back (t08) and the current run (t09),
whose chains keep each synchroniser pair together (section 1).

.. table:: Results

   ======================================  ===========  ===========  ===========  ===========
   Figure                                  t06          t07          t08          t09
   ======================================  ===========  ===========  ===========  ===========
   Setup WNS, placement (ns)               +0.454       +1.325       +1.137       +1.302
   Setup TNS, placement (ns)               0.000        0.000        0.000        0.000
   Hold WNS, ideal clock (ns)              -0.397       -0.400       -0.399       -0.395
   Slew violations                         60           0            0            0
   Trunk, root to partition pins (ns)      1.72-1.78    1.601-1.605  1.601-1.605  1.601-1.605
   Spread across the four pins (ns)        0.060        0.004        0.004        0.004
   Standard cells after placement          not counted  31,352       36,216       31,127
   Spine use, cells and SRAMs              55.0 %       55.0 %       57.1 %       54.8 %
   Global-route overflow (tracks)          not run      0            not run      0
   Setup WNS, global-route wires (ns)      not run      +1.005       not run      +1.232
   ======================================  ===========  ===========  ===========  ===========

The worst setup path of t09 is the star RAM's read into its output register
(+1.302 ns). The worst hold path ends on the same RAM's data pins from the
heap registers, as in the partition before its clock tree. Global routes are
tightest at the south edge of the star RAM (125 % of what detailed routing can
fill, 0.5 % of the die above 100 %).

1. Scan chains
==============

Chains 0 to 15 pass through the partitions and are wired in the RTL. The
top's own flops are traced from their clock pin, through clock gates and
trunk buffers, back to ``pix_clk`` or ``apb_clk``. Each clock's flops are cut
into vertical slices by location and stitched in a serpentine that climbs the
west half of the slice and comes back down the east half, so both ends lie
near the scan pins on the south edge. No chain therefore crosses a clock
domain. The lengths of t09 are listed below.

.. table:: Chains of the placed top

   ===========  ========  =======  ====================================================
   Chains       Clock     Flops    Path
   ===========  ========  =======  ====================================================
   0 to 15      pix_clk   1,667    through the partition, 1,668 for chains 3, 7, 11, 15
   16           pix_clk   1,847    top spine, west slice
   17           pix_clk   1,847    top spine
   18           pix_clk   1,845    top spine
   19           pix_clk   1,846    top spine, east slice
   20           apb_clk   237      APB registers and the APB side of the synchroniser
   ===========  ========  =======  ====================================================

Seven flops are synchroniser first stages: five in ``u_apb_sync`` and the two
of the reset synchronisers. Each is followed in its chain by its own second
stage, which its output already feeds. A first stage thus never ends a chain,
and its output still reaches one flop only. A first stage is also kept off the
head of a chain. In t07 the second stages were taken out of the chain in which
they had been ordered, so a pair that straddled two slices would have stopped
the flow. From t09 they are held back before the slices are cut. The placed
database was checked for all seven (``Q`` loads only ``data_out`` at ``D``
and ``SCD``).

The shift simulation of the placed top (``make scan-shift-top``) shifted 1,911
bits at 40 ns through all 21 chains and compared every ``scan_out`` with its
input delayed by the chain's length. Every chain matched. The lengths of
chains 0 to 15 came from the partition's stitching log, because the trace
cannot enter a partition. The partition's netlist and its log are copied
together, since a first version that read the log afresh paired a newer
partition's lengths with an older netlist and failed four chains by one flop. ``make scan-shift-top-bad`` gives chains 5 and 20
one flop more than stitched, and the bench failed on exactly those two.

.. code-block:: text

   SCAN chain 19  length  1846  compared   66  mismatched    0  unknown    0  first bad cycle -1
   SCAN chain 20  length   237  compared 1675  mismatched    0  unknown    0  first bad cycle -1
   SCAN PASS 21 chains
   SCAN chain  5  length  1668  compared  244  mismatched  128  unknown    0  first bad cycle 1667
   SCAN chain 20  length   238  compared 1674  mismatched  824  unknown    0  first bad cycle 239
   SCAN FAIL 2 of 21 chains

The target itself still ends in failure. The script's trace reads a
partition's scan pins as driven by nothing, because the netlist connects
them through bus concatenations (``.scan_out({net4630, ...})``) that its
reader does not split, so chains 0 to 15 are reported as broken instead of
hidden. The shift itself is not affected.

2. Port buffers in the corridor
===============================

In t06 every ``stripeK_*`` port was given a buffer. The port sits on the north
edge right above its partition's pixel pins, and the nearest rows lie in the
corridor 1.2 mm further south, so each buffer was placed there. The nets then
ran round the partition twice and broke the 1 ns slew limit at the
partition pins.

.. code-block:: text

     1    0.405    0.334    0.190    3.690 ^ stripe3_pixel_in[7] (in)
     1    0.004    0.091    1.278    4.968 ^ rebuffer10935/X (sg13g2_buf_1)
                   1.421    0.748    6.044 ^ u_stripe3/pix_data_in[7] (sce_stripe)

The stripe ports now drive their partition pins directly, and the
partition's own input buffers serve as their buffers. Each of the other 170
ports that logic uses keeps one buffer at its pin.

3. Clock trunk
==============

The stops down the spine were sized to the size that left the least delay
missing or in excess, which was the weakest (``sg13g2_buf_4``). It arrived
0.13 ns late, and the delay cells and far taps that follow can only add
delay. With ``sg13g2_buf_8`` the far pins saw 1.39 ns and with
``sg13g2_buf_16`` 1.25 ns. The stops now take the weakest size that is still in
time, delay cells add most of the rest, and a delay cell that leaves a branch
late is taken out again, so that the taps trim it in finer steps. The far
taps ended as ``sg13g2_buf_1`` and each near branch holds two delay cells.
Before the last change the pins saw 1.658 to 1.718 ns.

4. Tie nets
===========

About 5,700 flops have no reset, and their reset pins share one tie-high net.
The timing-driven placement buffers it with about 1,100 cells. In t08 the
ties were split before that placement, which put one tie cell at each pin and
cost 4,864 cells more and 2 points of spine use, with a worse WNS. That order
was taken back.

5. Early sign-off
=================

The early run on the synthesized top failed because ``scan_in[1*]`` in the
constraints matched ``scan_in[1]`` alone, so ``scan_in[10]`` to
``scan_in[15]`` had no input delay. Both modes now name chains 0 to 19 bit by
bit. The early runs on the synthesized netlist and on the placed DEF of t09
end in ``SIGNOFF PARTIAL`` with lock, constrained, exceptions and sdc
passed.

The placed DEF did not load at first, because it names the top via rules of
the kit's technology LEF, which the open flow's copy calls differently:

.. code-block:: text

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
   [ERROR ODB-0421] DEF parser returns an error!

The top's DEF now writes every generated via as its rectangles. The
TopMetal2 spacing check reads the same 46 shapes from either form. The
partition's DEF had the same fault, and its sign-off configuration gave no
port budgets. Its flow now writes the DEF the same way and its configuration
lists the budgets that its constraints set, and its early run on the placed
DEF ends in ``SIGNOFF PARTIAL`` with its constraints unchanged.

6. Open
=======

The shift simulation used the partition netlist placed at 15:33 from a newer
RTL, while the top was placed on the partition views of 15:09. The
partition's ports are the same, but its views have not been written again
since. The far clock taps are ``sg13g2_buf_1`` sized against a partition pin
of 0.016 pF, so the trunk must be balanced again once the partition's tree
sets that load. A static drop estimate of t09 at the typical corner with 15 %
activity gives 25.6 mV on VDD at the spine's clock tap, which drives every
clock pin of the spine until the tree is built. Eight of 31,135 cells see
more than the top's share of 12 mV.

The trace of ``scripts/scan_shift.py`` still fails chains 0 to 15, as
described in section 1, so ``make scan-shift-top`` ends in failure although
its bench passes. No clock tree, hold repair, detailed routing, extraction,
fast corner, equivalence check of the top or full sign-off was run.
