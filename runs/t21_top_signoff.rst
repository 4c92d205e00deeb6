.. ---------------------------------------------------------------------------
.. t21_top_signoff.rst : top sign-off with the passing partition
.. ---------------------------------------------------------------------------

================================================
Run t21: top sign-off with the passing partition
================================================

The whole sign-off command ran again on the unchanged t20 layout, after the
partition had passed its own run (p14) and the bench had been extended
(commit ``06ec969``), with twelve jobs and ``--record`` (``top_full``,
32 minutes). It ended ``SIGNOFF PASS``: 30 checks passed, and frozen,
rebuilt, faults and record were not applicable.

::

   PASS  gatesim      24 of 24 items passed, 1171 s
   PASS  mutants      2 of 2 items passed, 1899 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS sce_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The table compares the two runs of the same layout.

.. table:: Top sign-off figures

   ==============================  ==============  ==============
   Figure                          t20             t21
   ==============================  ==============  ==============
   Verdict                         OPEN (levels)   PASS
   Setup slack, slow (ns)          +0.745          +0.745
   Hold slack, fast (ns)           +0.043          +0.043
   Mutants, all modules            27 of 30        27 of 30
   Mutants, control logic          16 of 20        16 of 20
   Lines, branches covered         98.4%, 97.4%    98.5%, 97.5%
   Bench runs (s)                  120             126
   ==============================  ==============  ==============

Not run: DRC with the kit's extra rules (set false for a 12 mm2 die), and
density. The own checks of o02 ran on this layout's parasitics from t20,
which are the same extraction of the same DEF.
