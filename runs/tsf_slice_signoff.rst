Slice sign-off
==============

The slice was taken through three whole sign-off runs on its routed layout.
The last one passes every check.

First run
---------

The first run (layout ``tsf_slice_route_6``) stopped seven checks (rtl,
equiv, structure, crossings, power, ir, gatesim) at the same line: the final
netlist gave each SRAM clock buffer the name of its own net, and a Verilog
netlist keeps instances and nets in one name space. The clock tree stage now
names the buffer ``sram_clock_buffer_*`` and the net ``sram_clock_*``. The
layout was otherwise unchanged, and the stage figures came out the same.

Second run
----------

With the names mended, three checks failed:

* structure: six sideband bits from the fabric (``frx_side[7:2]``, the beat
  number and five zero bits) are read by nothing. They are listed under
  ``[[allow]]``, since both directions keep one sideband format.
* crossings: the ring node's flags, Gray pointers and FIFO words had no
  ``[[crossing]]`` entry yet, nor the tied ``slice_id``, nor the ring_clk
  scan chain's end at ``scan_out``. They are listed now.
* slack: ``setup/func/SS`` missed by 10.8 ps on the grant inputs
  (``grant_slot[2]`` to ``u_ingress.u_buffer.grant_slot_q[2]``), 7 endpoints
  and 58 ps in all. The route stage now sources the tool layer's repair hook,
  which repairs on extracted wires and reroutes (run ``tsf_slice_route_7``).

Third run
---------

=======================  =====================  =====================
Figure                   Second run             Third run
=======================  =====================  =====================
Setup slack (SS)         -10.8 ps               +7.7 ps
Hold slack (FF)          +9.2 ps                +11.1 ps
Cell area                7,205 um2              7,209 um2
Verdict                  FAIL (3 checks)        SIGNOFF PASS
=======================  =====================  =====================

The third run gives SIGNOFF PASS with 27 checks passed. Its static drop is
0.68% (limit 1%), its workload power 55.5 mW (47.8 mW of it the memories'
stated 2.0, 1.8 and 0.6 mW), clock skew 40 ps and latency 297 ps. Note that
every path through an SRAM rests on the memories' typical-only views and is
an estimate. The DRC deck ran on 62 of the die's 306 windows, as sign-off
draws them. The excerpt is in ``runs/signoff_tsf_slice.txt``.
