.. ---------------------------------------------------------------------------
.. v02_top_views.rst : the top's hand-off views in the view check
.. ---------------------------------------------------------------------------

===============================================
Run v02: the top's hand-off views in the check
===============================================

A full build of release 2.0 with its repairs at commit de4b6a6, with both
levels routed and both sign-off runs, wrote the hand-off views of both levels.
``make check-views`` passed every partition view and failed the top's view
at every corner, on the ``pix_clk`` insertion and, at slow, on 17 late
``scan_out`` arcs. The check was rerun on that build's files after the mend
below. The views themselves were not written again.

1. Cause
========

The check's reading took each clock's insertion from the timer's clock
latency report without the internal latency of macros. The timer then picks
the latest and earliest sink by their whole latency, partition registers
included, but prints only the part up to the partition's clock pin. At slow
the reading gave a latest rise earlier than its earliest rise:

.. code-block:: text

   rise -> rise
       min     max
   2.340586         network latency u_record_path.g_lane[3].u_lane.g_entry[3].sum_iy[8]$_DFF_P_/CLK
           1.473632 network latency u_stripe3/pix_clk
   ---------------
   2.340586 1.473632 latency

With the partitions' clock tree arcs added, the same report reads the
values that the top's model holds (2.6853 ns and 2.3115 ns):

.. code-block:: text

           1.473632 network latency u_stripe3/pix_clk
   0.000000 1.211310 internal clock latency
   ---------------
   2.340586 2.684942 latency

The arrival at each partition's clock pin plus its view's clock tree arc at
that pin's slew confirms this. The latest rise sink is inside ``u_stripe3``
(1.4736 + 1.2113 ns) and the earliest fall sink inside ``u_stripe1``. The
earliest rise (2.3406 ns) and latest fall (2.6308 ns) lie at top registers.
The view was therefore right and the reading wrong.

The views were written one corner a session. Each log lists only that
corner's cell, SRAM and partition views, so the slow delays of a session
with several corners loaded play no part here.

The 17 late arcs (largest ``scan_out[3]``, 4.8851 ns in the view against
4.8739 ns in the reading) come from the layout tool's model writer. The
reading equals the timer's path report to that port, and the layout tool
times the same path 1.9 ps later (4.8759 ns), through a 2.6 ps larger
output slew at ``u_stripe0/scan_out[3]``. The model adds another 9.2 ps to
its late arcs, a nearly constant offset across the load axis (11.2, 11.1
and 11.5 ps at 0.009, 0.18 and 0.30 pF), while its early arcs equal the
layout tool's own arrivals. The model is unchanged when derates are removed,
when the output load is 0, or when the SPEF is read once. Over all views
every late arc lies at or above its reading, by up to 0.23% of the arrival
(top, slow) and 0.19% on the partition. Early arcs lie within 1.6 ps. The
late offset is pessimistic for setup at the chip, and the early arcs, which
hold reads, stay within 1.6 ps. The check's 5 ps bound was therefore too
narrow for late arcs, and the reading was right.

2. Mend
=======

``scripts/view_reading.tcl`` reads the insertion with the partitions'
internal clock latency. ``scripts/check_views.py`` lets a late
clock-to-output arc lie above its reading by up to 0.3% of the arrival.
Insertions, loads, early arcs and any arc below its reading keep their
bounds. The partition's readings are unchanged by the new option.

``make check-views-bad`` gained a second bad input. The top's typical view
is written over the partition's slow view and judged against the typical
partition view. It failed on 67 values, among them ``pix_clk max rise
insertion 2.1283 ns in the view, 1.7121 ns in the reading`` and
``scan_out[11] from pix_clk max fall clock to output 3.5578 ns in the view,
2.6725 ns in the reading``. The partition's bad input still failed, on 572
values.

3. Results
==========

The table below gives the top's views in the check before and after the
mend. The partition's six views passed both times with the same figures.

.. table:: Top view check, largest difference (ns) and values that differ

   ======  ==================  ==================  ==================
   Corner  Insertion before    Insertion after     Late arcs after
   ======  ==================  ==================  ==================
   slow    1.21171 (2 fail)    0.00096 (pass)      0.01116 (pass)
   typ     0.76876 (2 fail)    0.00038 (pass)      0.00470 (pass)
   fast    0.40729 (2 fail)    0.00017 (pass)      0.00232 (pass)
   ======  ==================  ==================  ==================

Before the mend the slow view also failed on 17 late arcs.

4. Not run
==========

The hand-off views, the hand-off check and sign-off were not run again,
because no view or flow script changed. Why the layout tool's late arcs lie
above its own timing was not found. The offset grows with the path's delay
and is largest on paths launched in the far partitions, but it follows no
single share of net or cell delay.
