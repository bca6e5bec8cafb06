First synthesis and CONTEXTS
============================

The first synthesis of every level ran at the planned CONTEXTS = 48, at the
slow corner with LVT, RVT and SLVT and the memories' typical views
(``tools/logs/synthesis.txt`` has the tool's own lines). The slice came out
far over the plan's 21,000 cells, so it was synthesized again at both ends
of the accepted range, and CONTEXTS was set to 32, the value nearest the
estimate. The slice is still 47% over it at 32. Nothing was padded or cut.

==============================  ==========  =========  =========  ==========
Level                           Estimate    48         32         64
==============================  ==========  =========  =========  ==========
``tsf_slice`` cells             21,000      35,744     31,097     40,285
``tsf_slice`` registers                     12,397     10,813     13,981
``tsf_fabric`` cells            19,000      12,608     12,608
``tsf_top`` cells, own logic    8,500       1,968      1,965
==============================  ==========  =========  =========  ==========

The slice's size comes from its registers more than from its contexts. Each
context holds 18 pointer bits and five 16-bit counters, about 100 flops, but
the ingress places every cell at a fixed latency through a five-cell delay
line of 2,560 flops, so that a one-slot client sending right after its
closing never overruns; the 256 entries keep 512 ingress and 768 egress flag
flops; and the 256-bit pin, skid, transmit, receive and channel registers
take about 2,000 more. Every flop is a DFFHQN with an inverted output, since
only that flop has a scan twin, and keeping registers in their own polarity
cost some 6,000 inverters in the slice and 3,800 in the fabric.

The fabric and the top are under their estimates: the crossbar is a register
stage per port and a mux, and the top's own logic is the timebase, two
reset synchronizers and a ring node. The current netlists (CONTEXTS = 32,
``make synth`` on commit 1204f05) have 30,970, 12,608 and 1,965 cells.
