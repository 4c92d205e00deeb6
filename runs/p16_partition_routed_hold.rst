.. ---------------------------------------------------------------------------
.. p16_partition_routed_hold.rst : partition hold repaired on extracted wires
.. ---------------------------------------------------------------------------

==================================================
Run p16: partition hold repaired on extracted wires
==================================================

Release run f01 failed the own flat timing at the fast corner on the
accumulator SRAMs' data inputs (-0.011 ns, in the flat top and in the
partition timed alone), where the partition's hold had been repaired with a
0.10 ns margin before detailed routing and the routes took it to 0.022 ns.
The partition's detailed-route stage now repairs hold again on the extracted
wires with the same margin, and routes the repair incrementally.

Both levels were laid out again in a scratch build from the commit after the
release with that change alone. The partition was then extracted and timed
by sign-off (``--only parasitics,slack``) and by the own flat timing of the
partition alone. The top was laid out on it but not extracted or timed flat.

.. table:: Partition hold at the fast corner

   ================================  ==========  ==========
   Reading                           f01         p16
   ================================  ==========  ==========
   Flow, final stage (ns)            +0.022      +0.102
   Sign-off, worst of both modes     +0.015      +0.036
   Own flat timing, partition alone  -0.011      +0.071
   Setup slack, slow, sign-off (ns)  +0.835      +0.835
   ================================  ==========  ==========

The top on p16 finished its own flow at +1.278 ns of setup and +0.063 ns of
hold. Not run on p16: the whole sign-off of either level, the flat timing of
the top with the partition's new parasitics, and the rest of the own checks.
The ``flat_hold`` miss therefore stays listed until ``make signoff`` runs on
this flow.
