Fabric clock tree: SRAM clock pins on the register tree
=======================================================

The clock tree stage builds ``clk`` and ``ring_clk`` with BUFx4, BUFx8 and
BUFx12 (LVT) and clock wires estimated on M5. The
tree builder would give the SRAMs a tree of their own, clocked well ahead of
their registers, so their clock pins come off the net before the tree is
built and go back on afterwards. The constraints are then read again with
the tree marked as built, and setup and hold are repaired with both corners
loaded.

First try
---------

In ``tsf_fabric_cts_1`` each calendar's clock pin went back onto the
nearest register leaf net. All eight chose the same leaf, and the net then
ran along the row of calendars. Its wire put the calendars' clock 407 ps
behind the leaf buffer at the fast corner (548 ps at the pin, against about
120 ps at the registers), and hold into the calendars failed:

==========================  ====================  ====================
Figure                      ``tsf_fabric_cts_1``  ``tsf_fabric_cts_2``
==========================  ====================  ====================
Setup WNS (slow)            1.9 ps                33.9 ps
Hold WNS (fast)             -19.5 ps              6.1 ps
Hold TNS (fast)             -888.7 ps             0
Hold buffers                3,332 (capped)        2,995
Cell area                   2,985.6 um2           2,940.3 um2
==========================  ====================  ====================

Fix
---

Each SRAM now gets its own copy of the nearest register leaf buffer, fed
from that buffer's input and placed at the SRAM's clock pin. The SRAM then
sees the same buffer stage as the registers beside it. In
``tsf_fabric_cts_2`` the calendars' hold paths meet, and the hold repair no
longer hits its buffer cap.

Runs up to ``tsf_fabric_cts_3`` also bounded the tree's skew at 30 ps. That
bound is an option of our router alone, so the script no longer gives it
and keeps to OpenROAD's commands. The final tree (``tsf_fabric_cts_4``) has
117 leaf buffers over 4,182 ``clk`` registers, with 215 to 243 ps of
insertion and 28 ps of skew by the tree builder's estimate, close to the
bounded tree's 27 ps. Sign-off's clock check on ``tsf_fabric_route_4``
(bounded tree) passed with 31 ps of skew, 16 ps of port skew and 26.9 ps of
clock slew. Its result on the final layout is in ``tsf_fabric_route.rst``.

Hold buffers
------------

The routed fabric (``tsf_fabric_route_7``) holds 3,030 hold buffers, 14% of
its cells. The calendars' inputs need 50 ps of hold in the kit's views (the
failing path of ``tsf_fabric_cts_1`` shows it), and each scan link joins a
register's output straight to the next one's scan input. We did not split
the count by endpoint, and the chains are not ordered against hold.

Not checked
-----------

The calendars' clock arrival rests on their typical-only views with the 10%
derate, so it is an estimate.
