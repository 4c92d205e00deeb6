.. ---------------------------------------------------------------------------
.. p02_outline.rst : partition outline from the first synthesis
.. ---------------------------------------------------------------------------

===================================================
Run p02: partition outline from the first synthesis
===================================================

The first synthesis of ``sce_stripe`` with all units in place and
``LIVE_LABELS`` at 128 gave 69,970 cells and 8,482 registers, 1,404,986 um2
with 425,493 um2 of SRAM. That is 4.4 times the estimate of 16,000 cells and
above the cell limit of the partition (32,000). Synthesis estimated the
clock met with 0.02 ns to spare.

The units were measured in a synthesis trial that kept them as modules. The
table gives cells and area of each unit.

.. table:: Size by unit, LIVE_LABELS 128

   ===================  ======  ==========
   Unit                 Cells   Area (um2)
   ===================  ======  ==========
   sce_labeller         37,755     483,361
   sce_seam_keys        18,250     225,945
   sce_run_accum         7,441     117,456
   sce_record_port       4,026      73,683
   sce_closure           2,355      33,370
   sce_threshold           863      21,540
   sce_median_scan         792      16,441
   sce_histogram           759     165,828
   sce_pixel_front         253       7,381
   ===================  ======  ==========

The histogram's area is mostly its SRAM. A trial at ``LIVE_LABELS`` 64 gave
47,506 cells (labeller 19,108, seam keys 11,833), so the parameter alone
cannot bring the partition near its estimate.

Outline
=======

The partition height of 1165.08 um is held by the top, whose die is about
1290 um high with a 90 um corridor under the partitions. The width follows
from 54% utilization of the core, counting cells and SRAMs after the scan
flop swap (1,528,757 um2). With a core 1141.56 um high (302 rows), the core
must be 2480 um wide, which gives a die of 2500.32 x 1165.08 um against the
1300 x 1165 um of the first floorplan.

Open
====

The outline follows the RTL as it was. A smaller region path would bring
the width back down. This run counts as a finding against the region path's
size.
