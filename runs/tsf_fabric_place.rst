Fabric outline at placement
===========================

The fabric placed at 24.1% utilization (run ``tsf_fabric_place_0``, on the
netlist from before the RTL moved to 32 contexts) against the
specification's 46%. Its band ran from the top region's channel to the
right die edge, 321.84 um long, while the logic needed only a part of it.

Change
------

The floorplan script now starts the fabric just left of the slices' fabric
pins. It takes the pin span of all four slice orientations, keeps one pin
gap (2.16 um) left of the first pin, and ends the fabric at the right die
edge as before. The eight calendars stay at the right end, clear of the pin
span, and the top region takes the rest of the band. Run
``tsf_fabric_place_1`` placed this outline.

==========================  ======================  ======================
Item                        ``tsf_fabric_place_0``  ``tsf_fabric_place_1``
==========================  ======================  ======================
Fabric outline              321.84 x 48.60 um       241.06 x 48.60 um
Core less macros            11,250.8 um2            7,673.7 um2
Placed cell area            2,708.5 um2             2,649.8 um2
Utilization at placement    24.1%                   34.5%
Fabric pins (fabric x)      83.2 to 204.5 um        2.2 to 123.5 um
Top region width            23.5 um                 104.5 um
==========================  ======================  ======================

The core is 236.74 x 44.28 um, and the eight calendars take
8 x 8.36 x 42.0 = 2,809.0 um2 of it. The band height is set by the 42 um
calendars with their halos, so the length is the only free size.

Can 46% be reached?
-------------------

Not with this band. At 46% of 7,673.7 um2 the routed fabric would need
3,529.9 um2 of cells. The final run ``tsf_fabric_route_7`` has 3,092.7 um2
(40.3%), which already holds the clock tree, 3,030 hold buffers and a
buffer on every port. With the port buffers placed from the start
(``tsf_fabric_place_2``, 36.8%), the tree, repair and routing added 3.5
points, less than the 5 to 10 we allowed for.

A shorter fabric is bounded by its pins and calendars. If the right edge
were also pulled in to the calendars, the fabric would end 1.08 um (halo),
99.36 um (four pairs and three gaps) and 2.16 um (margin) past the last pin,
at x = 343.62 um on the die. That gives a fabric 226.37 um long, 7,023.3 um2
free of macros, and 44.0% at the cell area of ``tsf_fabric_route_7``. It
would leave 15 um of the band empty at the right die edge, which the
architecture does not provide for, so it was not run. Either way 46% is out
of reach by 2 to 6 points, and it stays an open item with these figures.

The floorplan check keeps its window of 12 points under the routed target,
and the placed 36.8% of ``tsf_fabric_place_2`` passes it.

Not checked
-----------

The top region grew to 104.5 um and holds only 608.5 um2 of the top's own
cells (run ``tsf_top_place_2``). The slices' control pins now lie over the
top region rather than the fabric. The top's routing to them is unchecked
until the top is routed.
