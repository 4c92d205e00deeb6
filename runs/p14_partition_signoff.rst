.. ---------------------------------------------------------------------------
.. p14_partition_signoff.rst : partition sign-off with the extended bench
.. ---------------------------------------------------------------------------

===============================================
Run p14: partition sign-off, extended bench
===============================================

The whole sign-off command ran again on the p13 layout, unchanged, after
commit ``06ec969`` had extended the seams, sky and resets scenes and the
reset checks of the bench for the partition's surviving mutants
(``stripe_full``, eight jobs, 75 minutes, ``--record``). It ended
``SIGNOFF PASS``, with 28 checks passed and the others not applicable.

.. table:: Mutant draw of the partition, same draw in both runs

   ====================  ==============  ==============
   Draw                  p13             p14
   ====================  ==============  ==============
   All modules           24 of 30        28 of 30
   Control logic         15 of 20        15 of 20
   ====================  ==============  ==============

Two survivors of the full draw remain. One ties the label RAM's port B
enable to 1, which only writes the held word to the held address again. The
other inverts one bit of the seam key age compare, which changes which key a
merge keeps and the order inside its LINK record, and the top joins the same
union either way. The bench has no check at the partition's record port that
would see that order.

Every other figure equals p13's: setup +1.087 ns at the slow corner, hold
+0.042 ns at the fast one, 98.6% of lines and 97.5% of branches covered, and
the twelve runs took 144 s. The top's ``levels`` check, run alone on this
report, passed.

Not run: DRC with the kit's extra rules, and density.
