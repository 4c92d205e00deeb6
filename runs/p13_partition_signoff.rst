.. ---------------------------------------------------------------------------
.. p13_partition_signoff.rst : partition layout and whole sign-off run
.. ---------------------------------------------------------------------------

==============================================
Run p13: partition layout and whole sign-off
==============================================

The partition was built again from synthesis to GDS on the RTL of commit
``ed66ee0``, which fixes the neighbour-abort fault and packs the seam
register arrays, with the flow of ``9746759``: cut resistances from the kit's
technology LEF, and diodes in the antenna rounds after the first. The whole
sign-off command then ran on it with ``--record`` (``stripe_full``, seven
jobs, 91 minutes).

1. Layout
=========

Synthesis gave 35,605 cells with 6,262 registers, and the 1898.40 x
1165.08 um outline is 53.8% full. The table compares the flow's figures with
sign-off's.

.. table:: Partition figures at the slow corner unless stated

   ==================================  ==============  ==============
   Figure                              Flow            Sign-off
   ==================================  ==============  ==============
   Setup slack, func (ns)              +1.070          +1.087
   Hold slack, func, fast (ns)         +0.047          +0.042
   Hold slack, shift, fast (ns)        n/a             +0.048
   Mean register clock arrival (ns)    1.145           1.089
   Register clock skew (ns)            0.116           0.124
   Hold cells, share of cell area      0.12%           n/a
   Global route overflow (edges)       4               n/a
   Router and DRC violations           0               0
   Static IR drop                      n/a             0.05%
   Power, workload run (mW)            n/a             46.6
   ==================================  ==============  ==============

One Metal3 net into an accumulator SRAM's output register stayed over the
antenna ratio (317 against 200) through five rounds of bridges, because the
router took each bridge out again. With diodes from the second round on,
the route was clean after three rounds.

2. Sign-off
===========

Every check passed but ``mutants``, and the run ended ``SIGNOFF FAIL``. The
``rtl`` check now pairs every register: 43 of 19,971 compare points (the
labeller's product register) rest on 20,000 random cycles, the rest is
proved. Gate simulation passed all 24 items, twelve runs from four starts
on the synthesized and the routed netlist. Coverage reached 98.6% of lines
and 97.5% of branches.

::

   FAIL  mutants      1 of 2 items passed, 5476 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS  gatesim      24 of 24 items passed, 4401 s
   PASS  rtl          7 of 7 items passed, 1843 s
   PASS  drc          3 of 3 items passed, 2712 s

The mutant draw caught 15 of 20 in control logic (75%, bar 70%) but only 24
of 30 over all modules. The six survivors lie in the labeller's merge, the
histogram's ready output, the label RAM's port B enable, the seam key age
compare, the median scan's busy flag and a key slot's clear. They stand in
``signoff/pending`` until the bench reaches them.

Not run: DRC with the kit's extra rules, and density.
