.. ---------------------------------------------------------------------------
.. r01_live_labels.rst : choice of LIVE_LABELS from cell counts and bench
.. ---------------------------------------------------------------------------

==========================================
Run r01: LIVE_LABELS against size and cases
==========================================

The plan sets ``LIVE_LABELS`` within 64 to 192 to come nearest the estimate of
16,000 cells per partition. The partition was synthesized at four values on the
same RTL (runs p09 and p10 of the partition flow), and the bench was run at 64
on the RTL of commit d2c5e20.

.. table:: Synthesized partition against LIVE_LABELS

   ===========  ==============  ======================  ==========================
   LIVE_LABELS  Cells           Ratio to the estimate   Bench (twelve runs)
   ===========  ==============  ======================  ==========================
   64           28,446          1.78                    first_star, blanking fail
   96           32,953          2.06                    not run
   128          38,043          2.38                    all pass
   192          47,823          2.99                    not run
   ===========  ==============  ======================  ==========================

At 64 labels two runs fail with the overflow flag set on their list:

.. code-block:: text

   fail run/test=first_star: MISMATCH first_star: frame 0: ERRORS 0x08 after its list, expected 0x00
   fail run/test=blanking: MISMATCH blanking: frame 0: ERRORS 0x08 after its list, expected 0x00

Both runs hold cases of the design review: DR-1 leaves 256 regions open at the
last line (64 per stripe, with the labels withheld after folding on top), and
DR-9 puts 128 single-pixel regions on one line of one stripe. A partition with
64 labels cannot hold either without overflow.

Decision
========

``LIVE_LABELS`` stays at the planned 128. No value in the accepted range comes
within 1.7 times the estimate, so the estimate is corrected to the measured
count instead, as the plan allows, and the review's cases keep the capacity
they were written for. The count at 128 passes the sign-off size bar
(1.5 times the locked 32,000 cells).
