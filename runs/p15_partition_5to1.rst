.. ---------------------------------------------------------------------------
.. p15_partition_5to1.rst : partition on the taller outline
.. ---------------------------------------------------------------------------

==========================================
Run p15: partition on the taller outline
==========================================

The partition was laid out again at 1637.76 x 1350.72 um (was 1898.40 x
1165.08 um), with the same synthesis (35,605 cells, 6,262 flops), for a die
of about 5:1 (specification, section 10.2). The floorplan rules placed the
macros as before, with the accumulator columns 185 um lower. The whole flow
took about five minutes.

The first detailed route left two Metal2 spacing markers at x = 129.02 um,
where stubs from pins of the rotated ``u_accum_ram0`` jog to their tracks.
The stub repair moved one. The other stub's track run ends in a via, so it
could not move, and the route ECO now destroys the wires of each net of a
marker left and routes them again on their guides, which left none.

::

   eco: net9350 kept at its pin height 981.85 um, jog to 981.96 um removed
   detailed route: 1 markers left after the stub repair
   eco: 2 nets rerouted: _00985_ net9301
   detailed route: 0 markers left after the reroute

The table compares the flow's and sign-off's figures with p14. Sign-off ran
every check but those of the bench, coverage, mutants and gate simulation
(``stripe_n2``), and all 23 passed.

.. table:: Partition figures

   ===============================  ==============  ==============
   Figure                           p14             p15
   ===============================  ==============  ==============
   Outline (um)                     1898.40x1165.08 1637.76x1350.72
   Die area (um2)                   2,211,788       2,212,155
   Setup slack, slow, sign-off (ns) +1.087          +0.835
   Hold slack, fast, sign-off (ns)  +0.042          +0.015
   Hold cells, share of area        0.45%           0.32%
   Power, typical (mW)              46.6            46.9
   Static IR drop                   0.05%           0.055%
   DRC, LVS                         pass            pass
   ===============================  ==============  ==============

The thinner hold margin lies on the accumulator SRAM inputs (review finding
F3-6). Not run here: the bench, coverage, mutants and gate simulation, which
the release run repeats on the same layout.
