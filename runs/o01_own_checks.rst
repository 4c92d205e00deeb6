.. ---------------------------------------------------------------------------
.. o01_own_checks.rst : flat timing, clock report and layout targets
.. ---------------------------------------------------------------------------

==========================================================
Run o01: flat timing, clocks and layout targets of sce_top
==========================================================

The routed top was timed flat with its four partitions, for the first time
with extracted parasitics on both levels. The partition is the sign-off run of
the routed partition (``layout/final.v`` and its SPEF at each corner). The top
is the routed database of ``build/sce_top/final`` (DEF and netlist of 17:00),
because the top's own sign-off output had not been written yet. Its SPEF was
extracted by ``scripts/extract_parasitics.tcl`` with the kit's nominal OpenRCX
rules, and the capacitance unit was scaled by 1.12 for the slow corner and
0.88 for the fast one. Liberty is the kit's own: the standard cells at
slow_1p08V_125C and fast_1p32V_m40C, the SRAMs at slow_1p08V_125C and
fast_1p32V_m55C. The mode is ``func`` with the top's SDC and propagated clocks.
The targets are ``make flat-timing``, ``clock-report`` and ``layout-targets``,
and ``make signoff-own`` runs them all with their bad inputs.

1. Flat timing
==============

The whole design meets setup and hold at both corners. The figures below
compare the partition timed alone against its own SDC with the flat top.

.. table:: Whole-design slack (ns)

   ===================  ==========  ==========  ==========  ==========
   Run                  Setup WNS   Setup TNS   Hold WNS    Hold TNS
   ===================  ==========  ==========  ==========  ==========
   Partition, slow      +0.844      0.000       +0.167      0.000
   Partition, fast      +1.951      0.000       +0.037      0.000
   Flat top, slow       +0.607      0.000       +0.167      0.000
   Flat top, fast       +2.972      0.000       +0.012      0.000
   ===================  ==========  ==========  ==========  ==========

The worst setup path of the flat top lies inside the merge unit
(``u_seam_merge.state[3]`` to a union's ``sum_ix[46]``). The worst fast hold
path ends on a landing slot flop of lane 2 through its scan input. Every
crossing of a partition pin is listed by pin in ``crossings.tsv``, and the
worst of each group is given below. Inputs include ``pix_rst_n``, whose
recovery checks reach all 5,455 reset flops.

.. table:: Worst crossing slack through the partition pins (ns)

   ===========  =========  ============  ===========  ============  ===========
   Instance     Pins       Setup, slow   Hold, slow   Setup, fast   Hold, fast
   ===========  =========  ============  ===========  ============  ===========
   u_stripe0    inputs     +1.801        +1.552       +3.610        +0.509
   u_stripe0    outputs    +3.024        +1.295       +5.079        +0.319
   u_stripe1    inputs     +2.356        +0.400       +3.892        +0.178
   u_stripe1    outputs    +3.632        +0.911       +5.355        +0.214
   u_stripe2    inputs     +2.524        +0.430       +3.961        +0.175
   u_stripe2    outputs    +3.938        +0.802       +5.436        +0.192
   u_stripe3    inputs     +1.793        +1.354       +3.593        +0.494
   u_stripe3    outputs    +2.647        +1.586       +4.943        +0.488
   ===========  =========  ============  ===========  ============  ===========

Two output pins carry no path, ``u_stripe0/edge_left_fg_out`` and
``u_stripe3/edge_right_fg_out``, because the image has no neighbour on those
sides and the top leaves them open. The script reports such pins apart and
fails on any other pin without a timed path.

1.1 Nets through partition pins
-------------------------------

The first run read each level's SPEF as sign-off describes it (the
partition's with ``read_spef -path``). OpenSTA then reported 810 partially
annotated drivers, one for each net through a partition pin, and 46 hops
failed hold at the fast corner:

.. code-block:: text

   u_stripe1/rec_data_out[16] -> u_record_path.g_lane[1].u_lane.land_data[16]   -0.100 (fast)
   u_stripe2/med_row_out[4]   -> u_median_table.med_entry[59]                    -0.099 (fast)

Each side of such a net saw only its own level's wire. On the first path
above the launching flop drove 22 fF, while the top's part of the net alone
holds 98 fF. ``scripts/stitch_spef.py`` therefore writes one SPEF per corner in
which each top net is joined to the partition's port net at the pin, with
coupling capacitance grounded as OpenSTA does by default. With it no driver is
partially annotated (241 unannotated drivers remain, all of them open SRAM
outputs and unused port bits), and the failures were an artefact of the split.

.. table:: Worst hold slack of the near partitions' outputs (ns)

   ====================  ===========  ===========
   Parasitics            Slow         Fast
   ====================  ===========  ===========
   Split by level        -0.067       -0.100
   Stitched at pins      +0.802       +0.192
   ====================  ===========  ===========

1.2 Liberty revision
--------------------

The partition alone gives +0.844 ns of setup slack on
``u_labeller.col2[2]`` to ``u_labeller.win_right[1]`` with the kit's Liberty
(revision 0.1.4). With the open flow's copy of the same library (revision
0.1.3), which the sign-off run reads, the same path gives +1.059 ns. The kit's
cells are slower by about 2.5%, so the sign-off slack overstates the margin by
about 0.2 ns on long paths.

2. Clock distribution
=====================

The clock report measures ``pix_clk`` from its port to every flop and SRAM
clock pin on the stitched parasitics. An arrival is the mean of the early and
late rise arrival, so the 5% derates cancel in the skew, and insertion is
judged on the late arrival. The plan's limits are judged at the slow corner.

.. table:: Clock figures of pix_clk

   ==========================================  ==========  ============  ====================  ====================
   Quantity                                    Target      Limit         Slow                  Fast
   ==========================================  ==========  ============  ====================  ====================
   Port to partition pin (ns)                  1.60                      2.14-2.17             0.87-0.93
   Spread across the four pins (ps)                        50            23                    54
   Partition pin to its flops, mean (ns)       1.40                      1.18                  0.47
   Spine flops, min / mean / max (ns)          3.0                       3.10 / 3.23 / 3.72    1.32 / 1.39 / 1.63
   Insertion, late, worst sink (ns)            3.0         5.1           3.93                  1.73
   Skew across partitions and top (ns)         0.35        0.70          0.619                 0.340
   Hold cells, share of the partition                      10%           0.39%                 0.39%
   Hold cells, share of the top                            10%           3.56%                 3.56%
   Worst clock-tree slew (ns)                                            0.580                 0.367
   ==========================================  ==========  ============  ====================  ====================

The partition pins see their clock 0.54 ns later than planned. The worst
clock slew of the tree is at the root buffer of each partition (0.58 ns at
``u_stripeK/clkbuf_0_pix_clk/A``), so the trunk's last stage drives the
partition's own wire from the pin to its root buffer, which the views that
the trunk was built against did not carry. The skew of 0.619 ns is within the
limit but nearly twice the target. It is set by the spine's latest flops at
3.72 ns against the partitions' earliest at 3.26 ns. The SRAM clock pins of
the spine arrive 0.17 ns (median RAM) and 0.26 ns (star RAM) after the
3.0 ns target. Those of the partitions arrive 0.28 to 0.33 ns before their
budget of pin arrival plus 1.4 ns.

At the fast corner the four partition pins spread by 54 ps, over the 50 ps
that the plan sets at the slow corner. It is reported and not judged.

No SDC of either level or mode sets ``set_max_transition -clock_path``, so the
tree slews are reported without a verdict. Slew does not depend on the mode,
so a limit added later is held against each corner's slews for each mode's
SDC.

3. Layout targets
=================

Utilization counts standard cells and SRAMs and leaves out fill, decap and tap
cells. The spine is the region between ``u_stripe1`` and ``u_stripe2`` over the
core height. Top cells outside it lie in the corridor.

.. table:: Layout targets

   =========================================  ============  ==================  ========
   Quantity                                   Target        Measured            Result
   =========================================  ============  ==================  ========
   Partition utilization, routed              54%           53.8%               report
   Spine utilization, placed (t09 database)   52%           55.1%               report
   Spine utilization, routed                  52%           60.5%               report
   Top cells outside the spine, routed                      16,917 um2          report
   Channel u_stripe0 to u_stripe1             at most 40    40.32 um            FAIL
   Channel u_stripe2 to u_stripe3             at most 40    40.32 um            FAIL
   Cells inside either channel                none          0                   pass
   Seam record, port flop to landing slot     at most 4     2 cycles            pass
   =========================================  ============  ==================  ========

The channels are 84 sites of 0.48 um, rounded up from 40 um to the site grid.
83 sites (39.84 um) would meet the bound. The seam latency comes from a short
simulation of the lane's landing unit (``tests/fixtures/seam_landing_tb.sv``,
Verilator) with SEAM, LINK, KEY_END and FRAME_MAX records. The RTL is also
read to confirm that ``rec_valid``, ``rec_last`` and ``rec_data`` run from
each partition's port to its lane without logic or registers in between.

4. Bad inputs
=============

Each check was seen to fail on a bad input, listed below.

.. table:: Bad inputs

   ==================  ===================================================  ==========================================
   Target              Bad input                                            Seen
   ==================  ===================================================  ==========================================
   flat-timing-bad     slow partition SPEF, C_UNIT 1.12 raised to 56 pF     negative setup and hold slack, exit 1
   clock-report-bad    added SDC limiting clock-path slew to 50 ps          clock-path slew over the limit, exit 1
   layout-targets-bad  a top cell moved into the west channel               one cell in the channel, exit 1
   layout-targets-bad  landing flops three cycles late in an RTL copy       5 cycles against 4, exit 1
   ==================  ===================================================  ==========================================

5. Not checked
==============

* The ``shift`` mode and the typical corner were not timed flat.
* The top's SPEF is this run's own extraction. The via resistances that
  sign-off sets on the technology were not set, and the corners scale
  capacitance only.
* The top's own sign-off output (``build/signoff_runs/top_full``) did not exist.
  ``make own-inputs`` takes it in place of the routed database once it does.
* ``make signoff-own`` was not run end to end. Each of its steps was run on
  its own, and it fails while the channels stay at 40.32 um.
