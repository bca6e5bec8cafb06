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
=========================  ====================================  ===========================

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
run. In run ``flat_timing_1`` a session took 4 to 9 minutes on one thread, with
three side by side, and about 3 GB.

``check-flat-timing-bad`` passes only when the check fails on two bad
inputs. The first is a copy of ``tsf_top.func.sdc`` with the ``clk`` period
cut to 800 ps (``tests/cases/flat_timing_bad/tight_period.patch``), which
must end with negative slack and exit 1. The second names a fabric SPEF that
does not exist and must stop with exit 2.

Results
-------

Run ``flat_timing_1`` was made at commit ``b387686`` on the final layouts of
``tsf_slice_route_7``, ``tsf_fabric_route_9`` and ``tsf_top_route_11``. Every
driver with a load had parasitics. Slacks are in ps. The ``func`` fast,
``shift`` fast and ``shift`` slow sessions were repeated after the script's
error handling was tightened, and gave the same tables.

=========================  ==========  ==========  ===========  ===========
Group                      func, slow  func, fast  shift, slow  shift, fast
                           setup       hold        setup        hold
=========================  ==========  ==========  ===========  ===========
Overall                    33.6        -2.0        4,367.4      -5.8
Slice to fabric            449.9       92.8        8,989.7      155.0
Fabric to slice            473.0       50.8        8,905.5      67.7
Slice to slice             8,900.3     121.0       8,900.3      121.0
Top to partitions          112.4       0.2         4,367.4      75.8
Partitions to top ports    169.3       63.5        5,046.6      91.0
=========================  ==========  ==========  ===========  ===========

The worst paths of ``func`` mode were these:

=================================  ==============================================================================
Check                              Path
=================================  ==============================================================================
Setup, overall                     ``u_fabric/u_registers.parity_error_count[0]`` to ``parity_error_count[15]``
Setup, slice to fabric             ``u_slice2/u_ingress.u_buffer.ftx_data[170]`` to
                                   ``u_fabric/u_crossbar.gen_input[2].data_q[170]``
Setup, fabric to slice             ``u_fabric/u_crossbar.gen_output[2].data_q[237]`` to
                                   ``u_slice2/u_egress.frx_data_q[237]``
Setup, top to partitions           ``ing0_valid`` to the enable of ``u_slice0/u_ingress.u_clock_gate``
Setup, partitions to top ports     ``u_slice1/u_ingress.u_buffer.entry_page[10]`` to ``scan_out[3]``
Hold, overall                      ``scan_in[14]`` to ``u_node.req_wdata[13]`` (scan input)
Hold, slice to fabric              ``u_slice0/u_ingress.u_buffer.ftx_side[8]`` to ``u_fabric/u_crossbar.in_side_q[8]``
Hold, fabric to slice              ``u_fabric/u_calendar.grant_slot[26]`` to
                                   ``u_slice3/u_ingress.u_buffer.grant_slot_q[2]``
Hold, top to partitions            ``ing3_ctx[0]`` to ``u_slice3/u_ingress.u_assembler.beat_ctx[0]``
Hold, partitions to top ports      ``u_slice0/u_egress.egr_valid`` to ``egr0_valid``
=================================  ==============================================================================

In ``shift`` mode both clocks run at 10 ns, so the ring segments bound the
boundary groups at the slow corner. In ``func`` mode the channels between
the slices and the fabric keep at least 449.9 ps of setup slack, so flat
timing asks for no repeater stage there. The worst setup path of the block
lies inside the fabric and has the same 33.6 ps as the fabric's own final
stage.

The check fails at the fast corner in both modes. The failing path runs from
the port ``scan_in[14]`` into a scan input of the top's ring node. Its input
delay counts from the register nearest the mean clock arrival, which in a
flat session is a flop of ``u_slice2`` at 256.3 ps, while the top's own flops
sit about one buffer behind the partitions' (the node's flop at 311.9 ps).
The top's own runs counted the mean over the top's flops only, and
``tsf_top_route_11`` had no hold slack under 10.4 ps. The client inputs
count from the same register, and their hold (0.2 ps on ``ing3_ctx[0]``) is
thin too. Whether the port budgets should count from the registers of the
whole block or from the top's own is still to be settled, and until then the
fast corner stays failed here.

Bad inputs
----------

With the ``clk`` period cut to 800 ps, the check failed with exit 1 on two
groups, as it must:

=========================  ==========  ==========================================================
Group                      Slack (ps)  Worst path
=========================  ==========  ==========================================================
Overall                    -120.0      ``u_fabric/u_registers.parity_error_count[0]`` to ``[15]``
Top to partitions          -41.3       ``ing0_valid`` to the enable of ``u_slice0/u_ingress.u_clock_gate``
Slice to fabric            296.3       ``u_slice2`` ``ftx_data[170]`` to the crossbar's input register
=========================  ==========  ==========================================================

With a fabric SPEF that does not exist it stopped at once with exit 2
(``FLAT TIMING CANNOT RUN: missing ...tsf_fabric.spef``). A Tcl error makes
OpenSTA exit with 1 as well, so the targets also ask for the script's verdict
line before they count an exit of 1 as negative slack. Note that OpenSTA
reads a script as it runs, so a script edited during a session can stop it.

Not checked
-----------

The typical corner was not timed, and neither were clock slew, capacitance
and fanout across the flat netlist, which sign-off judges at each level.
The SPEF files are the flow's own extraction, not sign-off's.
