Fabric routing to GDS
=====================

The fabric goes through global route with repair on the routed estimate,
detailed route on M2 to M6, an antenna check, fill and the GDS merge. Each
stage saves its database and DEF, and the final files are
``build/tsf_fabric/final/tsf_fabric.{def,odb,gds}`` with the routed netlist
and its SPEF beside them.

Calendar pairs too close
------------------------

The first detailed route (``tsf_fabric_route_1``) ended with 12 violations,
all metal spacing between calendars 1 and 2, 3 and 4, and 5 and 6 on M1 to
M4. The floorplan placed the four facing pairs 10 nm apart, and the
calendars' obstructions reach their edges. The router also left 660 markers
that it does not count, between the calendars' supply pins and the
neighbouring macro, which sign-off's routing check would count. The
floorplan now keeps neighbouring pairs 2.16 um apart (``pair_gap``), and the
calendar block grows from 92.9 to 99.4 um, still clear of the pin span.

Hold after extraction
---------------------

With the pairs apart (``tsf_fabric_route_2``) the route was clean, but hold
read -3.7 ps at the fast corner once the wires were extracted. Repair on
the extracted wires closed it (``tsf_fabric_route_3``, 9.7 ps), but that
step is a command of our router alone, and the tree's skew bound an option
of it.
The scripts keep to OpenROAD's commands, so both came out, and hold then
ended at -0.0 ps (``tsf_fabric_route_6``). The global route stage now
repairs hold to a 14 ps margin instead of 6 ps, since hold read up to 8 ps
worse on extracted wires than on the global route. In the final run
``tsf_fabric_route_7`` hold is 4.2 ps. Its worst hold paths run from the
inputs ``in<p>_data`` into the crossbar's input registers, which the repair
did not take up to the margin (3.5 ps at global route).

Sign-off check of ``tsf_fabric_route_4``
----------------------------------------

We ran sign-off's placement, grid, macros, routing, clocks, slack and
electrical checks on that layout:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 16 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  macros       7 of 7 items passed, 69 s
   FAIL  electrical   12 of 13 items passed, 108 s
           fail port_buffers: 37 ports meet logic with no buffer or pad between: in0_side[10], ...
   FAIL  slack        35 of 36 items passed, 108 s
           fail setup/func/SS: -0.14979 ns (at least 0), scan_en to clockgate$_457/SE; 433 of 14744 endpoints miss
   PASS  routing      6 of 6 items passed, 120 s
   PASS  clocks       16 of 16 items passed, 583 s

Placement now puts a buffer on every port of a partition, which answers
the electrical failure. The slack failure is the scan path into
``ring_clk`` registers described in ``tsf_slice_cts.rst``. Every other mode
and corner met setup and hold there: hold 6.5 ps at the fast corner, setup
13.2 ps at the typical one and 2.33 ns in shift at the slow one.

Sign-off check of ``tsf_fabric_route_7``
----------------------------------------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 17 s
   PASS  grid         7 of 7 items passed, 26 s
   PASS  macros       7 of 7 items passed, 45 s
   PASS  electrical   13 of 13 items passed, 77 s
   FAIL  slack        34 of 36 items passed, 78 s
           fail setup/func/SS: -0.24091 ns (at least 0), scan_en to clockgate$_424/SE; 439 of 14744 endpoints miss
           fail setup/func/TT: -0.047406 ns (at least 0), scan_en to clockgate$_424/SE; 97 of 14744 endpoints miss
   PASS  routing      6 of 6 items passed, 89 s
   PASS  clocks       16 of 16 items passed, 442 s

The port buffers cleared the electrical check. Both slack failures are the
scan paths into ``ring_clk``, at the flow's own figure for them within
2.2 ps (-243.1 ps). Every other mode and corner meets setup and hold, but
hold is thin: 2.0 ps at the fast corner and 3.2 ps at the typical one. The
unbounded tree has 41 ps of skew and 25 ps of port skew, against 31 and
16 ps with the bound, and the clock check still passes.

Results
-------

=====================  ======================  ======================  ======================
Figure                 ``tsf_fabric_route_1``  ``tsf_fabric_route_4``  ``tsf_fabric_route_7``
=====================  ======================  ======================  ======================
Setup WNS, slow        36.5 ps                 64.2 ps                 28.2 ps
Hold WNS, fast         3.3 ps                  8.1 ps                  4.2 ps
Global route overflow  0                       0                       0
Router violations      12                      0                       0
Cells                  20,584                  19,968                  21,693
Cell area              3,023.7 um2             2,962.4 um2             3,092.7 um2
Utilization            39.4%                   38.6%                   40.3%
=====================  ======================  ======================  ======================

``tsf_fabric_route_7`` is the final fabric. Its global route
(``tsf_fabric_global_route_7``) read 10.2 ps of setup with 19.5% of the
routing resources used and no overflow. The routed wire is 187 mm long with
198,000 vias, and the router's checker run afresh on the final database
reports no violation.

Not checked
-----------

DRC and LVS of the GDS, power and IR drop were not run. The calendars have
no layout in the kit, and their cells in the GDS stay empty, as the open
flow leaves them.
