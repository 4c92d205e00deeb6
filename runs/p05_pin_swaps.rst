.. ---------------------------------------------------------------------------
.. p05_pin_swaps.rst : timing repair with pin swaps and remapping
.. ---------------------------------------------------------------------------

===================================================
Run p05: timing repair with pin swaps and remapping
===================================================

In p03 and p04 the placement repair ran with its logic held as synthesized
(no pin swaps). After the first repair of slew, capacitance and fan-out the
design stood at -3.5 ns, mostly on the deep compare chains of the region
path, and the repair that keeps the logic ended at -0.52 ns (p04).

Cause
=====

The worst paths have about 60 cells between two flops (``u_seam_keys``
line number to key count, then into ``u_record_port``). On such chains the
order of the inputs of each gate matters more than its size, and the held
repair could only size and buffer.

Fix
===

The repair may now swap pins and rebuild small cones of logic (about 3,900
cones in this run). The equivalence check still proves the placed netlist
equal to the RTL with ``scan_en`` held at 0, with registers paired freely and
the four SRAMs compared at their pins.

The table compares both repairs on the same netlist (77,482 cells).

.. table:: Repair with and without pin swaps

   ===========================  =============  =============
   Figure                       Logic held     Pin swaps
   ===========================  =============  =============
   Setup WNS (ns)               -0.826         -0.290
   Setup TNS (ns)               -902.8         -76.9
   Design area (um2)            1,755,858      1,766,870
   ===========================  =============  =============

On the earlier netlist of p04 the same change took WNS from -0.522 to
+0.071 ns. The remaining misses are in ``u_seam_keys`` (-0.290),
``u_record_port`` (-0.279) and ``u_labeller`` (-0.200), all logic depth.

Unchecked
=========

The rebuilt cones add inverter trees on some scan paths, so the floorplan
check follows chains through buffers and inverters to any depth. Clock tree,
routing and the fast corner were not run.
