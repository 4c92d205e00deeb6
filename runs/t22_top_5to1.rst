.. ---------------------------------------------------------------------------
.. t22_top_5to1.rst : top layouts on the 5:1 outline, t22 to t27
.. ---------------------------------------------------------------------------

=====================================================
Runs t22 to t27: top layouts on the 5:1 outline
=====================================================

The top was laid out six times on the p15 partition while the outline, the
port band and the clock budgets of specification sections 9.2 and 10 were
settled. Each run went from synthesis to GDS in about eight minutes. From
t23 on, the top's RTL is that of commit ``aa20b41`` (first star without the
queued closures).

t22 was the first layout at 4.96:1. The trunk met its pin target once it was
balanced against the routed partition's clock pin load (0.076 pF instead of
0.016 pF, which had made the near taps 0.23 ns late) and aimed 0.2 ns under
1.6 ns. Sign-off's electrical and clock checks failed on wires that run round
the star RAM (slew 1.29 ns against 1.0 ns, clock slew 156 ps at the typical
corner), and the design review of the new floorplan found the gaps beside the
star RAM overflowed on global route (finding F3-1).

t23 widened the spine to the star RAM's width and two bus gaps. A branch of
the spine's tree then took flops on both sides of the star RAM and ran
1.5 mm round it, and the RAM's clock pin arrived at 3.206 ns (skew 0.797 ns).
t24 went back to the narrower spine, and t25 aimed the near partition pins
30 ps early. In t25 sign-off read 1.87 ns of slew on a chain of buffers that
setup repair had put on a tie net, which the flow's timer treats as a
constant and never repairs. t26 brought back the wider spine, kept flops out
of the whole corridor and removed the 983 buffers on tie nets, and t27 sized
the near taps again on the global routes.

.. table:: Top layouts, flow figures at the final stage

   =====  ==========================================  ========  ==============  =======  ==============  ========
   Run    Change                                      Overflow  Setup / hold    Skew     Partition pins  Star RAM
   =====  ==========================================  ========  ==============  =======  ==============  ========
   t22    4.96:1, port band, trunk on routed views    1,138     +1.215 / +0.062 0.307    1.567 - 1.607   2.592
   t23    new RTL, spine with bus gaps, slew 0.65     779       +0.547 / +0.059 0.797    1.677 - 1.711   3.206
   t24    spine by area again                         2,485     +0.931 / +0.066 0.301    1.657 - 1.713   2.703
   t25    near pins aimed 30 ps early                 2,726     +0.253 / +0.031 0.378    1.669 - 1.699   2.850
   t26    bus gaps, corridor blockage, tie buffers    20        +1.227 / +0.071 0.217    1.604 - 1.676   2.677
   t27    near taps sized on global routes            17        +1.246 / +0.049 0.231    1.648 - 1.687   2.657
   =====  ==========================================  ========  ==============  =======  ==============  ========

Overflow is in tracks over the adjusted capacity after global route, times
are in ns at the slow corner (hold at the fast corner), and skew is across
both levels. t27 is the layout of the release. Its die is 7848.00 x
1568.70 um (5.00:1, 12.31 mm2), its stripe port buffers and hold cells lie
within 54 um of their ports, and its plain channels are 39.84 um.

Sign-off ran every check but the bench, coverage, mutants and gate
simulation on t22 and on t25. On t25 all passed but ``electrical`` (the tie
net), which t26 removed. Both runs were stopped or superseded before DRC
and LVS completed on t22. t23, t24, t26 and t27 were judged by the flow's
reports only, and t27 by the release run.
