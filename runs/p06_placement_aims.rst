.. ---------------------------------------------------------------------------
.. p06_placement_aims.rst : timing and routability aims of global placement
.. ---------------------------------------------------------------------------

================================================================
Runs p06 to p08: timing and routability aims of placement
================================================================

Run p06 placed the partition with setup met (+0.077 ns), but a global
routing estimate of the placement overflowed on 19,346 edges, most of them
in one area south-east of the middle (x 1600 to 2200 um, y 200 to 600 um),
where the label merge logic of ``u_labeller`` sits. The placement log showed
no cell inflation and no timing weights at all:

.. code-block:: text

   [INFO GPL-1013] Total timing-driven delta area: 0.00 (+0.00%)
   [INFO GPL-1014] Final placement area: 1200416.16 (+0.00%)

Cause
=====

Both global placements ran with ``-skip_io``, which lets unfixed ports float
and also turns off the timing and routability aims. The ports are fixed by
the floorplan, so the option served no purpose and cost both aims. Padding
the labeller's registers alone did not help (18,852 overflow), because its
merge logic carries no unit name in the flat netlist, and lowering the
routing layer adjustments made no difference to the placement either.

Fix
===

The option was removed from both placements (p07). The second placement then
placed the cells afresh, so the scan order taken from the first placement no
longer matched and the chains were 278 mm long in all. In p08 the second
placement goes on from the first (incremental), which kept the order short.
The table compares the three runs on the same netlist.

.. table:: Placement aims

   ===================================  ===========  ===========  ===========
   Figure                               p06          p07          p08
   ===================================  ===========  ===========  ===========
   Setup WNS (ns)                       +0.077       +0.585       +0.587
   Setup TNS (ns)                       0            0            0
   Global route overflow (edges)        19,346       8,265        5,448
   Scan chain length, four chains (mm)  not taken    278          228
   Design area (um2)                    1,772,453    1,758,881    1,749,689
   ===================================  ===========  ===========  ===========

Open
====

The remaining overflow is still in the labeller's area, mostly vertical on
Metal2, with the tightest spot at 107% of what detailed routing can fill.
The labeller is the largest unit of the partition and its merge table is
the densest wiring, so the RTL's size is the lasting fix. Routing was not
run.
