.. ---------------------------------------------------------------------------
.. v01_view_parasitics.rst : partition timing views on sign-off's parasitics
.. ---------------------------------------------------------------------------

========================================================
Run v01: partition timing views on sign-off's parasitics
========================================================

The slow, typical and fast views of release 2.0's routed partition were
written twice from the same database (``8_final.odb`` of the release run at
commit 7706177): once by the flow as it stood, and once by the flow that
reads the corner's sign-off parasitics. Both were compared with the
partition sign-off run of that release and with each other.

1. Cause
========

The views were written after the layout tool's own extraction with the
kit's nominal rules at every corner. Sign-off extracts the final DEF with
OpenRCX and the kit's nominal rules, reads the DEF with the layout flow
platform's LEFs, and scales only the capacitance unit of the SPEF (x1.12
slow, x1.00 typical, x0.88 fast). The clock insertion and port arcs of the
slow and fast views therefore rested on the nominal capacitance, and the
typical view on another extraction engine.

The own extraction (``scripts/extract_parasitics.tcl``) read the kit's
technology LEF, which differs from the platform's in its TopMetal layers and
via rules. On this partition 15,913 of 32,991 nets differed from sign-off's
SPEF, by up to 5% each and by 0.07% in total.

2. Fix
======

The own extraction reads the platform's technology and cell LEFs. Its
nominal SPEF then equals the sign-off run's typical SPEF line for line, and
with the capacitance unit scaled, its slow and fast SPEF as well.
``make stripe-views`` writes the three corner SPEF files from it and each
one-corner session reads its file. The hand-off models read the SPEF that
the hand-off copies from the sign-off runs. The partition's hand-off models
written so are byte-identical to the flow's views. The abstract LEF is
unchanged.

3. Views before and after
=========================

The table below gives a few values of the views at an input transition of 0
and the port's own load.

.. table:: Partition view values, before and after (pF, ns)

   ==================================  =======  =======  =======  =======
   Value                               Slow     Slow     Fast     Fast
                                       before   after    before   after
   ==================================  =======  =======  =======  =======
   ``pix_clk`` load                    0.0417   0.0463   0.0420   0.0380
   ``pix_line_in`` load                0.1172   0.1371   0.1175   0.1089
   Clock tree, latest                  1.3431   1.3824   0.5997   0.5799
   Clock tree, earliest                1.0958   1.1298   0.4889   0.4707
   ``rec_valid_out`` clock to output   1.7949   1.8457   0.7758   0.7464
   ``med_valid_out`` clock to output   1.8833   1.9385   0.8106   0.7786
   ``scan_out[3]`` clock to output     2.8983   3.0429   1.2244   1.1654
   ``pix_data_in[0]`` setup            -0.5569  -0.5684  -0.2721  -0.2610
   ``pix_data_in[0]`` hold             0.8188   0.8352   0.3895   0.3757
   ``rec_credit_in`` setup             -0.4074  -0.3903  -0.2215  -0.2114
   ``rec_credit_in`` hold              0.6693   0.6587   0.3369   0.3240
   ==================================  =======  =======  =======  =======

Over all 552 clock-to-output arcs the slow view moved by +38 to +145 ps and
the fast view by -26 to -59 ps. The setup arcs moved by -40 to +26 ps (slow)
and -6 to +21 ps (fast), the hold arcs by -18 to +43 ps and -23 to -1 ps.
The typical view moved by -15 to +5 ps. The old views thus read the
partition-to-top hops optimistically for setup at the slow corner and for
hold at the fast one.

4. Check
========

``make check-views`` compared the views with the level timed on the sign-off
run's SPEF. The new views passed at all three corners:

.. code-block:: text

   view check: sce_stripe_slow.lib against slow_1p08V_125C.spef (C_UNIT 1.12 pF)
     port loads               65 compared,    0 differ, largest difference 0.00000 pF
     clock insertions          4 compared,    0 differ, largest difference 0.00047 ns
     clock-to-output arcs    552 compared,    0 differ, largest difference 0.00264 ns

The views of the old flow failed at every corner: slow on 564 values (8 port
loads by up to 20 fF, the 4 insertions by up to 40 ps, all 552
clock-to-output arcs by up to 143 ps), fast on 621 and typical on 406. The
bad input of ``make check-views-bad``, the slow view written from the
unscaled SPEF, failed on 580 values.

5. Not run
==========

The top's views, its hand-off models and the top's own check were not run,
because no routed top of release 2.0 existed. The top's synthesis, layout
and sign-off were not repeated on the new views, and the trunk readings and
the own flat timing, which read the changed extraction script, were not
run again. The check leaves the setup and hold arcs uncompared.
