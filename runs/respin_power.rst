Respin power on the base's workload window
==========================================

In the release run ``release_1`` sign-off read the changed slice at 59.6 mW
against the base slice's 56.3 mW, and the block at 272.7 mW against
259.5 mW. Run ``power_respin_1`` looks for the cause, and measures the two
slices on the same activity with ``make power-respin`` at commit 0d130a5.

Cause
-----

Sign-off's power check takes the activity of the whole workload run, because
neither revision's configuration gives it a window. The respin's run is the
base's workload case with each arm moved to ``PERIOD`` 254 of a frame, which
inserts 349 periods without client traffic. The base slice's sign-off run
(``activity/run.log``, the power item and ``workload_ns`` of
``report.json``):

.. code-block:: text

   test workload: 8156 cells in, 8156 cells out, 4274 ring requests, 107420 cycles
   56.31 mW on the run test=workload, mode func, corner TT
   "workload_ns": 102444.615

The changed slice's:

.. code-block:: text

   test workload: 8156 cells in, 8156 cells out, 4274 ring requests, 286108 cycles
   59.62 mW on the run test=workload,vectors=vectors, mode func, corner TT
   "workload_ns": 272854.714

The bench's own measure window (``FIGURE window_from_ns`` and
``window_to_ns``, 1,953.1 ns in the base's run and 1,464.8 ns in the
respin's) is printed but not read by the check.

The egress clock gate's output makes 1.534e9 transitions per second averaged
over the base's run and 1.886e9 over the respin's, against 2.097e9 on
``clk`` (``activity/activity.tcl``). The gate is thus shut for about 28,860 cycles in both runs and open through every
inserted period. The five egress memories are clocked through it, while the
ingress gate is open for the whole of both runs. The per-instance tables of
the two sign-off runs (``power/instances.tsv``) split the slice's 3.31 mW as
follows:

==================================================  ===========
Instances                                           Respin less
                                                    base (mW)
==================================================  ===========
Egress buffer banks and slot tag (five memories)    +2.374
Ingress memories (six)                              +0.082
Synthesized cells without a hierarchical name       +0.312
Clock tree buffers, the memories' own included      +0.217
Egress logic                                        +0.205
Rebuffers and hold buffers                          +0.135
Ingress logic, ring node, ports and the rest        −0.016
The change's eleven gates and the flag flop         +0.0004
Total                                               +3.309
==================================================  ===========

At the top, sign-off counts each partition at its own run's figure, so the
block reads 4 x 56.31 + 33.67 + 0.60 mW (the top's own cells) in the base
and 4 x 59.62 + 33.67 + 0.53 mW in the respin. Its 13.17 mW is four times
the slice's difference, less 0.06 mW in the top's own cells.

Same activity
-------------

``make power-respin`` runs the base testbench's workload run on two
gate-level builds of the block, each with the base's top and fabric: the
release run's, which holds the base slice, and a new one with the changed
slice. Each slice instance then gets a power analysis on its own netlist and
extracted parasitics, at the typical corner of the cell Liberty, in the
bench's window of 77,682.5 to 79,635.6 ns (full load on all four ports).

The base bench failed the changed slice on four reads only, all after the
window, each a slice ``STATUS`` read that returns the missed-replay flag:

.. code-block:: text

   ERROR cycle 84690: ring request 3218 (node 4 address 0001) answered data 8002, expected 0002 (mask ffff)
   ...
   FIGURE egress_gbps 1073.74
   FIGURE window_from_ns 77682.5
   FIGURE window_to_ns 79635.6
   BENCH FAIL 4 errors in test workload

That is the respin's specified change, so the script takes this run when
those reads are its only errors, and stops on any other. Its table
(``build/targets/power_respin/table.txt``):

.. code-block:: text

   differences in uW: all, memories, cells, clock network, the change's gates and flops, drivers of rerouted nets
   instance     base mW respin mW       all  memories     cells     clock    change  rerouted
   u_slice0     73.7520   73.7547     +2.63     +0.02     +2.61     +1.25   +0.0026     +0.75
   u_slice1     73.7953   73.7980     +2.76     +0.02     +2.74     +1.25   +0.0025     +0.77
   u_slice2     73.7518   73.7545     +2.64     +0.02     +2.62     +1.25   +0.0026     +0.75
   u_slice3     73.7971   73.7999     +2.76     +0.02     +2.74     +1.25   +0.0026     +0.77
   mean         73.7741   73.7768     +2.70     +0.02     +2.68     +1.25   +0.0026     +0.76
   RESPIN POWER tsf_slice: base 73.7741 mW, respin 73.7768 mW, difference +2.70 uW, ...

===========================  ===========================  ===========================
Slice figure                 Sign-off, each its own run   Same window (this run)
===========================  ===========================  ===========================
Base                         56.31 mW                     73.774 mW
Respin                       59.62 mW                     73.777 mW
Difference                   +3.31 mW                     +0.0027 mW
Of it, memories              +2.46 mW                     +0.00002 mW
Of it, the change's gates    +0.0004 mW                   +0.000003 mW
and flop
===========================  ===========================  ===========================

The remaining 2.7 uW sits in clock buffers (1.25 uW) and in the drivers of
the 92 rerouted nets (0.76 uW), none of whose own nets is a clock net, so it
comes from the wire loads that the new extraction gives around the change.
The eleven gates and the kept flop read 1.277 uW as spares and 1.279 uW in
the change, nearly all of it the flop's clock pin, which runs in both.

Times on the loaded machine, with at most four cores:

===============================================  ==============================
Step                                             Wall time
===============================================  ==============================
Gate-level build, changed slice in the block     66 min: conversion 29 min,
                                                 C++ 16 min on three jobs, then
                                                 20 min on four
Workload run for the verdict                     614 s
Workload run with the window's dump, beside it   520 s
Four power analyses of each slice, two jobs of   8 min 11 s for both slices
two threads
===============================================  ==============================

The release run's build of the base block took 6,085 s on two threads, and
its two workload runs 696 s and 656 s. The changed block's build and
verdict run were made by the same make rules and variables that
``power-respin`` uses, started before the target was committed, and the
compile was resumed in its own folder with four jobs. The dump run was
started beside the verdict run with the base's window, rather than after it,
by the rule's own command line, and the script checks that the dump's window
is the verdict run's.

The changed top on the same activity
------------------------------------

With the base's vectors the changed top would hold the first switchover,
armed in period 150, to period 256, after the run ends, so the full load
would never start. ``make power-respin-top`` therefore runs the respin's
workload vectors (each arm at ``PERIOD`` 254 of a frame, 286,108 cycles)
through two gate-level builds of the whole block: the base's (the release
run's build of its three routed netlists) and the changed block's (changed
top and slice, the base's fabric). Each block then gets one power analysis
of the bench's ``dut`` at sign-off's corner (TT, 0.70 V, 25 C), with every
level's extracted parasitics, in the bench's window of 128,463.7 to
129,928.5 ns, and the table splits the difference by part: each slice, the
fabric and the top's own cells.

Run ``power_respin_top_1`` is ``make power-respin-top`` with the scripts of
commit 643c18f (made from the working tree just before that commit, with the
same content), on the layouts of ``release_1_0_1``. The changed block passed
the bench (``BENCH PASS``). The base block failed only four slice ``STATUS``
reads after the window (cycles 263,378 to 279,798), each expecting the
missed-replay flag (bit 15) that the base does not set, so the script takes
that run with ``--missing-flag-reads`` and would stop on any other error.

===========================  ==============  ==============================
Figure                       Base and        Where it lies
                             difference
===========================  ==============  ==============================
Block (``dut``), base        341.1427 mW
Block, respin                341.1536 mW
Difference                   +10.90 uW       memories +0.09, cells +10.81
                                             (clock network +5.10, drivers
                                             of rerouted nets +3.04)
Each slice                   +2.640,         the same split as the slice's
                             +2.759,         own run: clock buffers and the
                             +2.640,         drivers of rerouted nets
                             +2.759 uW
Fabric                       +0.000 uW       its layout is the base's
Top's own cells              +0.103 uW       of it, its twelve gates
                                             +0.0011 uW
The change's gates and       +0.0129 uW      eleven gates and a flop per
flops, all five                              slice, twelve gates at the top
===========================  ==============  ==============================

The largest rows are each slice's ``input7362`` (+0.563 uW) and
``clkbuf_3_1__f_clk`` (+0.387 uW), a port buffer and a clock buffer whose
loads the re-extraction around the change moved. So on the same activity
the changed block draws 10.9 uW more than the base, 0.003% of it; the spare
gates that the change uses account for 0.013 uW of it, and the rest is the
slices' re-extracted wires. Sign-off's +13.2 mW at the block comes from the
respin runs' longer workload window, as at the slice (section Cause).

Times of ``power_respin_top_1``, single-threaded runs side by side on the
loaded machine: the changed block's gate-level build 46 minutes on four
jobs; the verdict runs 1,446 s (base) and 1,449 s (changed); the window's
dumps 767 s and 821 s; both power analyses and the comparison 6 minutes.
Its build folder was lost when the machine was replaced.

Run ``power_respin_top_2`` made it again at commit 2f01ce0 (scripts of
643c18f, unchanged since), on layouts rebuilt with ``make final`` whose DEF
files are the release's byte for byte (``runs/drc_coverage.rst``), with the
changed layouts rebuilt by ``make eco-tsf_slice eco-tsf_top``. Both
gate-level builds ran side by side on two jobs each (85 and 93 minutes on
the loaded machine; the changed one was stopped once when memory ran short
and started again); the verdict runs took 39 minutes each, the dumps 19 and
20, the power analyses 3 and 2. The base block again failed only the four
slice ``STATUS`` reads after the window (cycles 263,378 to 279,798), and the
changed block passed (``BENCH PASS``). Every figure equals
``power_respin_top_1``'s. Its table (``build/targets/power_respin_top/table.txt``)::

    tsf_top, workload window 128463.7 to 129928.5 ns, corner TT 0.7 25.0
    differences in uW: all, memories, cells, clock network, the change's gates and flops, drivers of rerouted nets
    instance     base mW respin mW       all  memories     cells     clock    change  rerouted
    dut         341.1427  341.1536    +10.90     +0.09    +10.81     +5.10   +0.0129     +3.04
    differences by part, mean of 1 (uW): all, the change's gates and flops
      u_slice0       +2.640    +0.0029
      u_slice1       +2.759    +0.0029
      u_slice2       +2.640    +0.0029
      u_slice3       +2.759    +0.0030
      u_fabric       +0.000    +0.0000
      own cells      +0.103    +0.0011
    largest differences per instance of the level, mean of 1 (uW):
      u_slice0/input7362                                              +0.563
      u_slice0/clkbuf_3_1__f_clk                                      +0.387
    RESPIN POWER tsf_top: base 341.1427 mW, respin 341.1536 mW, difference +10.90 uW, of it memories +0.09 uW,
    cells +10.81 uW, the change's gates and flops +0.0129 uW, drivers of rerouted nets +3.04 uW

(The excerpt leaves out the table's netlist lines, its ``mean`` row, which
equals ``dut``, and the same two instances in the other three slices; the
last line is wrapped here.)

On the layouts of f67f296
-------------------------

Run ``power_respin_2`` is ``make power-respin`` and ``make power-respin-top``
on the layouts of run ``fifth_pass`` (commit f67f296, with the respin's
layout changes made again on them; scripts unchanged since 643c18f). The base
block's gate-level build is the one that the idle power targets of
``fifth_pass`` made from the three final netlists, and the two changed
builds were made anew. As before, the base bench failed the changed slice
and the base block only on the four slice ``STATUS`` reads after the window
that carry or expect the missed-replay flag, and the changed block passed
its run (``BENCH PASS``); all three runs measured 1073.74 Gb/s.

.. code-block:: text

   instance     base mW respin mW       all  memories     cells     clock    change  rerouted
   u_slice0     73.8519   73.8544     +2.51     +0.02     +2.49     +1.62   +0.0013     +0.08
   u_slice1     73.8957   73.8982     +2.54     +0.02     +2.52     +1.62   +0.0013     +0.09
   u_slice2     73.8517   73.8542     +2.51     +0.02     +2.49     +1.62   +0.0013     +0.08
   u_slice3     73.8975   73.9000     +2.55     +0.02     +2.53     +1.62   +0.0013     +0.09
   RESPIN POWER tsf_slice: base 73.8742 mW, respin 73.8767 mW, difference +2.53 uW, ...

   dut         341.4139  341.4242    +10.30     +0.07    +10.23     +6.69   +0.0070     +0.34
     u_slice0 to u_slice3   +2.515, +2.546, +2.515, +2.546
     u_fabric               -0.000
     own cells              +0.200
   RESPIN POWER tsf_top: base 341.4139 mW, respin 341.4242 mW, difference +10.30 uW, ...

(Excerpts of ``build/targets/power_respin/table.txt`` and
``build/targets/power_respin_top/table.txt``; the second table's parts are
folded into one line here.) On the same activity the changed slice draws
2.5 uW more than the base and the changed block 10.3 uW more, against 2.7
and 10.9 uW on release 1.0.1's layouts. The largest single difference in
each slice is the clock buffer ``clkbuf_leaf_42__12159_`` (+0.567 uW), whose
load the re-extraction around the change moved; the change's own gates and
flops draw 0.007 uW in the block. Sign-off's figures for the respin (59.5 mW
at the slice, 272.2 mW for the block, against 56.2 and 258.9 mW) again come
from the respin runs' longer workload window (section Cause).

Bad inputs
----------

``make power-respin-bad`` passed at 0d130a5. The measurement stops (exit 2)
when the changed slice's parasitics file is missing, and when a made-up
workload log fails the changed slice on an egress beat besides its flag
read:

.. code-block:: text

   CANNOT RUN: build/targets/bad/respin_power/tsf_slice.spef is missing
   bad input: respin_power stops without the parasitics, as it must
   CANNOT RUN: the workload run fails on more than the flag, or inside the window: ERROR cycle 81990: ...
   bad input: respin_power stops on a bench error other than the flag, as it must

A third bad input, added with ``power-respin-top``, gives the base a
workload log whose read carries the flag where it must lack it, and the
measurement stops on it with exit 2 (``fails on more than the flag``). All
three passed with the scripts of 643c18f, from the same working tree
as ``power_respin_top_1``.

What was not run
----------------

* The idle run through the changed slice, and the fabric, whose layout the
  respin does not touch.
* For ``power_respin_1`` (the slice), the base's gate-level build and
  workload dump were not made again. They are the release run's (``make targets`` in part 2 of ``release_1``, commit
  381f712), and their recorded source hashes match the netlists read here.
