.. ---------------------------------------------------------------------------
.. s01_scan_shift.rst : shift simulation through the partition's scan chains
.. ---------------------------------------------------------------------------

==========================================================
Run s01: shift through the scan chains of sce_stripe
==========================================================

The placed netlist of ``sce_stripe`` (placement of run p08) holds 9,122 scan
flops, 8,136 ``sg13g2_sdfrbpq_1`` and 986 ``sg13g2_sdfrbpq_2`` after
placement repair, stitched by location into four chains. A copy of the
netlist was simulated with the kit's cell and SRAM models in shift mode:
``test_mode`` and ``scan_en`` held at 1, ``pix_rst_n`` held high and
``pix_clk`` at 40 ns. Every chain was given its own pseudo-random sequence
(32-bit LFSR, 2,345 bits, that is the longest chain plus 64), and each
``scan_out`` bit was compared with the input delayed by the chain's length,
from the first bit that can reach the tail. The lengths were traced from the
netlist, back from each ``scan_out`` through buffers and inverters to
``scan_in``, and agree with the stitching log.

The run is ``make scan-shift-stripe``. It took 4 s in all, of which the
simulation took 1.8 s.

.. table:: Chains of the placed partition

   =====  ======  ========  ==========  ==========================================================
   Chain  Flops   Compared  Mismatched  Head flop
   =====  ======  ========  ==========  ==========================================================
   0      2,280   66        0           ``u_threshold.g_bank[1].g_tile[1].entry_value[7]``
   1      2,281   65        0           ``u_region_path.u_record_port.queue_sums[1][25]``
   2      2,280   66        0           ``u_region_path.u_seam_keys.hold_index[0][84][1]``
   3      2,281   65        0           ``u_region_path.u_labeller.next[7][7]``
   =====  ======  ========  ==========  ==========================================================

Faulty copies
=============

``make scan-shift-stripe-bad`` makes two faulty copies of the same netlist
and passes only if the bench itself fails on each. The cut leaves open the ``SCD``
pin of the middle flop of chain 1 (index 1,140 from the head), so it and
every flop behind it stay unknown. The
swap exchanges the heads of chains 0 and 2, which have the same length, so
only the pattern can tell them apart. Both were caught by the trace as well.

.. code-block:: text

   SCAN chain  1  length  2281  compared   65  mismatched   65  unknown   65  first bad cycle 2280
   SCAN FAIL 1 of 4 chains
   SCAN chain  0  length  2280  compared   66  mismatched   35  unknown    0  first bad cycle 2280
   SCAN chain  2  length  2280  compared   66  mismatched   35  unknown    0  first bad cycle 2280
   SCAN FAIL 2 of 4 chains

The table compares the placed netlist with its two faulty copies.

.. table:: Results

   =================================  ==========  =========================  ================
   Netlist                            Bench       Trace                      Simulation (s)
   =================================  ==========  =========================  ================
   Placed partition                   PASS        4 chains, 9,122 flops      1.8
   Chain 1 cut at index 1,140         FAIL (X)    open 1,141 from the tail   1.6
   Chains 0 and 2 swapped             FAIL        each reaches the other     2.6
   Expected lengths off by one        FAIL        chains 0 and 3 differ      2.2
   =================================  ==========  =========================  ================

The last row was run by hand with ``--lengths 2279,2281,2280,2282``. Chain 0
then showed an unknown bit one cycle before the pattern arrived, and chain 3
a mismatch one cycle after, so the bench sees a wrong length in either
direction.

Clock gates
===========

Chain 0 passes 32 times from a flop on ``pix_clk`` to a flop behind one of
the clock gates of ``u_median_scan`` (13), ``u_threshold`` (10) and
``u_pixel_front`` (9). With zero delays
the gated flop sees its clock a few delta cycles late and could take the
value that the flop ahead of it has just stored, which would shorten the
chain by one bit at each such step. The simulator ordered these events
correctly with the kit's models unchanged, so no output delay was added to
the flop models. Another simulator may need one.

Unchecked
=========

Timing checks were off, so the run says nothing about hold in shift mode or
the ``scan_en`` tree. Capture (``scan_en`` low with ``test_mode`` high) and a
reset during shift were not simulated. The top's chains are not stitched yet.
The script takes the top with both clocks and the partition netlist as a
library, but its trace stops at the partition instances, so chains 0 to 15
of the top need their lengths given and are taken as non-inverting.
