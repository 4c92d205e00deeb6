.. ---------------------------------------------------------------------------
.. p17_closure_layouts.rst : layouts on the changed closure unit
.. ---------------------------------------------------------------------------

=====================================================
Runs p17 and t28: layouts on the changed closure unit
=====================================================

The closure unit changed (run b03) and the record rules became RTL
assertions, so both levels were laid out again in a scratch build from the
RTL of commit ``f4c5d4b`` before the release. Synthesis removes the
assertions and their registers: the partition has 35,817 cells with 6,270
registers after synthesis (35,605 and 6,262 before), the eight new registers
being the flush's lap counter. Sign-off then ran on both levels with
``--record`` for the checks that give the main figures (size, placement,
routing, power, slack, constraints, exceptions and the bench), so that the
release compares with these layouts.

Two faults came out of it. The partition's sign-off routing check found one
Metal2 short beside the address pins of ``u_accum_ram0``:

.. code-block:: text

   fail shorts: 1 shorts: net8784 to net8785 on Metal2 at 129.600 684.080 um

The pins ``A_BIST_ADDR[2]``, ``A_BIST_ADDR[5]`` and ``A_ADDR[5]`` sit at a
pitch of 0.51 um, which the Metal2 tracks miss. The route ECO stage rerouted
the marker's two nets once, left the marker, and let the layout through. The
stage now reroutes in up to three rounds, from the second one with the nets
of every pin within a widening window, another router seed and wires off the
tracks. Where a marker still lies between two tie nets that each hold one
macro pin at the same constant, the second pin joins the first net and its
tie cell is removed. It fails on any marker left. Run p18 repeated the
partition with that stage: the three rounds left the marker, and joining
``A_BIST_ADDR[5]`` to the tie net of ``A_BIST_ADDR[2]`` cleared it.

The top's sign-off read +0.026 ns of fast hold into the star RAM's data
inputs, from ``u_star_list.u_heap.value[5]`` to ``A_DIN[5]``, where the flow
read +0.033 ns. The top repaired hold after routing with a margin of only
0.03 ns, against 0.10 ns in the partition. Run t29 repeated the top with
0.10 ns: 43 hold buffers were added, and the flow reads +0.100 ns and
sign-off +0.103 ns.

.. table:: Timing of the scratch layouts, fast hold and slow setup (ns)

   =====================================  ============  ============
   Reading                                Hold          Setup
   =====================================  ============  ============
   p17 partition, flow                    +0.102        +0.977
   p17 partition, sign-off                +0.042        +1.023
   t28 top, flow                          +0.033        +1.298
   t28 top, sign-off                      +0.026        +1.319
   p18 partition, flow                    +0.102        +0.977
   t29 top, flow                          +0.100        +1.298
   t29 top, sign-off                      +0.103        +1.319
   =====================================  ============  ============

The record of both levels was written from p17 and t28, and the top's
placement and slack figures again from t29. The top's power check did not
run in the recording run, since it needs the partition's full sign-off
report, so the top's power figure stays that of t21. Not run on these
layouts: the rest of sign-off and the own checks, which the release run
covers.
