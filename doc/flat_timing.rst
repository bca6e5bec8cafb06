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

Run ``flat_timing_5`` was made on the final layouts of ``tsf_slice_route_14``
and ``tsf_fabric_route_16`` (commit ``3f0d711``) and ``tsf_top_route_21``
(commit ``70cc1f1``), with the spare groups in every level, built from an
empty build folder. Every driver with a load had parasitics. Slacks are in
ps, and every session passes.

=========================  ==========  ==========  ===========  ===========
Group                      func, slow  func, fast  shift, slow  shift, fast
                           setup       hold        setup        hold
=========================  ==========  ==========  ===========  ===========
Overall                    33.2        11.5        4,357.6      11.5
Slice to fabric            447.0       104.1       8,946.4      145.3
Fabric to slice            478.6       44.4        8,929.0      52.0
Slice to slice             8,870.9     122.3       8,870.9      122.3
Top to partitions          100.2       23.5        4,370.3      101.7
Partitions to top ports    171.3       95.7        5,004.2      95.7
=========================  ==========  ==========  ===========  ===========

The worst paths of ``func`` mode were these:

=================================  ==============================================================================
Check                              Path
=================================  ==============================================================================
Setup, overall                     ``u_slice1/u_ingress.u_buffer.bank_a_addr[2]`` to
                                   ``u_slice1/u_ingress.u_buffer.first_page``
Setup, slice to fabric             ``u_slice2/u_ingress.u_buffer.ftx_data[227]`` to
                                   ``u_fabric/u_crossbar.gen_input[2].data_q[227]``
Setup, fabric to slice             ``u_fabric/u_calendar.grant_slot[23]`` to
                                   ``u_slice2/u_ingress.u_buffer.grant_slot_q[7]``
Setup, top to partitions           ``ing3_valid`` to the enable of ``u_slice3/u_ingress.u_clock_gate``
Setup, partitions to top ports     ``u_slice0/u_egress.egr_data[85]`` to ``egr0_data[85]``
Hold, overall                      ``ring_in_data[9]`` to ``u_node.u_request_fifo.words[6][9]`` (``ring_clk``)
Hold, slice to fabric              ``u_slice0/u_ingress.u_buffer.ftx_data[135]`` to
                                   ``u_fabric/u_crossbar.gen_input[0].data_q[135]``
Hold, fabric to slice              ``u_fabric/u_crossbar.gen_output[2].data_q[161]`` to
                                   ``u_slice2/u_egress.frx_data_q[161]``
Hold, top to partitions            ``ing1_data[24]`` to ``u_slice1/u_ingress.u_assembler.beat_data[24]``
Hold, partitions to top ports      ``u_slice2/u_ring_node.ring_out_data[44]`` to ``ring_out_data[44]``
=================================  ==============================================================================

Run ``flat_timing_4``, on the same partitions and the top of
``tsf_top_route_20`` (commit ``3f0d711``), passed with 33.2 ps of setup and
5.9 ps of hold, from ``ring_in_data[32]`` into the top's ring node, under
the 6.3 ps of ``flat_timing_3``; the top alone read 16.7 ps of hold there.
The top's routed-layout repair then kept 20 ps of hold instead of 3, and
``flat_timing_5`` reads 11.5 ps on the same kind of path.

In ``shift`` mode both clocks run at 10 ns, so the ring segments bound the
boundary groups at the slow corner. In ``func`` mode the channels between
the slices and the fabric keep at least 447.0 ps of setup slack, so flat
timing asks for no repeater stage there. The worst hold path of the block
is that of a ring input into the top's ring node, at 11.5 ps.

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

Run ``flat_timing_respin_1`` timed the respin's layout changes (commit
``80e9564``) on the final base layouts of the runs above, with the changed
top and slice netlists and parasitics. Every session passes, and every group
that both revisions have reads the same slack as ``flat_timing_5``, except
where noted below.

=========================  ==========  ==========  ===========  ===========
Group                      func, slow  func, fast  shift, slow  shift, fast
                           setup       hold        setup        hold
=========================  ==========  ==========  ===========  ===========
Overall                    33.2        11.5        4,357.6      11.5
Top to partitions          100.0       23.3        4,370.2      101.7
Switch to partitions       214.9       110.4       9,261.2      110.4
Missed-replay flag         50.3        87.8        9,096.7      87.8
=========================  ==========  ==========  ===========  ===========

The ``tb_switch`` register of the top's timebase reaches the slices' input
flops (``tb_switch_q``) with 214.9 ps of setup and 110.4 ps of hold to
spare. The flag's worst setup path runs from ``target_q[0]`` of a slice's
register block through the eleven spare gates into the flag flop, and its
worst hold path from the slice's ``rst`` register, which reaches the flop
through the last NOR2. The top's change moved the worst ``top to
partitions`` paths by 0.2 ps.
