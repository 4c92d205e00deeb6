.. ---------------------------------------------------------------------------
.. e01_metal_fix.rst : metal-only fix of the flushed frame's error
.. ---------------------------------------------------------------------------

==============================================
Run e01: metal-only fix on release 1.1's layout
==============================================

The closure unit counted an OVERFLOW raised during the frame-end flush
against the frame being flushed, although such an OVERFLOW can lose only the
next frame's data (specification, section 5.6, review item R5-2). The RTL
fix removes that term from the set condition of ``error_end``. The partition
bench case ``flush_overflow`` fails on release 1.1's RTL and passes on the
fix:

.. code-block:: text

   base RTL:  MISMATCH flush_overflow stripe 1: frame 0: FRAME_END error bit 1, expected 0
   fixed RTL: flush_overflow stripe 1        PASS

In release 1.1's routed partition the D pin of
``u_region_path.u_closure.error_end`` is driven by the AOI21 ``_60067_``. Its
A2 input carries the flush term, a NAND2B of the OVERFLOW register and the
flush state, and the rest of its function is NOR(A1, B1). The stage
``flow/sce_stripe/eco.tcl`` checks that structure, connects the free spare
NOR2 nearest the AOI21 and the register to A1 and B1, moves the D pin onto
its output and leaves the AOI21 with an open output. It ran on the routed
partition of the scratch build that later matched release 1.1's layout
(run p19):

.. code-block:: text

   eco: spare spare_071_nor2_1, 74.2 um from the AOI21 and register
   eco: pins spare_071_nor2_1/A B Y and _60067_/Y changed; nets rerouted: _30532_ _30527_ _30529_ spare_071_lo
   detailed route: 0 markers left
   eco: abstract unchanged
   timing eco slow: setup 0.931, hold 0.223
   timing eco fast: setup 1.895, hold 0.101

One spare cell was used, ``spare_071_nor2_1``, and no cell was added,
removed, moved or resized. Its inputs left the tie net ``spare_071_lo``,
which still ties the cluster's other spares. The four nets above were
rerouted, on Metal1 to Metal4 with Via1 to Via3; Metal5 and the top metals
are unchanged. The fix's path into ``error_end`` has 6.5 ns of setup slack.

Sign-off ran on the fixed partition for the checks that the fix can touch.
Every one passed: ``frozen`` (base layers, ports, pins, pin order, outline
and the layers from Metal5 up unchanged; 0 cells added, removed, resized or
moved; 4 nets rerouted), ``equiv`` against the fixed RTL's synthesis,
``rtl``, ``structure``, ``size``, ``placement``, ``routing``, ``antenna``,
``lvs``, ``drc``, ``slack``, ``electrical`` and ``clocks``. The first run
stopped on ``size``, ``equiv`` and ``frozen``, because the fixed RTL's
synthesis was not yet a prerequisite of ``make signoff`` and ``layers`` had
listed the changed layers where it takes the unchanged ones; both were
mended and the three checks passed on a second run. The top, read again on
the fixed partition's views, passed ``frozen`` against the base's top with
0 changes on every item, and ``equiv`` and ``structure``.

The fix stage took 7 s of wall time. Laying the partition out again from
its floorplan to its final layout took about 26 minutes in release run f03, and a
full re-spin would also repeat both levels' sign-off.
