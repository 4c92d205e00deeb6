.. ---------------------------------------------------------------------------
.. f01_release.rst : make signoff from a clean checkout, release 1.0
.. ---------------------------------------------------------------------------

================================================
Run f01: make signoff from a clean checkout
================================================

``make signoff`` ran once from a clean clone of commit ``62cc94c`` with
``build/`` linked to an empty folder. It built both levels from their sources
to GDS (the partition as p15 and the top as t27, both repeated exactly), ran
the sign-off command on each level with ``--release`` on twelve jobs, and
then the scan shift, TopMetal2, reset and bench-case checks, the own checks,
the hand-off views and the integration notes' tables. It took 144 minutes in all,
of which the partition's sign-off took about an hour and the top's about 40
minutes, with CI running beside it for part of the time.

::

   SIGNOFF PASS sce_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sce_top: 31 passed; not applicable: frozen, rebuilt, faults
   flat timing: FAIL hold WNS -0.011 ns
   checks: 7 passed, 2 failed            (make signoff-own)
   checks: 13 passed, 1 failed           (make signoff, after the two sign-off runs)

Both release runs passed every check, DRC with the kit's main rules included
(a release of over 10,000 cells leaves the extra rules out), and the record
check found every main figure within 2% of ``runs/signoff.csv``. The table
gives the release figures.

.. table:: Release figures

   ================================  ====================  ====================
   Figure                            ``sce_stripe``        ``sce_top``
   ================================  ====================  ====================
   Setup slack, slow (ns)            +0.835                +1.274
   Hold slack, fast (ns)             +0.015                +0.049
   Mutants, all modules              28 of 30              27 of 30
   Mutants, control logic            15 of 20              16 of 20
   Lines, branches covered           98.6%, 97.5%          98.5%, 97.5%
   Static IR drop, VDD and VSS       0.055%, 0.048%        0.538%, 0.807%
   Power, typical (mW)               46.9                  203.9 with partitions
   Die area (um2)                    2,212,155             12,311,158
   Synthesis cells                   35,605                23,381
   First star, worst bench frame     1,306 cycles          1,306 cycles
   ================================  ====================  ====================

The partition's surviving mutants are 12 (label RAM port B enable, an
equivalent mutant) and 20 (seam key age compare, caught only by the partition
bench, which a release does not count), and in control 93, 99, 108, 109 and
110. The top's are 12 (``u_control.since_apply``), 23 (a divider step bit)
and 30 (a seam key state bit of ``u_stripe0``), and in control 95, 104, 106
and 107. All are within the bars of 26 of 30 and 14 of 20.

The own flat timing failed at the fast corner on the accumulator SRAMs' data
inputs, in the flat top and in the partition timed alone:

::

   u_stripe0/u_region_path.u_run_accum.p3_data[92] -> u_stripe0/u_region_path.u_accum_ram1.u_macro/A_DIN[28]
   data arrival 1.517 ns, required 1.528 ns (library hold 0.382 ns), slack -0.011 ns

Sign-off reads +0.015 ns on the same path. The partition's hold was repaired
with a 0.10 ns margin before detailed routing, and the detailed routes took
it to 0.022 ns in the flow's own reading (review finding F3-6). The miss is
listed in ``signoff/pending`` (``flat_hold``), and the design is not signed
off.

The own checks gave the figures below on the release layouts.

.. table:: Own checks on the release layouts

   ==========================================  ========================================
   Check                                       Result
   ==========================================  ========================================
   Flat timing, slow                           setup +0.715 ns, hold +0.146 ns, PASS
   Flat timing, fast                           setup +3.325 ns, hold -0.011 ns, FAIL
   Clock report, slow                          insertion 2.95 ns, skew 0.248 ns, PASS
   Partition clock pins                        1.618 to 1.631 ns, spread 13 ps (49 ps fast)
   Hold cells                                  0.45% partition, 1.14% top
   Layout targets                              5.00:1, channels 39.84 um, port cells
                                               within 55.5 um, seam records 2 cycles
   Scan shift                                  21 chains at the top, 4 in the partition
   Hand-off views                              pin lists agree (203 and 257 signals)
   Clock arrival, slow and fast                every partition and SRAM clock pin inside
                                               its budget, PASS
   ==========================================  ========================================

The worst path of each partition-to-top crossing group at both corners, in
the placed context, is given in the integration notes (generated from this
run's flat timing):

.. table:: Worst crossing paths in the placed context (ns)

   ================================  ==============  ==============  ==============  ==============
   Port group                        Setup, slow     Hold, slow      Setup, fast     Hold, fast
   ================================  ==============  ==============  ==============  ==============
   Stripe (pixel) inputs             +3.273          +0.323          +4.272          +0.106
   Tile medians                      +3.992          +0.702          +6.765          +0.228
   Seam records, region closures     +4.095          +0.942          +6.778          +0.311
   Record credits                    +4.185          +1.349          +6.975          +0.420
   Status                            +4.187          +0.761          +6.813          +0.258
   Background                        +3.933          +0.588          +6.923          +0.165
   Configuration                     +3.141          +1.058          +6.560          +0.355
   Seam contacts (edge bits)         +4.788          +0.801          +7.052          +0.254
   Reset                             +2.831          +2.137          +6.137          +0.735
   Scan                              +2.748          +0.451          +4.932          +0.143
   ================================  ==============  ==============  ==============  ==============

Every crossing meets both checks. The only flat miss lies inside the
partitions.

Not run: the kit's extra DRC rules at a release (both levels), density
(no fill), and the drop from the chip's pads to the block's ring.
