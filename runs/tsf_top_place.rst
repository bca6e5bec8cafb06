Top placement with the new scan budgets
=======================================

The top's functional constraints now give the scan ports 20% of the period
outside the die (190.7 ps) instead of 45%, so that the top's own wire to the
far slices fits between that and the 55% that each partition keeps. We
placed the top again on the new constraints. Clocks are still ideal here,
since the top has no tree yet.

======================  ====================  ====================  ====================
Figure                  ``tsf_top_place_0``   ``tsf_top_place_1``   ``tsf_top_place_2``
======================  ====================  ====================  ====================
Scan port budget        45% of the period     20%                   20%
Partition views         previous netlists     shortened fabric      port buffers added
Setup WNS (slow)        -82.2 ps              85.3 ps               130.4 ps
Setup TNS (slow)        -193.0 ps             0                     0
Hold WNS (fast)         -8.3 ps               -8.1 ps               -0.5 ps
Cells, area             6,780, 648.9 um2      6,617, 633.5 um2      6,313, 608.5 um2
======================  ====================  ====================  ====================

In ``tsf_top_place_0`` the worst functional path had 148.2 ps of slack, so
the -82.2 ps lay on the scan ports. The die of that run was taller
(419.04 um), because its partitions were placed from the netlists before
the RTL moved to 32 contexts.

Worst paths of ``tsf_top_place_2``
----------------------------------

=============================  ==============================  ========  ======  ========
Start                          End                             Slack     Depth   Wire
=============================  ==============================  ========  ======  ========
``scan_en``                    ``u_slice2/scan_en``            130.4 ps  4       40.9 ps
``scan_en``                    ``u_fabric/scan_en``            142.0 ps  4       36.4 ps
``u_timebase.hold_off[0]``     ``u_timebase.tb_page``          144.2 ps  17      2.7 ps
``u_timebase.hold_off[0]``     ``u_timebase.tb_switch``        144.2 ps  17      2.7 ps
``u_timebase.cycle[0]``        ``u_timebase.switch_state[0]``  144.6 ps  13      1.6 ps
``scan_in[4]``                 ``u_slice1/scan_in[1]``         151.4 ps  3       70.5 ps
=============================  ==============================  ========  ======  ========

The scan ports now lead, with four buffers to the far slice and about
40 ps of wire. The timebase's switchover decision is the deepest functional
logic (17 cells, 637.5 ps of cell delay and almost no wire). The shortened
fabric gave the top region 104.5 um of the band, so the timebase has room
to spread its logic if a later repair wants it.

Not checked
-----------

These figures rest on the partitions' placed views and ideal clocks. Hold
at the top (-0.5 ps) is left to the top's clock tree, and flat timing
across the levels was not run.
