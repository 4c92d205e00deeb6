.. ---------------------------------------------------------------------------
.. p03_first_placement.rst : first placement of the full partition
.. ---------------------------------------------------------------------------

===============================================
Run p03: first placement of the full partition
===============================================

The partition was placed in the 2500.32 x 1165.08 um outline with scan flops,
four chains stitched by location and the clock ideal. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates early and late and 0.26 ns of setup
uncertainty. The RTL moved between the two runs (77,160 and 77,221 cells),
and the flow rebuilt every stage from the changed netlist.

.. table:: Placed results

   ===================================  ==========  ==========
   Figure                               p03         p04
   ===================================  ==========  ==========
   Cells after synthesis                77,160      77,221
   Scan flops (four chains)             9,123       9,123
   Setup WNS (ns)                       -0.426      -0.522
   Setup TNS (ns)                       -194.6      -384.2
   Hold WNS, ideal clock (ns)           -0.363      -0.458
   Utilization with repair cells        61.8%       61.8%
   Equivalence with the RTL             pass        not run
   Floorplan and scan check             pass        pass
   ===================================  ==========  ==========

Worst paths
===========

The worst endpoints all lie in the region path, and the setup misses are
logic depth, not wire. The worst path has about 60 cells from
``u_seam_keys.line_number`` to ``u_seam_keys.key_count`` and on to
``u_record_port.queue_key_a``:

.. code-block:: text

   Startpoint: u_region_path.u_seam_keys.line_number[0][9]$_DFFE_PN0P_
   Endpoint: u_region_path.u_seam_keys.key_count[0][1][7]$_DFFE_PN0P_
      8.511   data arrival time
     -0.426   slack (VIOLATED)

The table gives the worst setup slack of each unit in p04.

.. table:: Worst setup slack by unit, p04

   ==================================  ==========
   Unit                                Slack (ns)
   ==================================  ==========
   u_region_path.u_record_port         -0.522
   u_region_path.u_seam_keys           -0.487
   u_region_path.u_labeller            -0.086
   u_region_path.u_closure             -0.002
   u_region_path.u_run_accum           0.193
   u_median_scan                       0.589
   u_histogram                         0.947
   u_threshold                         1.121
   ==================================  ==========

The hold misses are into the SRAM data pins (1P and 2P macros have a library
hold time of 0.93 ns at the slow corner with an ideal clock). They belong to
the clock tree stage, where the macros' clock pins get their arrival.

Unchecked
=========

No clock tree, routing, extraction or fast corner. Global routing overflow
and DRC were not run. The equivalence check covers p03 only.
