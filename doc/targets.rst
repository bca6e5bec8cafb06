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
``build/signoff/<level>/report.json``. It also checks that every level's
sign-off configuration takes the SRAM powers of the specification (2.0 mW per
``fakeram_256x128``, 1.8 mW per ``fakeram7_64x256`` and 0.6 mW per
``fakeram7_256x32``), so that each drop was computed at that power.

Sign-off's own ir check cannot run at the top (``signoff/pending``), so the
top's drop comes from ``top_drop.py``. It runs the grid analysis of the layout
tool on the routed top, fed at the bump points of ``flow/tsf_top.bumps``, with
each partition drawing the power of its own whole sign-off run and the top's
cells their power at the timer's default activity, at the typical corner
(0.7 V), for VDD and VSS. M8 and M9 take the extraction rules' resistance. The
top's figure is the worse of the two nets, and the IR budget takes it in place
of the top's report. It is an estimate of the same kind as sign-off's, and not
sign-off's own figure.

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
whose sha256 begins as shown, at commit ``7d1b694`` or later with the same
inputs. The layouts are those of runs ``tsf_slice_route_8``,
``tsf_fabric_route_11`` and ``tsf_top_route_15``, and the power runs used the
routed netlists ``tsf_slice.v`` (2de4d946), ``tsf_fabric.v`` (e74a202c) and
``tsf_top.v`` (88c94d7e).

=================  ==========  ======  =================  ========  ==========================================
Target             Level       Stage   Figure             Verdict   Run (input)
=================  ==========  ======  =================  ========  ==========================================
Utilization        tsf_slice   placed  48.7%              pass      ``target-utilization-tsf_slice``
                                                                    (``4_placed.def`` ad8f1380)
Utilization        tsf_slice   routed  53.5%              pass      same, ``TARGETS_STAGE=routed``
                                                                    (``final/tsf_slice.def`` a57c4d9c)
Utilization        tsf_fabric  placed  42.8%              pass      ``target-utilization-tsf_fabric``
                                                                    (``4_placed.def`` 4922af0d)
Utilization        tsf_fabric  routed  46.7%              pass      same, ``TARGETS_STAGE=routed``
                                                                    (``final/tsf_fabric.def`` 4f3cfe18)
Channels           tsf_top     placed  widest 10.848 um   pass      ``target-channels``
                                                                    (``4_placed.def`` 4cdfafe5)
Channels           tsf_top     routed  widest 10.848 um   pass      same, ``TARGETS_STAGE=routed``
                                                                    (``final/tsf_top.def`` ff988b85)
SLVT share         tsf_slice   synth   0.01%              pass      ``target-slvt-tsf_slice`` (8ef43815)
SLVT share         tsf_slice   placed  8.86%              pass      same (ad8f1380)
SLVT share         tsf_slice   routed  4.07%              pass      same, routed (a57c4d9c)
SLVT share         tsf_fabric  synth   0.00%              pass      ``target-slvt-tsf_fabric`` (7a48c053)
SLVT share         tsf_fabric  placed  15.30%             pass      same (4922af0d)
SLVT share         tsf_fabric  routed  2.12%              pass      same, routed (4f3cfe18)
SLVT share         tsf_top     synth   0.00%              pass      ``target-slvt-tsf_top`` (814e95f7)
SLVT share         tsf_top     placed  0.00%              pass      same (4cdfafe5)
SLVT share         tsf_top     routed  1.96%              pass      same, routed (ff988b85)
IR drop            tsf_slice   routed  0.678%             pass      ``target-ir-budget``
                                                                    (``report.json`` bcfcd20c)
IR drop            tsf_fabric  routed  0.327%             pass      same (``report.json`` 38398db4)
IR drop, own grid  tsf_top     routed  1.070% (VDD),      pass      ``target-top-drop`` (``tsf_top.odb``
analysis                               0.940% (VSS)                 7dbd3aa3)
IR drop, path      all         routed  1.748%             pass      ``target-ir-budget`` (``top_drop.json``
                                                                    278aa9cc)
Idle power         tsf_slice   routed  8.00%              pass      ``target-idle-power-tsf_slice``
Idle power         tsf_fabric  routed  11.85%             pass      ``target-idle-power-tsf_fabric``
Idle power         block       routed  9.03%              pass      ``target-idle-power-tsf_top``
=================  ==========  ======  =================  ========  ==========================================

The top's grid analysis takes the partitions at their whole runs' power
(55.5 mW a slice, 33.2 mW for the fabric) and the top's cells at about
1.5 mW, 257.0 mW in all. The worst path from a bump to a cell is the top's
1.070% plus the slice's 0.678%. The top's drop rose from 0.91% on
``tsf_top_route_11`` after the channel straps over the bus pins came out.

The earlier routed fabric (``tsf_fabric_route_9``) read 40.5%, a miss, and
the IR budget could not run then without the top's drop (run record
``runs/second_pass.rst``).

Idle power in detail
~~~~~~~~~~~~~~~~~~~~

These are the figures of the three idle power targets above, on the routed
netlists (``POWER_NETLIST_<level>`` set to ``build/<level>/final/<level>.v``,
as ``make signoff`` does). The windows were 1510.6 to 3952.0 ns in the idle
run and 77682.5 to 79635.6 ns in the workload run. Both runs passed the bench
on the netlists, and the workload run measured 1073.74 Gb/s. Every pin of
every level had activity from the dumps.

==========  =========  =========  ======  ================  ==================
Instance    Idle (mW)  Load (mW)  Ratio   Idle, clock (mW)  Idle, leakage (mW)
==========  =========  =========  ======  ================  ==================
u_slice0    1.316      16.439     8.00%   0.687             0.056
u_fabric    1.488      12.564     11.85%  0.736             0.020
block       7.119      78.829     9.03%   3.788             0.247
==========  =========  =========  ======  ================  ==================

The other three slices are within 0.04 mW of ``u_slice0`` under load and
equal to it when idle. About half of the idle power is clock power, drawn by
the clock trees and by the registers that no gate stops. On the synthesized
netlists, with no tree, the ratios were 6.57%, 10.14% and 7.80%. The top's
own logic (timebase, ring node, resets) draws the same power with and without
traffic, which is why the top's target takes the whole block.

What was not measured
~~~~~~~~~~~~~~~~~~~~~

* The idle figures above with extracted wires. They were taken on the routed
  netlists with pin loads only and ideal clocks, before the power sessions
  read the final layouts' parasitics.
* Power at any corner other than typical, at which leakage is far lower than
  at the slow corner.
* Sign-off's own IR drop at the top, which stops on the memories' powers. The
  top's own grid analysis stands in for it.
