.. ---------------------------------------------------------------------------
.. t19_top_electrical.rst : top slew, port buffer and shift recovery fixes
.. ---------------------------------------------------------------------------

=====================================================
Run t19: top slew, port buffers and shift recovery
=====================================================

The first full sign-off of the top (t18) failed three items of its own
level: eight pins over the 1.0 ns slew limit at the slow corner, eight
stripe input ports with no buffer before the partition, and shift-mode
recovery from ``pix_rst_n`` into the APB side's pixel-active flag. This run
took the top again from its floorplan to its final layout, on the netlist
and partition views of t18, with the fixes below, and ran sign-off's
``electrical`` and ``slack`` groups on the result.

1. Causes
=========

The flow's wire values come from the open platform, which gives each cut
2 ohm. The kit's technology LEF states 20 ohm for Via1 to Via4, 4 ohm for
TopVia1 and 2.2 ohm for TopVia2, and sign-off extracts with those. The
flow now reads the cut values from the LEF after the platform's values, at
every stage and at both levels.

The slew misses that remained after that lay on the scan enable's buffer
tree. The functional constraints hold ``scan_en`` at 0, so the flow's
timer gave that tree no slews, and repair never saw it. Sign-off reads
1.274 ns on an inverter pair that the setup repair had placed in the
corridor. From the clock tree on, the flow now releases the case analysis
on ``scan_en``, so its tree is repaired for slew and the shift paths for
hold, and the enable is timed against the functional clock from its input
delay. A corridor wire from a partition output also read 0.93 ns in the
flow and 1.05 ns at sign-off, whose slow corner carries 12% more wire
capacitance than the nominal rules. The routed repair acts only where the
limit is broken, so it now works to a limit of 0.85 ns.

Placement had kept the stripe ports out of ``buffer_ports``, and setup
repair removed the buffers that later repair had put on two of each
stripe's ports. Every input port now gets its buffer, and the 60 stripe
port buffers are kept from repair. They sit in the corridor, 1.2 mm below
their ports, as the hold cells of those ports did already.

In shift both clocks run at 40 ns, and the test mode takes ``pix_rst_n``
past its synchroniser. The shift constraints still bounded the crossings
at the functional 8.70 ns, from which the port's 10 ns input delay alone
was already over. The bound is now one period of the receiving clock.

2. Result
=========

The table compares sign-off's figures on the two layouts.

.. table:: Sign-off electrical and slack groups

   ==============================  =================  =================
   Item                            t18                t19
   ==============================  =================  =================
   Slew over 1.0 ns, slow corner   7 pins, 1.290 ns   none
   Unbuffered input ports          8                  none
   Recovery, shift, slow corner    -6.624 ns          met
   Setup slack, func, slow (ns)    +1.064             +0.737
   Hold slack, fast (ns)           +0.035             +0.071
   ==============================  =================  =================

The flow's own figures after routing were +0.830 ns setup at the slow
corner and +0.058 ns hold at the fast one, with 1.24% of the cell area in
hold cells. Detailed routing left five loops of wire that the router does
not count as violations. The channels between the partitions are now 83
sites (39.84 um). A trial partition layout with the LEF's cut values
reached +0.736 ns setup and +0.065 ns hold in the flow.

Not run on this layout: every other sign-off group, the GDS and the own
checks. It was built on the partition views of t18, which the RTL changes
that follow replace.
