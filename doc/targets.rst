Targets outside sign-off
========================

Sign-off measures timing, power and IR drop at each level, but five targets of
the specification are left to our own scripts in ``scripts/targets/``, and so
is the top's IR drop, which sign-off cannot measure there. Each one reads the
real design data, prints a table and a verdict line, and exits with 0 when the
target is met, 1 when it is missed and 2 when it cannot measure (a missing
file, a line it cannot parse or a report without the figure). An exit of 2 is
never a pass.

Targets
-------

===========================  ==================  ==================  ===========================
Target                       Limit               Script              Stage
===========================  ==================  ==================  ===========================
Utilization, ``tsf_slice``   53%                 ``utilization.py``  placed or routed DEF
Utilization, ``tsf_fabric``  46%                 ``utilization.py``  placed or routed DEF
Channels between partitions  at most 12 um       ``channels.py``     top DEF, placed or routed
SLVT share, every level      at most 28%         ``slvt.py``         synthesized netlist and DEF
Static IR drop per rail      3% along a path     ``ir_budget.py``    whole sign-off run
Static IR drop, top grid     2%                  ``top_drop.py``     routed top, partitions' runs
Standard-cell idle power     at most 15% of      ``idle_power.py``   netlists in the testbench
                             full load
===========================  ==================  ==================  ===========================

Utilization is the standard-cell area over the core area less the macro area.
Taps, buffers, clock cells and spares count as cells, while fill and the kit's
decap cells (which this flow places only as fill, both of LEF class ``CORE
SPACER``) do not. The core is the bounding box of the rows and the macros,
since rows stop a halo short of a macro at the core's edge. Routed, the figure
must lie within one point of the target. Placed, it may lie up to 12 points
under it, since the clock tree, repair and hold buffers are still to come.

A channel is the strip between two facing partitions with nothing else across
it. The top's own areas in the band (its logic region at the left end and the
band beyond the fabric's right end) count as neighbours, so the strips beside
them are channels too, while the areas themselves are not, and two of them
never make a channel between them. The script reads the areas from the top's
floorplan plan (``build/tsf_top/1_plan.json``), and the partitions' outlines
from their abstracts.

The SLVT share counts the kit's logic cells by the suffix of their master
(``_SL``). Taps and fill are left out, because they would dilute the share.

The IR budget gives each partition 1% and the top 2%, and the worst path from a
bump to a partition's cell is the top's drop plus the worse partition's. The
script adds up the ``ir_drop_pct`` figures of the three levels' reports in
``build/signoff/<level>/report.json``, sign-off's own static drop at every
level, the top included. It also checks that each partition's sign-off
configuration takes the SRAM powers of the specification (2.0 mW per
``fakeram_256x128``, 1.8 mW per ``fakeram7_64x256`` and 0.6 mW per
``fakeram7_256x32``), so that each drop was computed at that power; the top
names none, since it takes each hardened partition at its own run's power.

``top_drop.py`` stays as a cross-check of the top's figure. It runs the grid
analysis of the layout tool on the routed top, fed at the bump points of
``flow/tsf_top.bumps``, with each partition drawing the power of its own whole
sign-off run and the top's cells their power at the timer's default activity,
at the typical corner (0.7 V), for VDD and VSS. M8 and M9 take the extraction
rules' resistance, far under sign-off's, and the partition's current spreads
over its pins, so it reads lower than sign-off. The IR budget takes its figure
only where the top's report has no ir check.

Idle power
----------

The target compares the standard-cell power of the idle run with that of the
sustained workload run, both from the testbench, on the final netlists with
the wires of their own layouts. The testbench runs with the netlists of all
three levels in place of the RTL, wrapped by
``scripts/targets/power_window.sv``. With ``TARGETS_STAGE=routed``, as
``make signoff`` runs it, these are the final netlists
``build/<level>/final/<level>.v``. Otherwise they are the synthesized ones,
and ``POWER_NETLIST_<level>`` can name any other. Each of the idle and
workload runs goes twice. The first run gives the bench's verdict and its
window (``FIGURE window_from_ns`` and ``window_to_ns``), and the second dumps
a VCD of exactly that window and stops at its end. The windows are whole
calendar periods: five (2,560 cycles) with no slot assigned in the idle run,
and four (2,048 cycles) at full load on all four ports in the workload run.
The simulator's command lines are in ``tools/power.mk``.
Cell models come from the kit's typical Liberty, and the clock gates have
their own model in ``scripts/targets/power_cells.sv``.

The timer then computes the power of each window at the typical corner (the
kit's ``TT`` Liberty, 0.7 V and 25 C), which is the corner of sign-off's own
power check. It reads:

=====================  ========================================================
Input                  Files
=====================  ========================================================
Liberty                ``TT`` views of the RVT, LVT and SLVT cells, and the
                       memories' views
Netlist                the level's netlist, linked at the top with those of
                       the partitions
Constraints            ``constraints/<level>.func.sdc``
Parasitics             ``build/<level>/final/<level>.spef``, and at the top
                       the slice's file under ``u_slice0`` to ``u_slice3``
                       and the fabric's under ``u_fabric`` (``read_spef
                       -path``)
Activity               each window's VCD (``read_vcd -scope``)
=====================  ========================================================

The final stage extracts each layout once with the kit's extraction rules.
Those rules hold a single process model, so the same file serves the slow,
typical and fast corners, and sign-off likewise reads one extraction at all
three. The flat timing check reads the same files. Sign-off extracts the
layout again from its DEF, with the vias' resistance set, and its files carry
somewhat less wire capacitance than the final stage's, so they give a little
less switching power at both loads. ``POWER_SPEF_<level>`` names another file,
such as sign-off's ``build/signoff/<level>/parasitics/TT.spef``. When
parasitics are read the clocks are propagated, because a routed netlist
carries its clock tree. A synthesized netlist is timed with pin loads and
ideal clocks, and its ratio is only an early figure.

Standard-cell power is the total less the SRAMs. The ratio is idle over full
load for every instance of the level, and the worst one is judged. At the top
the check takes the whole block (the top's netlist linked with those of the
partitions), because the target is on the block's power and the top's own
logic runs the same with or without traffic.

The check stops with exit 2 when a parasitics file is missing, holds another
design than the instance that it is read for, or gives any warning or error
as it is read, and when any driver with a load is left without parasitics.
Drivers with no load are counted and allowed, since synthesis leaves some
outputs open (the adders' ``CON`` and unused memory read bits). It also needs
activity from the dump on at least 95% of the pins, and dumps made with the
netlists as they are now. The report names the netlists, the corner, each
parasitics file with its net count and the drivers left without parasitics,
and the verdict line repeats the corner and the files.

Running
-------

``scripts/targets/targets.mk`` is a make include, read after ``tools/tools.mk``
and ``tools/power.mk``. It has one target for each check and level:

==============================  ====================================================
Target                          Check
==============================  ====================================================
``target-utilization-LEVEL``    utilization of ``tsf_slice`` or ``tsf_fabric``
``target-channels``             channels at the top
``target-slvt-LEVEL``           SLVT share of a level, netlist and layout
``target-top-drop``             static drop on the top's own grid
``target-ir-budget``            IR drop along the levels (runs ``target-top-drop``)
``target-idle-power-LEVEL``     idle over full-load standard-cell power
``targets``                     all of the above
``targets-bad``                 each check on its bad input, which it must fail
==============================  ====================================================

``TARGETS_STAGE=routed`` reads ``build/<level>/final/<level>.def`` in place of
the placed DEF, and the final netlists and their parasitics for idle power.
``POWER_NETLIST_<level>`` and ``POWER_SPEF_<level>`` take other files for the
power runs. The gate-level build of the testbench takes about 40 minutes, most
of it on one thread, the four runs about 17 more and the six power sessions
about 13.

The bad inputs are in ``tests/cases/targets_bad/`` and described there. A
check passes ``targets-bad`` only when it exits with 1 on its input. The IR
budget also has a good input in ``tests/cases/targets_good/``, on which it must
pass, so that the path to its pass is tested as well. Idle power runs its bad
input a second time with a parasitics file that does not exist, and there it
must stop with exit 2.

Measured figures
----------------

Every figure below was measured by the make target in its row, on the input
whose sha256 begins as shown, in the checkout of run ``fifth_pass`` at commit
``f67f296`` (runs ``tsf_slice_route_15``, ``tsf_fabric_route_17`` and
``tsf_top_route_22``). The power runs used the final netlists and their
parasitics.

=================  ==========  ======  =================  ========  ==========================================
Target             Level       Stage   Figure             Verdict   Run (input)
=================  ==========  ======  =================  ========  ==========================================
Utilization        tsf_slice   placed  47.6%              pass      ``target-utilization-tsf_slice``
                                                                    (``4_placed.def`` dc575d7c)
Utilization        tsf_slice   routed  52.7%              pass      same, ``TARGETS_STAGE=routed``
                                                                    (``final/tsf_slice.def`` 4efa3a58)
Utilization        tsf_fabric  placed  41.2%              pass      ``target-utilization-tsf_fabric``
                                                                    (``4_placed.def`` 7d04063a)
Utilization        tsf_fabric  routed  46.3%              pass      same, ``TARGETS_STAGE=routed``
                                                                    (``final/tsf_fabric.def`` 922ce415)
Channels           tsf_top     placed  widest 10.848 um   pass      ``target-channels``
                                                                    (``4_placed.def`` d5536880)
Channels           tsf_top     routed  widest 10.848 um   pass      same, ``TARGETS_STAGE=routed``
                                                                    (``final/tsf_top.def`` 3e90feb6)
SLVT share         tsf_slice   synth   0.01%              pass      ``target-slvt-tsf_slice`` (504bc1c5)
SLVT share         tsf_slice   placed  10.07%             pass      same (dc575d7c)
SLVT share         tsf_slice   routed  4.19%              pass      same, routed (4efa3a58)
SLVT share         tsf_fabric  synth   0.00%              pass      ``target-slvt-tsf_fabric`` (7a48c053)
SLVT share         tsf_fabric  placed  2.73%              pass      same (7d04063a)
SLVT share         tsf_fabric  routed  2.25%              pass      same, routed (922ce415)
SLVT share         tsf_top     synth   0.00%              pass      ``target-slvt-tsf_top`` (814e95f7)
SLVT share         tsf_top     placed  0.00%              pass      same (d5536880)
SLVT share         tsf_top     routed  1.26%              pass      same, routed (3e90feb6)
Spare groups       tsf_slice   placed  2.54%, 16.63 um    pass      ``target-spares-tsf_slice`` (dc575d7c)
Spare groups       tsf_slice   routed  2.29%, 16.28 um    pass      same, routed (4efa3a58)
Spare groups       tsf_fabric  placed  2.61%, 16.47 um    pass      ``target-spares-tsf_fabric`` (7d04063a)
Spare groups       tsf_fabric  routed  2.33%, 16.47 um    pass      same, routed (922ce415)
Spare groups       tsf_top     placed  12.60%, 16.47 um   pass      ``target-spares-tsf_top`` (d5536880)
Spare groups       tsf_top     routed  11.13%, 16.47 um   pass      same, routed (3e90feb6)
IR drop            tsf_slice   routed  0.819%             pass      ``target-ir-budget``
                                                                    (``report.json`` b61674bc)
IR drop            tsf_fabric  routed  0.319%             pass      same (``report.json`` 6210f455)
IR drop            tsf_top     routed  1.741% (VSS),      pass      same (``report.json`` 16947e11)
                                       1.465% (VDD)
IR drop, own grid  tsf_top     routed  0.870% (VDD),      pass      ``target-top-drop`` (``tsf_top.odb``
analysis                               1.010% (VSS)                 c4b5f364), cross-check only
IR drop, path      all         routed  2.560%             pass      ``target-ir-budget``
Idle power         tsf_slice   routed  10.18%             pass      ``target-idle-power-tsf_slice``
                                                                    (``tsf_slice.v`` a900448b)
Idle power         tsf_fabric  routed  11.90%             pass      ``target-idle-power-tsf_fabric``
                                                                    (``tsf_fabric.v`` 21eeff7d)
Idle power         block       routed  10.78%             pass      ``target-idle-power-tsf_top``
                                                                    (``tsf_top.v`` 0de7bc25)
=================  ==========  ======  =================  ========  ==========================================

Spare groups give the share of the level's cell area and the worst reach.
The worst path from a bump to a cell is the top's 1.741% plus the slice's
0.819%. The top's drop came down from 2.00% (VDD) and 2.11% (VSS) on
``tsf_top_route_15`` with the M7 pairs on the fabric's centre line and wider
M8 and M9 straps (run record ``runs/third_pass.rst``).

Idle power in detail
~~~~~~~~~~~~~~~~~~~~

These are the figures of the three idle power targets above, on the final
netlists of every level with the extraction of their final layouts (at the
top, the partitions' under their instances), at the typical corner of
sign-off's power check (0.70 V, 25 C), with the clocks propagated. The
windows were 1510.6 to 3952.0 ns in the idle run and 77682.5 to 79635.6 ns in
the workload run. Both runs passed the bench on the netlists, and the
workload run measured 1073.74 Gb/s. Every pin of every level had activity
from the dumps, and every driver with a load had parasitics.

==========  =========  =========  ======  ================  ==================
Instance    Idle (mW)  Load (mW)  Ratio   Idle, clock (mW)  Idle, leakage (mW)
==========  =========  =========  ======  ================  ==================
u_slice0    2.194      21.554     10.18%  1.190             0.082
u_fabric    1.967      16.531     11.90%  1.062             0.028
block       11.214     103.998    10.78%  6.200             0.364
==========  =========  =========  ======  ================  ==================

The other three slices are within 0.06 mW of ``u_slice0`` under load and
equal to it when idle. About half of the idle power is clock power, drawn
by the clock trees and by the registers that no gate stops. The spare flops
(236 on ``clk`` in a slice, 86 in the fabric) sit on the ungated clock, so
the idle ratio rose from 7.18%, 10.59% and 8.08% on the layouts of commit
7d1b694, which had none, to 10.10%, 12.19% and 10.77% on release 1.0.1's
(commits ``3f0d711`` and ``70cc1f1``), by the same method. On the synthesized
netlists, with no tree, the ratios were 6.57%, 10.14% and 7.80%. The top's
own logic (timebase, ring node, resets) draws the same power with and without
traffic, which is why the top's target takes the whole block.

What was not measured
~~~~~~~~~~~~~~~~~~~~~

* Idle power with sign-off's own extraction: the target reads the flow's
  extraction of each final layout. On the fabric of the previous pass,
  sign-off's file (about 7% less net capacitance) read 10.68% against
  10.59%.
* Glitch power: the activity dumps have no cell delays, as in sign-off's
  power check.
* Power at any corner other than typical, at which leakage is far lower than
  at the slow corner.
