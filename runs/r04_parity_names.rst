.. ---------------------------------------------------------------------------
.. r04_parity_names.rst : frame parity registers paired by name
.. ---------------------------------------------------------------------------

=====================================================
Run r04: frame parity registers paired by name
=====================================================

The release run of commit fda7c8f failed one check of the partition, the
comparison of the final netlist with the RTL. Every other check of that run
had passed up to then, and the equivalence of the final netlist with the
synthesized one was among them.

::

   FAIL  rtl  5 of 6 items passed, 5713 s
     fail registers: 512 of 5328 registers' next states differ from the RTL:
       u_region_path.u_labeller.close_high[0], ... and 507 more
     note: compared only with scan_en = 0, test_mode = 0

The 512 registers are the four label flag vectors ``close_high``,
``close_low``, ``use_high`` and ``frame_entry`` of ``sce_labeller``, 128 bits
each.

1. Cause
========

The labeller held the frame parity of each label in ``frame_entry``, an
unpacked array of 128 bits that the root table's generate loop writes and
reads only at constant indexes. Synthesis names the register of element k
``frame_entry[k]``. The sign-off reader turns such an array into a packed
vector with element 0 at the top bit, so its ``frame_entry[k]`` is element
127 - k. The comparison pairs registers by name, and so every reader of a
parity bit was compared against the wrong entry. These readers are exactly
the four vectors that failed: ``snap_new`` and ``mark_mask`` in
``close_high`` and ``close_low``, ``fold_withhold`` in ``use_high``, and the
parity bit itself, whose load enable belongs to its root entry. The root
table beside it is read at run-time indexes, becomes a memory in the reader
and keeps its row numbers, which is why ``root`` passed.

The array order was seen on a four-entry copy of the same form, which the
reader writes as ``assign q = {flag[0], flag[1], flag[2], flag[3]}``. The
labeller synthesized alone with the project's synthesis settings failed the
comparison in the same way, on the same four vectors, with 2,534 registers.
The netlist itself was right, because the netlist of the mended RTL below
passes the comparison and differs from this one only in the names of the 128
parity registers.

2. Mend
=======

Each root entry now holds its parity in a scalar of its own generate block,
``g_root[k].entry_parity``, which both readers name alike. The function is
unchanged. The synthesized partition is the release's netlist with these 128
names changed and no other line different: 26,685 cells, 5,331 registers,
894,510 um2 and a worst synthesis slack of -0.928 ns, as before. No
``[[retimed]]`` entry and no change of the synthesis settings were needed.

3. Results
==========

The mended RTL was synthesized and laid out to GDS with the project's flow
(``make stripe-gds``, 9.6 minutes), and the comparison ran on that layout
with the partition's own configuration (``signoff run signoff/sce_stripe.toml
--only rtl``). For a comparison on equal terms, both RTL versions were also
checked on their synthesized netlists, written to a DEF without placement
and named in a private copy of that configuration. The table below lists the
runs before and after the mend.

.. table:: Comparison with the RTL and benches

   ============================================  =====================  ==================
   Run                                           Release RTL            Mended RTL
   ============================================  =====================  ==================
   ``rtl``, partition, routed                    FAIL, 512 of 5328      PASS, 7 of 7 items
   ``rtl``, partition, synthesized netlist       FAIL, 512 of 5328      PASS, 7 of 7 items
   ``rtl``, labeller alone                       FAIL, 512 of 2534      PASS, 6 of 6 items
   ``bench``, partition configuration            not run                PASS, 15 of 15
   Region path unit testbench, 11 cases          PASS, 11 of 11         PASS, 11 of 11
   ``equiv``, routed against synthesized         PASS (release run)     PASS, 6 of 6 items
   ``frame_tag`` mutant, top testbench           not run                caught
   Equivalence, placed netlist against the RTL   EQUIVALENT             EQUIVALENT
   ============================================  =====================  ==================

The failing counts are registers whose next states differ, and the routed
failure is the release run's. On the mended RTL the partition comparison
proves all but 41 of 17,178 compare points on the routed netlist (43 on the
synthesized one), which rest on random cycles. These are the products and
sums ``product3``, ``p1_low`` and ``p2_iy``. The points of ``cand_root``,
``le_root`` and ``px_fg_out``, left undecided beside the failing registers
before, are now proved.

The equivalence of the placed netlist with the RTL (``make stripe-equiv``,
for the release with its own placed netlist and RTL) leaves registers free
rather than pairing them by name, and so it passed on both. The ``frame_tag``
mutant (``make record-rules-bad``), moved to the new line, still trips the
frame parity assertion in stripe 1.

4. Not checked
==============

On the new layout only the comparisons with the RTL and with the
synthesized netlist and the equivalence of its placement were run. Timing, coverage, the other mutants and the
gate-level benches were not run again. The flow's own figures for it are a
setup slack of 0.894 ns at the slow corner and a hold slack of 0.101 ns at
the fast corner, with no routing faults.
