Slice placement: clock gate test enables and the placed netlist
================================================================

Synthesis turns register enables into clock gates and ties the test enable
(SE) of each gate it infers low. In scan shift every register behind a
closed gate would then stop, and its chain with it. The two gates that the
RTL instantiates through the clock gate wrapper already had ``scan_en``.

Change
------

The scan swap now joins the SE pin of every clock gate to ``scan_en`` after
the flop swap, and removes the tie cells left driving nothing. The
floorplan check traces each gate's SE back through buffers and inverter
pairs and fails on any gate that does not reach ``scan_en``.

=========  ===========================  ================================
Level      Gates joined by the swap     Check on the placed design
=========  ===========================  ================================
Slice      1,501 of 1,503               1,503 of 1,503 on ``scan_en``
Fabric     475 of 479                   479 of 479 on ``scan_en``
Top        132 of 132                   132 of 132 on ``scan_en``
=========  ===========================  ================================

On the slice placed before the change, the new check reported 1,806 gates
that miss ``scan_en``, each driven by a tie cell that placement had copied
for it. ``tests/cases/floorplan_bad`` now holds a gate with a tied SE, and
the check names it.

Placement also puts a buffer on every port of a partition now, since
sign-off's electrical check found 37 fabric inputs that met logic directly
(see ``tsf_fabric_route.rst``). That moved the slice from 52.2%
(``tsf_slice_place_1``) to 53.6% (``tsf_slice_place_3``), still inside the
check's window of 41 to 54%.

Placed netlist against the RTL
------------------------------

The placement stage writes ``4_placed.v`` without supply pins and without
the taps, which have no function. ``make equiv-placed-tsf_slice`` proves it
equal to the RTL with ``scan_en`` held at 0 and ``scan_out`` left out of the
comparison. No change to the equivalence rule was needed.

==========================================  ==========  ===========
Netlist                                     Result      Time
==========================================  ==========  ===========
Slice, placed (``tsf_slice_place_3``)       proved      17 s
Slice, routed (``tsf_slice_route_5``)       proved      19 s
Fabric, placed (``tsf_fabric_place_2``)     proved      8 s
Fabric, routed (``tsf_fabric_route_7``)     proved      6 s
==========================================  ==========  ===========

The proofs leave registers free rather than paired, and with two clocks
they do not look for glitches on clocks and resets. Scan shift itself is not
covered by them. The chains and the joined gates in shift are left to the
scan shift simulation, which was not run on these netlists.
