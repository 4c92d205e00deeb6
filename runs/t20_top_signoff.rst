.. ---------------------------------------------------------------------------
.. t20_top_signoff.rst : top layout and whole sign-off run
.. ---------------------------------------------------------------------------

=======================================
Run t20: top layout and whole sign-off
=======================================

The top was built from synthesis to GDS against the views of the p13
partition, with the flow of commit ``d2280b7``, and the whole sign-off
command ran on it with ``--record`` (``top_full``, eight jobs, 45 minutes).
It ended ``SIGNOFF OPEN``: 29 checks passed, and the only open one is
``levels``, because the partition's own whole run (p13) had failed its mutant
bar.

1. Layout
=========

Synthesis gave 23,656 cells against the partition's Liberty view. The die is
9021.12 x 1341.90 um, with 39.84 um channels. The table compares the flow's
figures with sign-off's.

.. table:: Top figures

   ==================================  ==============  ==============
   Figure                              Flow            Sign-off
   ==================================  ==============  ==============
   Setup slack, slow (ns)              +0.696          +0.745
   Hold slack, fast (ns)               +0.036          +0.043
   Hold cells, share of cell area      1.21%           n/a
   Global route overflow (edges)       29              n/a
   Router and DRC violations           0               0
   Static IR drop                      n/a             0.02%
   Power, workload run (mW)            n/a             203
   ==================================  ==============  ==============

Before this layout, two faults of the flow were found and mended. The stage
report took the last path group's slack and so hid a -5.7 ns group, which
the freed scan enable timed from its pix_clk input delay into the APB chain.
That branch is now left out of the flow's timing. Sign-off's antenna check
found one 1.1 mm Metal3 run along the north margin into
``u_stripe3/pix_line_in`` at a ratio of 1,050, which the flow had passed
because the partition abstract gives the pin's gate area on Metal5 only. The
flow now reads a copy of the abstract without that layer, and its repair
bridged the run beside the pin. Shift mode holds both resets inactive, since
sign-off bounds every max_delay at the 8.7 ns period.

2. Sign-off
===========

::

   PASS  slack        42 of 42 items passed, 218 s
   PASS  electrical   19 of 19 items passed, 215 s
   PASS  gatesim      24 of 24 items passed, 1810 s
   PASS  mutants      2 of 2 items passed, 2675 s
         all 27 of 30 caught (90 %), control 16 of 20 (80 %)
   FAIL  levels       sce_stripe: build/signoff_runs/stripe_full/report.json says FAIL
   SIGNOFF OPEN sce_top (not signed off): 29 passed; open: levels

Coverage was 98.4% of lines and 97.4% of branches, and the twelve runs took
120 s. The mutant and gate-level runs used the scenes before commit
``06ec969``, which later extended seams, sky and resets.

Not run: DRC with the kit's extra rules (set false for a 12 mm2 die), and
density.
