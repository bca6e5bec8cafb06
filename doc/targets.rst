Targets outside sign-off
========================

Sign-off measures timing, power and IR drop at each level, but five targets of
the specification are left to our own scripts in ``scripts/targets/``. Each one
reads the real design data, prints a table and a verdict line, and exits with 0
when the target is met, 1 when it is missed and 2 when it cannot measure (a
missing file, a line it cannot parse or a report without the figure). An exit
of 2 is never a pass.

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
Standard-cell idle power     at most 15% of      ``idle_power.py``   netlists in the testbench
                             full load
===========================  ==================  ==================  ===========================

Utilization is the standard-cell area over the core area less the macro area.
Taps, buffers, clock cells and spares count as cells, while fill and the kit's
decap cells (which this flow places only as fill, both of LEF class ``CORE
SPACER``) do not. The core is the bounding box of the rows. Routed, the figure
must lie within one point of the target. Placed, it may lie up to 12 points
under it, since the clock tree, repair and hold buffers are still to come.

A channel is the strip between two facing partitions with nothing else across
it. The top's own logic region counts as a neighbour, so the strips beside it
are channels too, while the region itself is not one. The script reads the
region from the top's floorplan plan (``build/tsf_top/1_plan.json``), and the
partitions' outlines from their abstracts.

The SLVT share counts the kit's logic cells by the suffix of their master
(``_SL``). Taps and fill are left out, because they would dilute the share.

The IR budget gives each partition 1% and the top 2%, and the worst path from a
bump to a partition's cell is the top's drop plus the worse partition's. The
script adds up the ``ir_drop_pct`` figures of the three levels' reports in
``build/signoff/<level>/report.json``. It also checks that every level's
sign-off configuration takes the SRAM powers of the specification (2.0 mW per
``fakeram_256x128``, 1.8 mW per ``fakeram7_64x256`` and 0.6 mW per
``fakeram7_256x32``), so that each drop was computed at that power.

Idle power
----------

The testbench runs with the synthesized netlists of all three levels in place
of the RTL, wrapped by ``scripts/targets/power_window.sv``. Each of the idle
and workload runs goes twice. The first run gives the bench's verdict and its
window (``FIGURE window_from_ns`` and ``window_to_ns``), and the second dumps a
VCD of exactly that window and stops at its end. The simulator's command lines
are in ``tools/power.mk``. Cell models come from the kit's typical Liberty, and
the clock gates have their own model in ``scripts/targets/power_cells.sv``.

OpenROAD then reads the typical-corner Liberty of every threshold flavour, the
level's netlist and its functional constraints, takes the pin activities from
each VCD (``read_vcd -scope``) and runs ``report_power``. Standard-cell power is
the total less the SRAMs. The ratio is idle over full load for every instance of
the level, and the worst one is judged. At the top the check takes the whole
block (the top's netlist linked with those of the partitions), because the
target is on the block's power and the top's own logic runs the same with or
without traffic. The check also needs activity from the dump on at least 95% of
the pins, and dumps that were made with the netlists as they are now.

Note that a synthesized netlist has no clock tree, no repair buffers and no
wires. Clock power is only that of the register and clock-gate pins, so the
ratio on these netlists is an early figure. The final netlists with their
parasitics are the ones to sign the target off with.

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
``target-ir-budget``            IR drop along the levels
``target-idle-power-LEVEL``     idle over full-load standard-cell power
``targets``                     all of the above
``targets-bad``                 each check on its bad input, which it must fail
==============================  ====================================================

``TARGETS_STAGE=routed`` reads ``build/<level>/final/<level>.def`` in place of
the placed DEF, and ``POWER_NETLIST_<level>`` takes another netlist for the
power runs. The gate-level build of the testbench takes about 36 minutes on two
threads, and the runs and the six power sessions about 40 more.

The bad inputs are in ``tests/cases/targets_bad/`` and described there. A
check passes ``targets-bad`` only when it exits with 1 on its input. The IR
budget also has a good input in ``tests/cases/targets_good/``, on which it must
pass, so that the path to its pass is tested as well.

Measured figures
----------------

Every figure below was measured by the make target in its row, on the input
whose sha256 begins as shown. The layout data came from the layout flow's
placed and routed databases of that moment, and the power runs from the
synthesized netlists ``tsf_slice.v`` (8ef43815), ``tsf_fabric.v`` (7a48c053)
and ``tsf_top.v`` (814e95f7).

=================  ==========  ======  =================  ========  ==========================================
Target             Level       Stage   Figure             Verdict   Run (input)
=================  ==========  ======  =================  ========  ==========================================
Utilization        tsf_slice   placed  48.7%              pass      ``target-utilization-tsf_slice``
                                                                    (``4_placed.def`` ad8f1380)
Utilization        tsf_slice   routed  53.5%              pass      same, ``TARGETS_STAGE=routed``
                                                                    (``final/tsf_slice.def`` a57c4d9c)
Utilization        tsf_fabric  placed  36.4%              pass      ``target-utilization-tsf_fabric``
                                                                    (``4_placed.def`` bca382be)
Utilization        tsf_fabric  routed  40.5%              **miss**  same, ``TARGETS_STAGE=routed``
                                                                    (``final/tsf_fabric.def`` 1e400522)
Channels           tsf_top     placed  widest 10.848 um   pass      ``target-channels``
                                                                    (``4_placed.def`` a258e690)
Channels           tsf_top     routed  widest 10.848 um   pass      same, ``TARGETS_STAGE=routed``
                                                                    (``final/tsf_top.def`` b3c3be33)
SLVT share         tsf_slice   synth   0.01%              pass      ``target-slvt-tsf_slice`` (8ef43815)
SLVT share         tsf_slice   placed  8.86%              pass      same (ad8f1380)
SLVT share         tsf_slice   routed  4.07%              pass      same, routed (a57c4d9c)
SLVT share         tsf_fabric  synth   0.00%              pass      ``target-slvt-tsf_fabric`` (7a48c053)
SLVT share         tsf_fabric  placed  3.43%              pass      same (bca382be)
SLVT share         tsf_fabric  routed  4.54%              pass      same, routed (1e400522)
SLVT share         tsf_top     synth   0.00%              pass      ``target-slvt-tsf_top`` (814e95f7)
SLVT share         tsf_top     placed  0.04%              pass      same (a258e690)
SLVT share         tsf_top     routed  1.58%              pass      same, routed (b3c3be33)
IR drop            tsf_slice   routed  0.678%             pass      ``target-ir-budget``
                                                                    (``report.json`` 2ce10fcf)
IR drop            tsf_fabric  routed  0.507%             pass      same (``report.json`` b01d1de1)
IR drop            tsf_top     routed  none               open      same (``report.json`` c535029a)
Idle power         tsf_slice   synth   6.57%              pass      ``target-idle-power-tsf_slice``
Idle power         tsf_fabric  synth   10.14%             pass      ``target-idle-power-tsf_fabric``
Idle power         block       synth   7.80%              pass      ``target-idle-power-tsf_top``
=================  ==========  ======  =================  ========  ==========================================

The fabric's routed utilization is 5.5 points under its target. Its core was
sized for 46% but reached only 36.4% at placement, and the tree and repair
added 4.1 points. The outline is therefore too large for the cells it holds.

The IR budget is not measured yet. The top's sign-off report has no
``ir_drop_pct``, because its power check stopped on ``power.macro_mw`` (the
top's limits name the SRAM powers, and sign-off accepts them only for macros of
the top's own layout). So the script exits with 2, after printing the two
partitions' drops. With the top's limit of 2%, the worst path would be at most
2.678%.

Idle power in detail
~~~~~~~~~~~~~~~~~~~~

These are the figures of the three idle power targets above. The windows were
1510.6 to 3952.0 ns in the idle run and 77682.5 to 79635.6 ns in the workload
run. Both runs passed the bench on the netlists, and the workload run measured
1073.74 Gb/s. Every pin of every level had activity from the dumps.

==========  =========  =========  ======  =========  ===========  =======  =========
Instance    Idle (mW)  Load (mW)  Ratio   Registers  Clock gates  Logic    Leakage
==========  =========  =========  ======  =========  ===========  =======  =========
u_slice0    0.543      8.263      6.57%   0.310      0.128        0.104    0.032
u_fabric    0.828      8.163      10.14%  0.670      0.108        0.051    0.012
block       3.181      40.807     7.80%   2.030      0.689        0.465    0.138
==========  =========  =========  ======  =========  ===========  =======  =========

The last four columns split the idle power (in mW) by kind of cell, and the
leakage is part of the three before it. The other three slices are within
0.02 mW of ``u_slice0`` under load and equal to it when idle. Most of the idle
power is drawn by registers, mainly by the clock pins of those that no gate
stops, and a clock tree will add to it. The top's own logic (timebase, ring node, resets) draws the same
power with and without traffic. An earlier run of
``target-idle-power-tsf_top``, which linked the partitions as their abstract
views on the same dumps, gave 0.106 mW idle against 0.107 mW under load for it.
That is why the top's target takes the whole block.

What was not measured
~~~~~~~~~~~~~~~~~~~~~

* The idle ratio on the final netlists, with the clock tree, repair buffers and
  extracted wires. The synthesized netlists have none of them.
* Power at any corner other than typical, at which leakage is far lower than
  at the slow corner.
* The IR budget along the worst path, until the top's sign-off measures its
  drop.
