.. ---------------------------------------------------------------------------
.. t10_top_back_end.rst : sce_top clock tree, routing and GDS
.. ---------------------------------------------------------------------------

==========================================================
Runs t10 to t18: sce_top clock tree, routing and GDS
==========================================================

The top was placed again on the routed partition's views (``make top-place``)
and carried through the new stages ``top-cts`` to ``top-gds``. The netlist
holds 23,661 cells before scan and 31,230 after placement, on a die of
9021.60 x 1341.90 um. Timing is at the slow and fast corners together, with
5 % derates, 0.26 ns setup and 0.05 ns hold uncertainty. The routed figures
are on extracted wires.

The placement on the new views gave a setup WNS of +1.169 ns (+1.178 ns on
global routes) and a hold WNS of -0.475 ns with ideal clocks. The trunk still
measures 1.601 to 1.605 ns in the placement's copy of the view, whose clock pin
carries 0.016 pF. The routed view's pin carries 0.069 pF, and with it the
partition pins see 2.080 to 2.142 ns from the port at the slow corner.

1. Clock tree
=============

In t10 the tree was built on the spine tap, the ``apb_clk`` port and the 90
gated nets in one call. Each clock gate was then a plain sink of its source's
tree, and the tree behind it came on top, so the spine's registers spread from
2.243 to 3.410 ns. From t11 the gated nets are built first, and the sources
balance the time behind each gate (2.747 to 2.956 ns).

In t11 the spine was brought to the partitions' mean register arrival. The
hold repair then left the pixel inputs, which run from their ports straight
to the partition pins, at -0.152 ns slow and -0.096 ns fast.

.. code-block:: text

   Startpoint: stripe3_pixel_in[11] (input port clocked by pix_clk)
   Endpoint: u_stripe3 (rising edge-triggered flip-flop clocked by pix_clk)
      2.551    2.551   clock network delay (propagated)
      0.000    2.560 v u_stripe3/pix_data_in[11] (sce_stripe)
      1.899    1.899   clock network delay (propagated)
      0.763    2.712   library hold time
              -0.152   slack (VIOLATED)

The partition closed its hold for inputs 0.2 ns or more after its clock,
while the top's budget lets them come at the spine's mean clock, and no row
lies near those pins for a delay cell. From t12 the spine is clocked 0.35 ns
after the partitions' registers. In t12 the spine tap's size was judged at its
input pin, which picked the weakest size and left the spine 0.08 ns late. From
t13 it is judged at its output.

2. Routing
==========

The first global route (t13) used the partition's layer adjustments (0.65 on
Metal2, 0.5 on Metal3) and overflowed 679 times, mostly in the south-east
corner of the spine. With 0.35 and 0.30 (t14) 11 remained, one track at most,
and detailed routing finished in about a minute. Extraction then showed two
pins at 1.03 ns against the 1.0 ns slew limit, a single ``sg13g2_buf_1``
driving 234 um round the star RAM. A 15 % slew margin at global route (t15)
moved the miss to a similar pair at 1.15 ns. The repair on extracted wires
after detailed routing (t16) cleared it in one round. It added 81 repeaters
where the wires went round, kept the setup WNS at +0.788 ns and the hold WNS at
+0.051 ns, and left no pin at or over a limit.

The first sign-off run on t16 read 1.365 ns at the input of a buf_2 fed by
another buf_2 over 1.46 mm of corridor, where this flow read under 1.0 ns.
A wire length limit of 500 um in the repair at global route (t17) also
buffered the clock trunk, so the partition pins came 3.9 ns late and hold
failed by 3.35 ns. That run was stopped after global routing. In t18 the slew
margin is 30 % at global route and in the repair on extracted wires, and no
wire length limit is set.

3. Results
==========

The table compares the runs, each as far as it went.

.. table:: Results

   ==========================================  ========  ========  ========  ========  ========  ========  ========  ========  ========
   Figure                                      t10       t11       t12       t13       t14       t15       t16       t17       t18
   ==========================================  ========  ========  ========  ========  ========  ========  ========  ========  ========
   Spine register spread after the tree (ns)   1.167     0.208     not kept  0.206     0.206     0.206     0.206     0.206     0.206
   Skew, all levels, after the tree, slow (ns) 1.167     0.209     0.628     0.483     0.483     0.483     0.483     0.483     0.483
   Skew, all levels, after the tree, fast (ns) 0.514     0.167     0.352     0.294     0.294     0.294     0.294     0.294     0.294
   Hold cells (% of cell area)                 3.91      2.72      2.68      2.68      2.68      2.68      2.68      2.68      2.68
   Setup WNS after the tree, slow (ns)         +1.261    +1.000    +1.106    +1.110    +1.110    +1.110    +1.110    +1.110    +1.110
   Hold WNS after the tree, fast (ns)          -0.022    -0.096    +0.078    +0.026    +0.026    +0.026    +0.026    +0.026    +0.026
   Global-route overflow                       not run   not run   not run   679       11        11        11        66 edges  11
   Hold WNS, global routes (ns)                not run   not run   not run   +0.055    +0.100    +0.100    +0.100    -3.352    -0.042
   Setup WNS, extracted, slow (ns)             not run   not run   not run   not run   +1.072    +0.788    +0.788    not run   +1.064
   Hold WNS, extracted, fast (ns)              not run   not run   not run   not run   +0.052    +0.051    +0.051    not run   +0.035
   Skew, all levels, extracted, slow (ns)      not run   not run   not run   not run   0.511     0.513     0.513     not run   0.616
   Slew violations, extracted                  not run   not run   not run   not run   2         2         0         not run   0
   Wiring faults (rings)                       not run   not run   not run   not run   2         1         1         not run   22
   ==========================================  ========  ========  ========  ========  ========  ========  ========  ========  ========

On extracted wires one branch of the spine ends about 0.37 ns after the
spine's mean and sets the skew of t14 to t18. In t18 the partition pins also
came 0.12 ns earlier than in t16 at the slow corner. The other figures of t18
are in sections 8 and 9 of the top's layout description. The wiring faults are rings of
Metal1 between a buffer and the diode beside it, which are neither opens nor
shorts.

4. Sign-off
===========

Two full sign-off runs were made on the top. The first, on t16, was stopped
after 27 checks, once the new layout was ready. Its drc, lvs, power and ir
could not run, because the partition's own run had not yet written its
report. The second ran on t18. The results are given below, with the checks
that had not ended when it was stopped.

.. table:: Sign-off of the top

   ===============  ===================  ===================  ===================================================
   Check            t16 (first run)      t18 (second run)     Cause of a miss
   ===============  ===================  ===================  ===================================================
   structure        FAIL                 PASS                 23 unread APB inputs, listed under [[allow]]
   electrical       FAIL (2 slew pins)   FAIL (7 slew pins)   long corridor wires, and 8 stripe ports unbuffered
   slack            FAIL                 FAIL                 recovery in shift mode only, pix_rst_n bypass
   drc, lvs         not run              PASS                 partition taken from its own passing run
   power, ir        not run              PASS
   routing          PASS                 PASS
   clocks, sdc      PASS                 PASS
   bench, rtl       PASS                 PASS
   gatesim          not reached          not reached
   mutants          not reached          not reached
   levels           not reached          not reached          the partition's run ended FAIL
   ===============  ===================  ===================  ===================================================

The other checks passed in both runs. The setup and hold checks of the
functional mode pass at every corner. In shift mode, test_mode bypasses the
reset synchroniser, so ``pix_rst_n`` clears ``u_apb_sync.u_pixel_active_sync``
directly, and the shift constraints bound that crossing at 8.70 ns while they
give ``pix_rst_n`` 10 ns of input delay (-6.624 ns at the slow corner).

5. Not checked
==============

The placement stage still balances the trunk against a clock pin of 0.016 pF,
so the partition pins were not rebalanced on the routed view (their spread is
0.065 ns slow against the 0.05 ns target). The antenna diodes beside the
partition pins were not checked with the stricter antenna deck, and the rings
were left in place.
