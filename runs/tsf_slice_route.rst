Slice routing to GDS
====================

The slice takes the same stages as the fabric: global route with repair,
detailed route on M2 to M6, an antenna check, fill and the GDS merge, with
each stage's database and DEF saved. The final files are
``build/tsf_slice/final/tsf_slice.{def,odb,gds}``.

Buffer pairs too close
----------------------

The first detailed route (``tsf_slice_route_1``) left 3 metal spacing
violations on M4, one between each two neighbouring pairs of 256x128
macros. The floorplan put the pairs 20 nm apart, and a fresh run of the
router's checker on that layout found 1,317 markers, 1,314 of them between
a macro's M4 supply pins and the obstruction of its neighbour. Sign-off
counts those too.

The slice width is set by the row of four facing pairs, and it had only
0.16 um to spare. We now keep the pairs 1.08 um apart (``pair_gap``) and
narrow each pair's register channel from 8.64 to 7.83 um, so the slice
stays 172.80 x 159.84 um and the die does not move. Every later route has
no violation.

Repair after routing
--------------------

In ``tsf_slice_route_2`` and ``tsf_slice_route_3`` the route stage repaired
setup and hold on the extracted wires, and the tree's skew was bounded,
with a command and an option of our router alone. The scripts keep to OpenROAD's
commands, and without these two (``tsf_slice_route_4``) the slice still met
both checks, at 4.7 ps and 5.2 ps.
With the global route stage's hold margin raised to 14 ps for the fabric's
sake, the final run ``tsf_slice_route_5`` has 2.0 ps of setup and 9.1 ps of
hold.

Results
-------

=====================  =====================  =====================  =====================
Figure                 ``tsf_slice_route_1``  ``tsf_slice_route_3``  ``tsf_slice_route_5``
=====================  =====================  =====================  =====================
Setup WNS, slow        20.5 ps                10.8 ps                2.0 ps
Hold WNS, fast         6.0 ps                 6.4 ps                 9.1 ps
Global route overflow  0                      0                      0
Router violations      3                      0                      0
Cells                  45,515                 45,566                 46,322
Cell area              7,286.1 um2            7,319.3 um2            7,398.1 um2
Utilization            57.3%                  57.6%                  58.2%
=====================  =====================  =====================  =====================

``tsf_slice_route_5`` is the final slice, with port buffers. Its global
route used 22.7% of the routing resources with no overflow. The routed
wire is 404 mm long with 442,000 vias, and the router's checker run afresh
on the final database reports no violation.

Sign-off check of ``tsf_slice_route_3``
---------------------------------------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 23 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  macros       15 of 15 items passed, 63 s
   PASS  electrical   13 of 13 items passed, 188 s
   FAIL  slack        34 of 36 items passed, 189 s
           fail setup/func/SS: -0.25679 ns (at least 0), scan_en to u_ring_node.u_request_fifo.words[7][16]$_DFFE_PP_/SE; 436 of 36890 endpoints miss
           fail setup/func/TT: -0.069277 ns (at least 0), scan_en to u_ring_node.u_request_fifo.words[7][16]$_DFFE_PP_/SE; 412 of 36890 endpoints miss
   PASS  routing      6 of 6 items passed, 232 s
   PASS  clocks       16 of 16 items passed, 938 s

The port buffers answer the fabric's electrical failure here too. Both
slack failures are the scan paths into ``ring_clk`` registers, at the
figure the flow reports for them (-256.9 ps, see ``tsf_slice_cts.rst``).
Every other mode and corner met setup and hold: hold 5.9 ps at the fast
corner, setup 37.7 ps at the fast one and 2.25 ns in shift at the slow one.
The clock check read 315 ps of mean latency at the slow corner, 29 ps of
skew, 17 ps of port skew and 28.9 ps of clock slew.

Sign-off check of ``tsf_slice_route_5``
---------------------------------------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 22 s
   PASS  grid         7 of 7 items passed, 38 s
   PASS  macros       15 of 15 items passed, 60 s
   PASS  electrical   13 of 13 items passed, 178 s
   FAIL  slack        34 of 36 items passed, 179 s
           fail setup/func/SS: -0.3014 ns (at least 0), scan_en to u_ring_node.u_request_fifo.words[6][36]$_DFFE_PP_/SE; 438 of 36890 endpoints miss
           fail setup/func/TT: -0.092476 ns (at least 0), scan_en to u_ring_node.u_request_fifo.words[6][36]$_DFFE_PP_/SE; 329 of 36890 endpoints miss
   PASS  routing      6 of 6 items passed, 203 s
   PASS  clocks       16 of 16 items passed, 776 s

Only the scan paths into ``ring_clk`` fail, within 3.2 ps of the flow's
figure (-298.2 ps). Hold is 9.8 ps at the fast corner, and setup 22.0 ps
at the fast corner and 2.28 ns in shift at the slow one. Without the skew
bound the clock check read 280 ps of mean latency, 35 ps of skew, 20 ps of
port skew and 41.6 ps of clock slew, against 29 ps, 17 ps and 28.9 ps in
``tsf_slice_route_3``.

Not checked
-----------

DRC and LVS of the GDS, power, IR drop and the shift-mode scan simulation
were not run. The SRAMs have no layout in the kit, and their cells in the
GDS stay empty, as the open flow leaves them.
