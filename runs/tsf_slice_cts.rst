Slice clock tree: scan paths into the ring clock
================================================

The slice's final ``clk`` tree (``tsf_slice_cts_4``) has 218 leaf buffers
over 10,430 registers, with 295 to 317 ps of insertion and 22 ps of skew by
the tree builder's estimate. Each of the eleven SRAMs hangs on its own copy
of the nearest register leaf buffer, as in the fabric (see
``tsf_fabric_cts.rst``). Runs up to ``tsf_slice_cts_3`` also bounded the
skew at 30 ps, with an option of our router alone that the script no longer
gives.

Scan ports into ring_clk registers
----------------------------------

The first tree, ``tsf_slice_cts_1``, ended at -206.8 ps and -63,733.7 ps of
TNS. Every failing path ran from ``scan_en``, or from ``scan_in[2]`` at the
head of the ring chain, into a register or clock gate on ``ring_clk``:

==================================================  ===========
Part of the worst path (slow corner)                Time
==================================================  ===========
Input delay, counted from the clk registers' mean   857.0 ps
arrival (524.5 ps on top of about 330 ps)
``scan_en`` buffer tree to ``clockgate$_485/SE``    252.4 ps
Arrival                                             1,109.4 ps
Bound of the clk to ring_clk crossings              953.7 ps
Setup of the gate                                   51.0 ps
Slack                                               -206.8 ps
==================================================  ===========

The functional constraints time the scan ports on ``clk`` and leave
``scan_en`` free, so that hold is repaired on the shift paths too. Once the
tree is built, the ports' budget starts at the registers' mean arrival, and
the one-period bound of the crossings into ``ring_clk`` then leaves under
50 ps to reach 383 ring registers across the slice. No layout meets that.

The constraints stay as they are, so the flow drops the setup checks from
``scan_en`` and ``scan_in*`` to ``ring_clk`` after the tree, in the flow
alone, and the final stage reports their slack apart. Repair then works on
paths it can close. The figures that sign-off will see:

======================  ======================  ======================
Level and run           Scan ports to ring_clk  Sign-off, func, slow
======================  ======================  ======================
``tsf_slice_route_3``   -256.9 ps               -256.8 ps, 436 ends
``tsf_fabric_route_4``  -145.9 ps               -149.8 ps, 433 ends
``tsf_slice_route_5``   -298.2 ps               -301.4 ps, 438 ends
``tsf_fabric_route_7``  -243.1 ps               -240.9 ps, 439 ends
======================  ======================  ======================

Sign-off agrees with the flow's figure within 4 ps, and it also fails at
the typical corner (-92.5 ps in ``tsf_slice_route_5``, -47.4 ps in
``tsf_fabric_route_7``). This stays open until the functional constraints
give these paths a bound that the layout can meet, for example the ring
clock's period, since they matter only in shift.

Ports into clock gates
----------------------

With the ring paths out of the way (``tsf_slice_cts_2``), the worst paths
were ports into clock gates, -63.9 ps and -6,921.3 ps of TNS.
``ing_valid`` reaches the ingress coarse gate's enable through two gates,
and that gate stands at the root, clocked about 270 ps ahead of the
registers from whose mean arrival the 475.4 ps input budget counts.
``scan_en`` reaches the test enables of the inferred gates, which sit up to
240 ps ahead of their registers. Buffers on every port took this to
-32.2 ps (``tsf_slice_cts_3``), and the final tree to -19.8 ps
(``tsf_slice_cts_4``). Repair on the global route brought it to -0.1 ps with
no overflow (``tsf_slice_global_route_5``), and the routed slice has 2.0 ps
(``tsf_slice_route_5``). The coarse gate's enable from ``ing_valid`` is a
hazard for the flat timing of the top, where the port budget becomes a real
path.

Utilization
-----------

========================  ======================  =============
Stage                     Run                     Utilization
========================  ======================  =============
Placement                 ``tsf_slice_place_3``   53.6%
Clock tree                ``tsf_slice_cts_4``     56.6%
Routed                    ``tsf_slice_route_5``   58.2%
========================  ======================  =============

The tree and global route stages added 6,768 hold buffers, and the routed
slice holds 6,808, 14.7% of its cells. The SRAMs' inputs need 50 ps of hold
in the kit's views. The routed slice is 5.2 points over the specification's
53%. At its 7,398.1 um2 of cells, 53% needs 13,958.7 um2 free of macros, a
core 162.9 um tall and a slice 167.3 um tall, 7.4 um more than now. The
floorplan sizes the slice from the growth seen at placement (8%), and that
setting is left for the next outline change, since the die and the fabric
follow from it.

Not checked
-----------

The shift mode was not timed by the flow. The hold buffers were not split
by endpoint.
