.. ---------------------------------------------------------------------------
.. f02_release.rst : make signoff from a clean checkout, release 1.0.1
.. ---------------------------------------------------------------------------

================================================
Run f02: make signoff from a clean checkout
================================================

``make signoff`` ran once from a clean clone of commit ``d16f581`` with
``build/`` linked to an empty folder. It built both levels from their sources
to GDS, ran the sign-off command on each level with ``--release`` on twelve
jobs, and then the scan shift, TopMetal2, reset, bench-case and record-rule
checks, the own checks, the hand-off views and the integration notes' tables.
It took 158 minutes, with CI on the same commit running beside it at low
priority for most of that time.

::

   SIGNOFF PASS sce_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS sce_top: 31 passed; not applicable: frozen, rebuilt, faults
   checks: 7 passed, 0 failed            (make signoff-own)
   checks: 15 passed, 0 failed           (make signoff, after the two sign-off runs)

Both release runs passed every check, DRC with the kit's main rules included,
and the record check found every main figure within 2% of
``runs/signoff.csv``, recorded from runs p17, t28 and t29 on the same RTL and
flow. The layouts repeat those runs except for the partition's Metal1
obstruction round the SRAMs, which came after p18.

.. table:: Release figures

   ================================  ====================  ====================
   Figure                            ``sce_stripe``        ``sce_top``
   ================================  ====================  ====================
   Setup slack, slow (ns)            +1.023                +1.319
   Hold slack, fast (ns)             +0.042 (shift mode)   +0.103
   Mutants, all modules              28 of 30              27 of 30
   Mutants, control logic            15 of 20              16 of 20
   Lines, branches covered           98.5%, 97.5%          98.5%, 97.5%
   Static IR drop, VDD and VSS       0.055%, 0.055%        0.535%, 0.803%
   Power, typical (mW)               46.7                  204.1 with partitions
   Die area (um2)                    2,212,155             12,311,158
   Synthesis cells                   35,813                23,327
   First star, worst bench frame     1,306 cycles          1,306 cycles
   ================================  ====================  ====================

The partition's surviving mutants are 12 (label RAM port B enable, an
equivalent mutant) and 20 (seam key age compare), and in control 93, 99,
108, 109 and 110. Mutants 20 and 109 are caught by the partition bench, which
a release does not count. The top's are 11 (``u_control.since_apply``), 23 (a
divider step bit) and 30 (a seam key state bit of ``u_stripe0``), and in
control 95, 103, 105 and 106.

The own flat timing reads both revisions of the standard-cell Liberty at both
corners, and every reading passed:

.. table:: Flat timing in the placed context (ns)

   =====================================  ==========  ==========  ==========  ==========
   Reading                                Setup,      Hold,       Setup,      Hold,
                                          slow        slow        fast        fast
   =====================================  ==========  ==========  ==========  ==========
   Top with partitions, kit's Liberty     +0.934      +0.232      +3.302      +0.080
   Top with partitions, sign-off's        +1.070      +0.257      +3.386      +0.101
   Partition alone, kit's Liberty         +0.934      +0.232      +1.962      +0.086
   Partition alone, sign-off's            +1.023      +0.257      +1.972      +0.101
   =====================================  ==========  ==========  ==========  ==========

Sign-off's figure for the partition's hold, +0.042 ns, is that of the shift
mode (``edge_left_nbr_in`` to ``nbr_left``), which the own flat timing does
not time. Its functional hold is +0.101 ns, equal to the own reading with the
same library.

.. table:: Own checks on the release layouts

   ==========================================  ========================================
   Check                                       Result
   ==========================================  ========================================
   Clock report, slow                          insertion 2.94 ns, skew 0.263 ns, PASS
   Partition clock pins                        1.590 to 1.619 ns, spread 29 ps (54 ps
                                               fast, reported and not judged)
   SRAM clock pins                             every pin 0.22 to 0.28 ns inside its
                                               2.8 ns budget
   Hold cells                                  0.51% partition, 1.22% top
   Layout targets                              5.00:1, channels 39.84 um, port cells
                                               within 54.1 um, seam records 2 cycles
   Scan shift                                  21 chains at the top, 4 in the partition
   Hand-off views                              pin lists agree
   Clock arrival, slow and fast                PASS
   ==========================================  ========================================

The worst path of each partition-to-top crossing group at both corners, in
the placed context and with the kit's Liberty, is given below from the
integration notes' generated table.

.. table:: Worst crossing paths in the placed context (ns)

   ====================================  ==============  ==============  ==============  ==============
   Port group                            Setup, slow     Hold, slow      Setup, fast     Hold, fast
   ====================================  ==============  ==============  ==============  ==============
   Pixel inputs                          +3.199          +0.477          +4.225          +0.122
   Reset                                 +1.892          +2.510          +5.847          +0.933
   Configuration                         +2.961          +1.009          +6.475          +0.351
   Background, inputs                    +4.419          +0.586          +6.990          +0.191
   Background, outputs                   +4.221          +1.084          +6.861          +0.319
   Tile medians                          +4.363          +0.996          +6.910          +0.298
   Seam contacts, inputs                 +4.722          +1.075          +7.116          +0.347
   Seam contacts, outputs                +4.605          +1.050          +6.967          +0.307
   Seam records and region closures      +3.568          +0.842          +6.658          +0.236
   Record credits                        +4.226          +0.843          +6.937          +0.289
   Status                                +3.762          +1.103          +6.697          +0.335
   Scan, inputs                          +2.758          +0.633          +4.999          +0.209
   Scan, outputs                         +3.146          +1.195          +5.145          +0.404
   ====================================  ==============  ==============  ==============  ==============

Every crossing meets both checks.

The kit's extra DRC rules ran on the same layouts with ``--only drc`` and
their own output folders, since a release of this size leaves them out: at
the top, beside the release run's own sign-off of the top (``make signoff-drc-extra``, six jobs, partitions
as black boxes checked by their own run) they passed in 50 minutes, and in
the partition (a run that is no release takes them by default) they passed in
21 minutes. ``make signoff-drc-extra`` now runs both.

Not run: density (no fill) and the drop from the chip's pads to the block's
ring.
