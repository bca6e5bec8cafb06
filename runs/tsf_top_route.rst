Top routing to GDS
==================

The top now goes the way of the partitions after placement: its own clock
tree with repair at both corners, global route with repair, detailed route
on M2 to M7, fill and the GDS merge. Each stage saves its database and DEF,
and the final files are ``build/tsf_top/final/tsf_top.{def,odb,gds}``. The
stages run the partitions' scripts, or wrap them (``flow/top_*.tcl``), with
the settings of ``flow/tsf_top_route.cfg``. Those settings stay out of
``tsf_top.cfg`` because the fabric's floorplan reads that file.

The partitions enter as views written from their routed databases, one
corner a session, with the port drivers left out. The views come from
``tsf_slice_route_6`` and ``tsf_fabric_route_8``. A later rerun of both
partitions, which only renamed the SRAM clock buffers, gave byte-identical
views.

Grid and bumps
--------------

The channels keep the partitions' grid (M1 and M2 rails, M5 and M6 straps at
5.4 um). Over the whole die, 0.544 um M7 straps at 10.8 um take the
partitions' M6 pins, and 1.6 um M8 and M9 straps at 10.8 um, with VDD and
VSS 5.4 um apart, carry the current down from the bumps. The vias above M6
use cut pitches of 0.078 um (V6, V7) and 0.114 um (V8).

``flow/tsf_top.bumps`` places 90 bumps of 16 um on a 40 um grid, VDD and VSS
in a checkerboard (45 each). Each bump feeds the M9 straps of its net that
it covers, at its centre and 6 um above and below, which makes 390 source
points. The grid stage fails if a point misses an M9 strap of its net, and
all 390 landed. The file is written for sign-off's power sources.

Clock tree against the partitions' insertion delays
---------------------------------------------------

The tree builder balances each partition's clock pin plus the insertion
delay of its view (the views' clock tree paths, about 260 to 330 ps in the
slice and 170 to 270 ps in the fabric at the slow corner) against the top's
own flops. Alone (``tsf_top_cts_4``) it put the top's flops at 654 ps on
average, 157 ps behind the partitions' flops. The port budgets count from
the top's flops, so a client input reached its slice late and an egress
output left its slice early:

.. code-block:: text

   setup, slow corner, ports to partitions
        -76.9 ps  ing0_valid -> u_slice0/ing_valid
   hold, fast corner, partitions to ports
        -63.7 ps  u_slice0/egr_valid -> egr0_valid

The client nets run from the port straight into the slice with no buffer,
so only the clock balance can mend them. After the tree, the stage now
takes buffers out of the trunk that serves only the top's flops, one at a
time. We tried three stopping points:

* No later than the partitions' mean (``tsf_top_global_route_5``). The
  top's flops ended 20 ps early, and hold on the client inputs read
  -10.2 ps.
* Within half a buffer of the latest partition (``tsf_top_route_8``). Hold
  was 3.3 ps on ``ing1_ctx[2]`` and 28.0 ps on ``egr2_valid``.
* About one buffer (``top_lag``, 24 ps) behind the latest partition, to
  within half a buffer (``tsf_top_route_9``). This shares the hold margin
  between the client inputs and the egress outputs, and is what the flow
  does now.

In ``tsf_top_route_9`` five buffers came out of the ``clk`` trunk and three
of the ``ring_clk`` one:

=========  ================================  ===========================
Clock      Latest partition's flops (slow)   Mean of the top's flops
=========  ================================  ===========================
clk        524.3 ps                          553.4 ps (680.2 before)
ring_clk   345.3 ps                          359.1 ps (437.7 before)
=========  ================================  ===========================

``report_clock_skew`` reads a large skew for ``clk``, because it counts the
partitions' pins without their insertion delay.

Fabric pins off the M4 tracks
-----------------------------

The first detailed route (``tsf_top_route_6``) stopped at pin access. The
fabric's 111 left-edge pins on M4 had no access point, because the band
starts at y = 178.74 um, which puts them 12 nm off the top's M4 tracks. The
top's grid stage now moves the fabric up by that offset before the taps go
in. Both channels stay within 12 nm of 10.8 um, and the fabric's M5 pins
keep their tracks. The partitions themselves are unchanged.

Results
-------

Setup is at the slow corner and hold at the fast one. From the tree on,
both clocks are propagated, and the routed figures use extracted wires.

==========================  =================  ===================  ====================  =========
Run                         Setup WNS / TNS    Hold WNS / TNS       Overflow, violations  Cell area
==========================  =================  ===================  ====================  =========
``tsf_top_place_4``         143.0 / 0 ps       12.6 / 0 ps          0                     616.5 um2
``tsf_top_cts_4``           -76.9 / -370.3 ps  -63.7 / -7,182.4 ps                        628.6 um2
``tsf_top_global_route_4``  -71.8 / -261.8 ps  -63.4 / -9,071.7 ps  0                     671.1 um2
``tsf_top_route_7``         86.9 / 0 ps        -9.6 / -140.1 ps     0, 0                  661.9 um2
``tsf_top_route_8``         88.2 / 0 ps        3.3 / 0 ps           0, 0                  656.2 um2
``tsf_top_cts_9``           52.8 / 0 ps        3.2 / 0 ps                                 627.9 um2
``tsf_top_global_route_9``  57.3 / 0 ps        6.8 / 0 ps           0                     657.9 um2
``tsf_top_route_9``         70.6 / 0 ps        9.0 / 0 ps           0, 0                  657.9 um2
==========================  =================  ===================  ====================  =========

The route stage now sources a repair hook on the routed wires when the
tool layer names one. ``tsf_top_route_10`` repeats the route and final
stages of ``tsf_top_route_9`` with it, and every figure came out the same.
``tsf_top_route_10`` is the final top. Its global route used 2.53% of the
routing resources, and its tightest spot (141.4, 169.9 um, in the channel
under the fabric) reached 58% of what detailed routing can fill. The router
went from 210 violations to none in six passes. The routed wire is 98.9 mm
long with 32,160 vias. The crossing check (``flow/check_crossings.py``)
finds 8 vertical M7 segments over the partitions and no other top-level
wire over them.

We also ran the whole flow with make from an empty build folder, through
the slice, the fabric, their views and the top. With the settings of
``tsf_top_route_8`` it gave the same figures at every stage and a
byte-identical final DEF and database. Run again after the repair hook came
in (``tsf_top_route_11``), its partitions took the hook too, and the top
reached 63.6 ps of setup and 10.4 ps of hold on those partitions' views.
The project's own partitions have not been routed with the hook yet, so the
final top stays on ``tsf_top_route_10``.

Run times on 6 threads, for the grid and placement of ``tsf_top_place_7``
(from the make run with the same inputs), the tree and global route of
``tsf_top_route_9``, and the route and final stages of ``tsf_top_route_10``:

==================  ========
Stage               Wall
==================  ========
Grid and taps       0.6 s
Placement           8.9 s
Clock tree          13.4 s
Global route        9.3 s
Detailed route      7.5 s
Fill and final      5.8 s
GDS merge           23 s
==================  ========

Boundary paths of ``tsf_top_route_10``
--------------------------------------

The worst path of each kind, from ``build/tsf_top/9_final_boundary.txt``.
No path runs from a partition into the top's flops, since the ring leaves
slice 2 for the ``ring_out`` ports.

=============================  ==============================================================  ========
Check                          Path                                                            Slack
=============================  ==============================================================  ========
Setup, top to partition        ``core_rst_n`` to ``u_slice1/rst_n``                            178.0 ps
Setup, partition to partition  ``u_slice1/ftx_data[107]`` to ``u_fabric/in1_data[107]``        455.3 ps
Setup, port to partition       ``ing2_valid`` to ``u_slice2/ing_valid``                        71.0 ps
Setup, partition to port       ``u_slice1/scan_out[0]`` to ``scan_out[3]``                     179.2 ps
Hold, top to partition         ``u_node.ring_out_data[41]`` to ``u_slice0/ring_in_data[41]``   75.2 ps
Hold, partition to partition   ``u_fabric/grant1_slot[1]`` to ``u_slice1/grant_slot[1]``       54.3 ps
Hold, port to partition        ``ing1_ctx[2]`` to ``u_slice1/ing_ctx[2]``                      16.5 ps
Hold, partition to port        ``u_slice2/egr_valid`` to ``egr2_valid``                        13.3 ps
=============================  ==============================================================  ========

Sign-off checks of ``tsf_top_route_10``
---------------------------------------

We ran sign-off's layout checks and its timing groups on the final layout:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 122 s
           fail port_buffers: 2126 ports meet logic with no buffer or pad between: egr0_ctx[0], ...
   PASS  slack        42 of 42 items passed, 122 s
           note: timed by the project's Liberty views as given, not flat: tsf_slice, tsf_fabric
   PASS  grid         7 of 7 items passed, 213 s
   PASS  routing      5 of 5 items passed, 219 s
   PASS  macros       11 of 11 items passed, 250 s
   PASS  clocks       16 of 16 items passed, 311 s

The routing check found none of the 7,762 signal nets open, no short, no
violation of the LEF's rules and no net above M7, and the grid check found
both supplies in one piece and fed. Every mode and corner meets setup and
hold on the views: setup 72.2 ps at the slow corner (``ing3_valid`` into
slice 3) and hold 8.3 ps at the fast one (``frame_ref`` into the timebase),
within 2 ps of the flow's figures. Hold on the client outputs is 46.5 ps.
Port skew at the top's own flops is 7.0 ps at the slow corner.

The electrical failure is the client buses. Their ports run straight into
the slices' pins, which carry the slices' own port buffers, and placement
keeps these nets free of buffers because no rows lie between the die edge
and the slices. Sign-off sees a macro pin behind each port, so this stays
open until the top either gets rows at those edges or the check counts the
partitions' buffers.

Not checked
-----------

These figures rest on the partitions' views, so paths inside a partition
are not in them, and flat timing across the levels was not run. Static IR
drop at the bumps, DRC and LVS of the GDS were not checked. The routing
check leaves spacing between supply shapes to DRC, so the spacing of the
grid's vias above M6 rests on the cut pitches alone. In the GDS the
partitions bring their own copies of the kit's cells, which the merge keeps
under new names (218 cells such as ``FILLER_ASAP7_75t_R$2``). Sign-off
reads 46.5 ps of hold from ``u_slice2/egr_valid`` to ``egr2_valid`` where
the flow's boundary report reads 13.3 ps on the same path, and we have not
traced the difference.
