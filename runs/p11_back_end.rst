.. ---------------------------------------------------------------------------
.. p11_back_end.rst : partition clock tree, routing, GDS and sign-off
.. ---------------------------------------------------------------------------

====================================================
Run p11: partition clock tree, routing and sign-off
====================================================

The partition was taken from placement to GDS with the new back-end stages
(``make stripe-back-end``), on the RTL whose region path was reworked for
simulation speed. That netlist synthesizes to 35,952 cells with 6,260
registers, and the unchanged outline of 1898.40 x 1165.08 um is now 47% full
at the floorplan and 54% after placement and repair. Every stage ran on
eight threads and took one to two minutes, detailed routing included.

1. Clock tree
=============

The tree was built at the slow corner with leaf clusters of eight sinks, a
clock-pin slew aim of 0.20 ns and a skew bound of 0.20 ns. The constraints
were then read again with the tree in place, so that the port budgets count
from the mean register arrival, and setup and hold were repaired with the
slow and fast libraries loaded. Hold was repaired to a margin of 0.10 ns,
which the SRAM input pins need. The table gives the tree as built and as
routed.

.. table:: Clock tree at the slow corner

   ==================================  ==============  ==============
   Figure                              After CTS       Extracted
   ==================================  ==============  ==============
   Mean insertion, registers (ns)      1.201           1.084
   Register spread (ns)                0.088           0.160
   SRAM clock pins (ns)                1.144 to 1.162  0.990 to 1.042
   Fast corner mean insertion (ns)     0.546           0.463
   Hold cells (um2)                    2,217           n/a
   Hold cells, share of cell area      0.31%           n/a
   ==================================  ==============  ==============

The plan allowed 1.4 ns of insertion and 10% of the cell area for hold
cells. The tree builder reported 234.5 ps between registers over all edges
and derates, inside its bound.

2. Routing
==========

Global routing used the layer adjustments of the placement stage (0.65 on
Metal2, 0.5 on Metal3, 0.15 above). One gcell edge on Metal5 exceeds its
adjusted capacity by one track and has free tracks. Three antenna
violations on the guides were repaired with diodes. Detailed routing on
Metal1 to Metal5 left 38 nets over the antenna ratio (up to 525 against
200 on Metal4), which one round of repair on the real wires and a second
route cleared.

Two Metal2 spacing markers remained beside the west accumulator SRAM, as
the router reported:

::

   violation type: Metal Spacing
     srcs: net:net9123 net:net9124
     bbox = (129.0200, 487.3000) - (129.2200, 487.5000) on Layer Metal2

The macro is turned by 90 degrees, so its 0.26 um Metal2 pins stand at a
pitch of 0.51 um on the east edge, which the 0.42 um Metal2 tracks miss.
The router left a stub on each pin and jogged two of them to the next track,
0.20 um from the neighbouring pin's stub against the 0.21 um rule, and
further passes, seeds, track spreading and vias in the pins did not move
them. A scripted repair on the routed database (``route_eco.tcl``) removes
such a jog when it points at the marker and keeps the wire at the pin's
height up to its first turn. The router's own check then found no marker.

The table follows the worst slacks through the stages (slow corner for
setup, fast corner for hold).

.. table:: Slack by stage

   ============================  ==========  ==========  ============
   Stage                         Setup (ns)  Hold (ns)   Parasitics
   ============================  ==========  ==========  ============
   Placement, ideal clock        +0.899      -0.454      placement
   Clock tree and repair         +0.998      +0.100      placement
   Global route, first           +0.910      -0.055      global route
   Global route, repaired        +1.027      +0.104      global route
   Detailed route                +0.934      +0.054      extracted
   Final with fill               +0.934      +0.054      extracted
   ============================  ==========  ==========  ============

3. Outputs
==========

Fill uses plain fill cells only (85,229 of them). The final DEF writes the
generated vias as shapes, and the GDS merges it with the kit's cell and
SRAM layouts by KLayout, with 203 signal pin labels on Metal2 and the two
supply labels on TopMetal1. The LEF abstract and the slow, typical and fast
timing views were written from the routed design with extracted wires, one
corner a session, without port drivers. The routed layout is shown in
``doc/images/sce_stripe_routed.png``.

4. Sign-off
===========

The full run (``signoff run signoff/sce_stripe.toml -j 8``) took 75
minutes and ended in FAIL, with 25 checks passed, four failed and five not
applicable. Every layout, timing and deck check passed. The table gives its
main figures.

.. table:: Sign-off figures

   ==============================  ============
   Figure                          Value
   ==============================  ============
   Setup slack (ns)                +1.059
   Hold slack (ns)                 +0.032
   Cell area (um2)                 728,850
   Wire length (um)                2,680,600
   Power, typical (mW)             46.7
   Timed endpoints                 36,342
   DRC, LVS, routing, antenna      pass
   ==============================  ============

The first start stopped at once because the bench, which is the top's,
needs the star RAM's model, so that macro was added to the configuration.
The four failures do not come from the layout and are listed as pending:

::

   FAIL  rtl      884 of 5639 registers' next states differ from the RTL
   FAIL  gatesim  19 of 24 items passed
   ERROR mutants  ... tests/cases/sky.expect:6: cannot read 'overflow 0
   ERROR record   runs/signoff.csv has no row for sce_stripe

The case files under ``tests/cases`` were rewritten with a new overflow line
while the run was going, and the bench compiled before that did not read
it. This stopped the review and sky tests of both gate-level netlists, the
errors test of the synthesized one and the unmutated run of the mutant
check. The routed netlist passed the errors test once the files were
rewritten. The register check pairs the record port's queue registers by
name, and synthesis writes them as ``queue_key_a[0][12]`` where the RTL
reading has ``queue_key_a[12]``, so 618 registers have no partner and the
seam-key holders that they feed differ. The equivalence check of the same
netlist passed.

Unchecked
=========

The loops that the wiring check lists on four nets (Metal1 rings inside
cells' pin access) were left, since the routing check passed with them. No
flat timing with the top was run.
