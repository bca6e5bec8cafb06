Flat timing
===========

The top is laid out and signed off against the partitions' Liberty views, so
a path that crosses a partition's edge is judged in two halves, each against
the budgets of the Neepawa-TSF specification (section Timing budgets). The
flat timing check times the whole block at once. It links the top's routed
netlist with the routed netlists of the four slices and the fabric in place
of their views and reads every level's extracted wires, so each boundary path
is timed from the launching register to the capturing one, with the clock
tree from the ``clk`` port through the top's tree into each partition's own.

What is read
------------

================  ==========================================================
Input             Files
================  ==========================================================
Cells             The kit's NLDM Liberty of LVT, RVT and SLVT (SS at the
                  slow corner, FF at the fast one)
Memories          ``fakeram_256x128``, ``fakeram7_64x256`` and
                  ``fakeram7_256x32``, typical views at both corners
Netlists          ``build/LEVEL/final/LEVEL.v`` of ``tsf_top``,
                  ``tsf_slice`` and ``tsf_fabric``
Parasitics        ``build/LEVEL/final/LEVEL.spef``, written by the final
                  stage of each level from its final database
Constraints       ``constraints/tsf_top.func.sdc`` or
                  ``constraints/tsf_top.shift.sdc``
================  ==========================================================

``scripts/flat_timing/flat_timing.tcl`` runs in OpenSTA (``sta``), one
session for each mode and corner. It reads the Liberty of that corner alone,
reads the three netlists and links ``tsf_top`` with ``link_design
-no_black_boxes``. The top's SPEF is read as it is, then the slice's SPEF
four times with ``-path u_slice0`` to ``-path u_slice3`` and the fabric's
with ``-path u_fabric``. The constraints are read with ``::clock_tree_built``
set, as the flow does after the tree, so the clocks are propagated and the
port budgets count from the mean arrival of the registers. Note that in a
flat session that mean covers the partitions' registers too, where the
top's own layout runs counted only the top's flops. The slow corner is
checked for setup and the fast corner for hold.

The memories have a typical view only, and the constraints give their
delays a 10% derate. Every figure on a path through an SRAM is therefore an
estimate.

When the check cannot run
-------------------------

The script exits with 2, and never passes, when a file is missing, when a
partition instance is not linked to its netlist or a leaf instance has no
Liberty cell, when the constraints fail, match nothing or do not define
``clk`` and ``ring_clk``, when a group has no constrained path, or when more than
10 drivers with a load have no parasitics. Synthesis leaves some outputs
unconnected (the carry outputs ``CON`` of adders and SRAM read bits that
nothing reads), and the timer lists their 1,293 drivers as unannotated. A
driver whose net has no other pin is not counted.

Boundary groups
---------------

Besides the worst slack overall, the script reports the worst path of each
group below and writes each one in full to ``paths.txt``.

=========================  ====================================  ===========================
Group                      Launched by                           Received at
=========================  ====================================  ===========================
Slice to fabric            registers of ``u_slice0`` to ``3``    input pins of ``u_fabric``
Fabric to slice            registers of ``u_fabric``             input pins of the slices
Slice to slice             registers of the slices               input pins of the slices
Top to partitions          the top's registers and input ports   input pins of every partition
Partitions to top ports    registers of the partitions           the top's output ports
Switch to partitions       any path through ``tb_switch``        (the five partitions' pins)
Missed-replay flag         any register (respin only)            ``D`` of each slice's
                                                                 ``STATUS`` bit 15 flop
=========================  ====================================  ===========================

The last group is read only with ``FLAT_RESPIN=1``, because the base leaves
that flop's ``D`` on a tie cell, with no timed path into it. The session then
stops unless it finds the flop in each of the four slices.

A net that runs from one partition's pin straight to another's is a single
timing edge across both pins, and OpenSTA then matches only one of two
``-through`` lists. A first version that named the groups by the pins on
both sides found none of the ``ftx_*`` or ``grant*`` paths. The groups are
therefore named by the launching registers and the receiving pins.

Running it
----------

::

   make -f scripts/flat_timing/flat_timing.mk -j3 check-flat-timing

Each mode and corner runs as ``flat-timing-MODE_CORNER`` with one thread,
keeps its exit code and writes its log, table and paths to
``build/flat_timing/MODE_CORNER/``. ``check-flat-timing`` prints the four
tables and fails if any session found a negative slack (exit 1) or could not
run. In runs ``flat_timing_1`` to ``flat_timing_3`` a session took 4 to 9 minutes on one thread, with
three side by side, and about 3 GB.

``check-flat-timing-respin`` runs the same four sessions on the respin,
with the changed top and slice netlists and parasitics from the layout
change's folder (``build/respin``), the base's fabric and ``FLAT_RESPIN=1``,
into ``build/respin/flat_timing/``.

``check-flat-timing-bad`` passes only when the check fails on two bad
inputs. The first is a copy of ``tsf_top.func.sdc`` with the ``clk`` period
cut to 800 ps (``tests/cases/flat_timing_bad/tight_period.patch``), which
must end with negative slack and exit 1. The second names a fabric SPEF that
does not exist and must stop with exit 2.

Results
-------

Run ``flat_timing_6`` was made on the final layouts of ``tsf_slice_route_15``,
``tsf_fabric_route_17`` and ``tsf_top_route_22`` (commit ``f67f296``), with
the spare groups in every level. Every driver with a load had parasitics.
Slacks are in ps, and every session passes.

=========================  ==========  ==========  ===========  ===========
Group                      func, slow  func, fast  shift, slow  shift, fast
                           setup       hold        setup        hold
=========================  ==========  ==========  ===========  ===========
Overall                    34.3        9.2         4,290.5      11.3
Slice to fabric            456.7       83.3        8,973.9      130.5
Fabric to slice            443.2       56.8        8,897.9      69.4
Slice to slice             8,890.8     127.7       8,890.8      127.7
Top to partitions          131.9       9.8         4,333.3      55.2
Partitions to top ports    174.1       100.9       4,938.0      100.9
Switch to partitions       198.2       130.9       9,244.5      130.9
=========================  ==========  ==========  ===========  ===========

The worst paths of ``func`` mode were these:

=================================  ==============================================================================
Check                              Path
=================================  ==============================================================================
Setup, overall                     ``u_slice3/u_ingress.u_placement.u_slot_map`` read data to
                                   ``u_slice3/u_ingress.u_placement.flag_index[4]``
Setup, slice to fabric             ``u_slice0/u_ingress.u_buffer.ftx_data[218]`` to
                                   ``u_fabric/u_crossbar.gen_input[0].data_q[218]``
Setup, fabric to slice             ``u_fabric/u_calendar.grant_slot[23]`` to
                                   ``u_slice2/u_ingress.u_buffer.grant_slot_q[7]``
Setup, top to partitions           ``ing2_valid`` to the enable of ``u_slice2/u_ingress.u_clock_gate``
Setup, partitions to top ports     ``u_slice0/u_egress.egr_data[163]`` to ``egr0_data[163]``
Hold, overall                      ``scan_en`` to the scan enable of the top's ``u_timebase.tb_sync``
Hold, slice to fabric              ``u_slice2/u_ingress.u_buffer.ftx_side[0]`` to
                                   ``u_fabric/u_crossbar.in_side_q[32]``
Hold, fabric to slice              ``u_fabric/u_crossbar.gen_output[3].data_q[76]`` to
                                   ``u_slice3/u_egress.frx_data_q[76]``
Hold, top to partitions            ``ing3_data[224]`` to ``u_slice3/u_ingress.u_assembler.beat_data[224]``
Hold, partitions to top ports      ``u_slice2/u_ring_node.ring_out_data[47]`` to ``ring_out_data[47]``
=================================  ==============================================================================

In ``shift`` mode both clocks run at 10 ns, so the ring segments bound the
boundary groups at the slow corner. The ports of the ``ring_clk`` scan chains
are timed on ``ring_clk`` and keep their hold checks: the worst of them is
``scan_in[13]`` into the fabric's ring node at 55.2 ps. In ``func`` mode the
channels between the slices and the fabric keep at least 443.2 ps of setup
slack, so flat timing asks for no repeater stage there.

The earlier run ``flat_timing_1`` (commit ``b387686``, on ``tsf_slice_route_7``,
``tsf_fabric_route_9`` and ``tsf_top_route_11``) failed hold at the fast
corner by 2.0 ps in ``func`` and 5.8 ps in ``shift``, from the port
``scan_in[14]`` into a scan input of the top's ring node. A flat session
counts the input budgets from the register nearest the mean clock arrival of
the whole block, a flop of ``u_slice2`` at 256.3 ps, while the top's own
flops sit about one buffer behind the partitions' (the node's flop at
311.9 ps), so the top's own runs read that path about 20 ps better. The top
now keeps 10 ps more hold margin than a partition in its tree and route
stages, and every top input has a buffer in front of it. Run
``flat_timing_2`` (commit ``bea5574``, on ``tsf_top_route_13``) then passed with
10.2 ps of hold, and the worst client input read 15.9 ps. ``flat_timing_3``
repeats it on the final top, whose stitch and regions changed after that.

Respin
------

Run ``flat_timing_respin_2`` timed the respin's layout changes on the final
base layouts of ``flat_timing_6`` (commit ``f67f296``), with the changed
top and slice netlists and parasitics. Every session passes, and every group
that both revisions have reads within 1.1 ps of ``flat_timing_6``, except
the overall setup below.

=========================  ==========  ==========  ===========  ===========
Group                      func, slow  func, fast  shift, slow  shift, fast
                           setup       hold        setup        hold
=========================  ==========  ==========  ===========  ===========
Overall                    18.1        9.1         4,291.3      11.1
Top to partitions          133.0       9.7         4,334.2      55.2
Switch to partitions       198.3       131.0       9,244.6      131.0
Missed-replay flag         268.6       44.0        9,314.9      44.0
=========================  ==========  ==========  ===========  ===========

The worst setup path of the respin is the top's own change, from
``u_timebase.cycle[1]`` through the spare gates of the frame-boundary
switchover into ``u_timebase.switch_state[0]``. The ``tb_switch`` register
of the top's timebase reaches the partitions' input flops with 198.3 ps of
setup and 131.0 ps of hold to spare. The flag's worst setup path runs from
``target_q[1]`` of a slice's register block through the spare gates into
the flag flop, and its worst hold path from the slice's ``rst`` register,
which reaches the flop through the last NOR2.
