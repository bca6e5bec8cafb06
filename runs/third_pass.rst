Third layout pass: spare groups, the top's drop and closure
===========================================================

This pass put the spare groups of the respin into the base layout of every
level, closed the top's power and IR checks once the locked limits stopped
naming memory powers at the top, and brought every level to the die-area
goals of the limits. The RTL is unchanged (freeze at 1204f05). Run names are
those of ``runs/runs.csv``; the final layouts come from commit 3f0d711 for the
partitions and 70cc1f1 for the top, built from an empty build folder.

Spare groups
------------

``flow/spares.tcl`` places the groups after global placement, before the
scan chains are stitched (specification, Respin provisions), and
``flow/spare_stubs.tcl`` gives every spare gate output a V1 via and an M2
stub in the route stage. Figures of the final layouts (``tsf_slice_route_14``,
``tsf_fabric_route_16`` and ``tsf_top_route_21``), from
``make target-spares-*`` and the route stage's count of stubs:

==========  ======  =======  ================  =========  =========================
Level       Groups  Share    Worst reach       With clk   Gate outputs with their
                                               flops      via after routing
==========  ======  =======  ================  =========  =========================
tsf_slice   68      2.28%    16.63 um          68         916 of 944
tsf_fabric  34      2.32%    16.79 um          25         463 of 464
tsf_top     146     10.69%   16.47 um          6          1,168 of 1,168
==========  ======  =======  ================  =========  =========================

The top's share was 11.43% in ``tsf_top_route_20``. The same 115.9 um2 of
spare cells stand in both runs, and the hold repair of ``tsf_top_route_21``
grew the top's own cells from 1,014 to 1,084 um2.

Decisions, each from a run:

* ``tsf_top_global_route_16``: with flops in every group, the top's tree
  reached spare flops across the channels and edge rows, one of them 717 ps
  after the root. The client inputs' budgets count from the top's registers,
  and global route missed setup by 73.8 ps. Spare flops now stand only
  within 15 um of a register on ``clk``; the top's channel and edge-row
  groups hold gates and ties.
* ``tsf_slice_route_9``: with 3 ps of hold margin in the routed-layout
  repair, sign-off read the slice's hold at +1.0 ps (``--only slack``), on a
  client input into the ingress assembler; a spare flop on the ungated clock
  into a gated register's scan input set the router's own worst path. The
  repair now keeps 10 ps of hold in the partitions.
* ``tsf_slice_route_12`` (first whole run from an empty build, commit
  a0429bb): setup -1.6 ps at sign-off, ``scan_en`` into a clock gate's
  enable, behind a hold buffer of a barred size (``HB1xp67``) that the
  routed-layout repair took, since the route stage set no cell list. It now
  reads the placement's, and keeps 8 ps of setup margin.
* A probe of sign-off's frozen check on a trial slice showed that a V1 via
  may change its net but not its place, and that a new via wholly inside an
  output pin counts as a change on M1; hence the output stubs.

Outlines and utilization
------------------------

The spares, the hold repair and the setup margin grew the routed cells, so
the outlines were sized again, within the die-area goals of the limits:

============================  ============  ==========  ==========  ================
Run                           Growth        Die (um)    Routed      Die area / goal
                              setting                   util.       (um2)
============================  ============  ==========  ==========  ================
``tsf_slice_route_10``        16%           172.80 x    54.4%       28,955 / 29,400
                                            167.40
``tsf_slice_route_13``        19%           172.80 x    54.1%       29,300 / 29,400
                                            169.56
``tsf_slice_route_14``        20%           172.80 x    53.1%       29,393 / 29,400
                                            170.10
``tsf_fabric_route_12``       10%           222.91 x    47.6%       10,593 / 11,000
                                            47.52
``tsf_fabric_route_14``       27%           222.91 x    45.3%       10,954 / 11,000
                                            49.14
``tsf_fabric_route_16``       27%           222.91 x    46.4%       10,954 / 11,000
                                            49.14
============================  ============  ==========  ==========  ================

The slice's growth to 20% took the top over its goal with twelve port rows at
each edge (152,153 um2), so the edge strips now hold ten rows (2.70 um): the
die is 360.77 x 420.66 um, 151,763 um2 against 152,000.

The top's drop
--------------

With the memory powers gone from the top's limits, sign-off's power check
passed at the top and its ir check ran for the first time, on the layout of
``tsf_top_route_15``: 2.00% on VDD and 2.11% on VSS, against the top's 2%,
both at the fabric's centre. Sign-off draws each partition's current from its
M6 pins at the partition's centre line. Of the I²R loss in its current file,
44% lay on M6, almost all on the 1.6 um of fabric pin between the centre line
and the next M7 strap, 32% on M8 and 14% on M9. Feeding each bump at eight
points instead of three (a trial configuration) read 1.94% and 1.95%, so the
feed was not the cause. The top's M7 pairs now stand every 5.4 um with one
on the fabric's centre line, and M8 and M9 straps are 2 um wide, the deck's
greatest width. ``tsf_top_route_17`` then had nine router violations (M6
spacing where a channel strap met a fabric pin end to end, 48 nm apart);
the channel straps now stop a halo short of each partition
(``tsf_top_route_18`` and later: none).

Hold margins
------------

The fabric closed hold at +2.4 ps and flat timing at +6.3 ps in the previous
pass. Both margins hold through the spare insertion:

==============================  ========  ========================================================
Check                           Hold      Path that sets it (fast corner)
==============================  ========  ========================================================
tsf_slice, whole sign-off       +6.2 ps   input ``frx_data[29]`` into ``u_egress.frx_data_q[29]``
tsf_fabric, whole sign-off      +10.8 ps  input ``in0_data[95]`` into
                                          ``u_crossbar.gen_input[0].data_q[95]``
tsf_top, whole sign-off         +21.7 ps  within the top node's response FIFO
``flat_timing_4`` (3f0d711)     +5.9 ps   ``ring_in_data[32]`` into the top node's
                                          ``ring_out_data[32]``, both modes
``flat_timing_5``, final        +11.5 ps  ``ring_in_data[9]`` into the top node's request FIFO,
                                          both modes
==============================  ========  ========================================================

The partitions' 10 ps of routed-layout hold margin raised the fabric from
+2.4 to +10.8 ps. The slice's hold fell from +11.1 to +6.2 ps, on a
fabric-side input, and stays above the fabric's old margin. ``flat_timing_4`` fell 0.4 ps under the previous pass on a
ring input of the top, which the top alone read at +16.7 ps: flat timing
counts the input budgets from every register of the block. The top's
routed-layout repair now keeps 20 ps (``tsf_top_route_21``), and the flat
figure rose to +11.5 ps.

Verdicts
--------

Whole runs, one at a time, each with ``--record`` since the layouts changed
(the first whole run of the slice failed only the record check against the
figures of the previous pass); excerpts in ``runs/signoff_tsf_slice.txt``,
``runs/signoff_tsf_fabric.txt`` and ``runs/signoff_tsf_top.txt``:

==========  ============  ========  ========  ============  ========  ===============
Level       Verdict       Setup     Hold      Static drop   Power     Die area / goal
==========  ============  ========  ========  ============  ========  ===============
tsf_slice   SIGNOFF PASS  +18.7 ps  +6.2 ps   0.68%         56.3 mW   29,393 / 29,400
tsf_fabric  SIGNOFF PASS  +51.1 ps  +10.8 ps  0.32%         33.7 mW   10,954 / 11,000
tsf_top     SIGNOFF PASS  +83.4 ps  +21.7 ps  1.44% (VSS),  259.5 mW  151,763 /
                                              1.19% (VDD)             152,000
==========  ============  ========  ========  ============  ========  ===============

The worst path from a bump to a cell reads 2.12% (top 1.44% plus slice
0.68%) of the 3% (``make target-ir-budget``). The top's own grid analysis
(``make target-top-drop``) reads 0.78% as a cross-check; it takes M8 and M9
at the extraction rules' resistance and spreads each partition's current
over its pins. Reset-X passes on the RTL and the routed netlists of all
levels, scan shift on every placed netlist with the spare flops in the
chains, and flat timing (``flat_timing_5``) in both modes at both corners.
The top's DRC found nothing. No level has an M1 wire (sign-off's
``wire_length_M1_um`` is 0 at every level).

What was not run: sign-off at a release (``--release``); the fabric's
release draw of mutants was taken with ``--only mutants`` on a copy of its
configuration without the extra bench (26 of 30, 17 of 20), since a release
run takes every check. The respin's sign-off has not run.
