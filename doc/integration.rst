Neepawa-TSF integration notes
=============================

Neepawa-TSF sits beside the packet switch and carries the constant-bit-rate
clients of four line-side ports. These notes say what the chip around it
must provide and in which order software brings it up. Port behaviour and
registers are in the Neepawa-TSF interface document, and the design is in
the Neepawa-TSF specification.

Clocks
------

==============  ================  ============================================
Clock           Frequency         Notes
==============  ================  ============================================
``clk``         1.048576 GHz      2^17 times the 8 kHz network frame
                                  reference, so a frame is 131,072
                                  cycles
``ring_clk``    100 MHz           Asynchronous to ``clk``. It may stop
                                  while no ring request is outstanding,
                                  and traffic does not need it.
Scan shift      100 MHz on both   Mode ``shift``, with ``scan_en`` and
                                  ``scan_mode`` high
==============  ================  ============================================

``frame_ref`` is a one-cycle pulse on ``clk``, timed at the block's pin with
480 ps of input delay. It must mark the first cycle of each 125 us frame. A
pulse off the frame boundary is counted and ignored, and a missing pulse is
not an error, so a reference that stops keeps the block running on its own
count.

``clk`` must run whenever the ring is used, including while ``rst_n`` is
low, because every request is executed or refused on the core side of its
node and the ring side of each queue leaves reset only after the core side
does.

Pins
----

The die is 360.77 um wide and 420.66 um tall. Its pins sit on two kinds of
edge:

==========================  ========  ===============================================
Pins                        Side      Placement
==========================  ========  ===============================================
``ing0_*``, ``egr0_*``,     Top       M5, over the client pins of slices 0 (left)
``ing1_*``, ``egr1_*``                and 1 (right), each through a buffer in the
                                      strip of rows between the die edge and the
                                      slice
``ing2_*``, ``egr2_*``,     Bottom    The same over slices 2 (left) and 3 (right)
``ing3_*``, ``egr3_*``
``clk``, ``rst_n``,         Left      M4 at a 0.192 um pitch, one column centred on
``ring_clk``,                         the band between the slice rows, beside the
``ring_rst_n``,                       top's own region
``frame_ref``, ring
ports, scan ports
==========================  ========  ===============================================

The right edge has no pins. Because slices 1 and 3 are mirrored copies, the
bit order of their client buses along the edge runs the other way from that
of slices 0 and 2. The exact positions are in the hand-off's LEF.

Port timing
-----------

==================================  =============  ==============
Ports                               Input delay    Output delay
==================================  =============  ==============
``ing<p>_*``                        380 ps
``egr<p>_*``                                       380 ps
``frame_ref``                       480 ps
``ring_in_*``, ``ring_out_*``       4.5 ns         4.5 ns
``scan_in``, ``scan_out`` (shift)   4.5 ns         4.5 ns
==================================  =============  ==============

These are the specification's budgets, counted from the mean arrival of the
clock at the block's registers. The block's timing views give the figures
at its pins. Every port has a buffer of its own next to its pin, and outside
scan mode every ``scan_out`` bit is held low, so it is known from the first
cycle after power-up.

Resets
------

Both resets are active low, asserted asynchronously and released through
synchronizers inside the block. Hold each one low for at least 16 cycles of
``ring_clk`` with both clocks running.

1. Release ``ring_rst_n``. The ring accepts flits once both sides of every
   node's queues are out of reset.
2. Release ``rst_n``. Each partition clears its calendars, slot maps and
   slot tags in 256 cycles, during which its ``STATUS`` bit 0 is high and
   its ring requests get retry.
3. The timebase starts at the first ``frame_ref`` that comes at least 512
   cycles after ``rst_n`` is released, and the top's ``STATUS`` bit 0 goes
   high. Its first period (period 0) brings the partitions into step. The
   ports take ingress beats from port cycle 4 of period 0, and clients
   send their first cells in period 1.

The two resets may also be used alone. A core reset stops traffic, clears
the configuration and answers every queued ring request with retry. A ring
reset drops the requests not yet answered and leaves traffic and
configuration running, so software must resend whatever it had in flight.

Ring bring-up
-------------

Read ``ID`` (address 0x0000) of each node in ring order (0, 4, 5, 1, 7, 6)
and check the level and node number in each response. Give each request its
own tag, keep at most eight requests queued at any node, and resend a
request that comes back with retry. A request that returns still marked new
named no node.

Configuration before the first switchover
-----------------------------------------

After reset page 0 is active and empty, and writes to the active page are
refused. The first schedule is therefore written into page 1 and made
active by a switchover:

1. Write each fabric calendar for page 1 (valid and output port for each
   input and slot), with no two inputs naming one output in the same slot.
2. Write each slice's slot map for page 1, one cyclic list in ascending
   slot order for each context, and the slot tag for page 1 of every slot
   that the calendars deliver to that slice.
3. Write ``POINTER1`` of each context, with the valid bit and the lowest
   slot of its page-1 list.
4. Wait for the done response of every write. Writes to different nodes are
   not ordered with the arm.
5. Write ``CONTROL.ARM`` of node 0, after the timebase has started. If it
   executes in period j, page 1 is active from period j + 2 (B), and the
   top's ``STATUS`` bit 1 shows it.
6. Wait until ``STATUS`` bit 2 (pending) is low, at port cycle 32 of B + 1,
   before writing page 0, which is now the shadow page.

Every later change follows the same steps on the shadow page. To be
hitless it must be make-before-break (a slot changes owner only through a
page in which both its calendar entry and its slot map word are invalid),
and each client must stay inside its arrival windows taken from the grants
it really gets, the old page's up to B − 1 and the new page's from B on. A
client whose slot moves earlier must send earlier by the same number of
slots.

Mappers
-------

The mapper on each client bus must keep to these rules:

* A cell is a first beat (``ing_first`` high) and a last beat of the same
  context, and beats of other contexts may come between them.
* Two last beats are never in consecutive cycles.
* The context number is below ``CONTEXTS``, which ``tsf_pkg`` sets.
* The last beat of each cell lies in its context's arrival window, which
  opens after the closing of the previous slot of the context's list and
  ends at the closing of the slot that the cell is meant for. Slot s
  closes after port cycle 2s − 4, counted from the ``frame_ref`` cycle.
* A context that joins at a switchover sends its first cell no earlier than
  period B − 1. A context that leaves sends nothing after its last old-page
  slot has closed in B − 1.

For example, a context that owns slots 10 and 200 sends one cell with its
last beat in port cycles 17 to 396 and the next in 397 to 16 of the
following period. Beats during reset, during the clearing walk and before
port cycle 4 of period 0 are ignored.

On the egress side every slot s leaves at port cycle 2s + 18 of the period
after it was sent, with ``egr_ctx`` from the slot tag, and the receiver
must take every beat, since the bus has no backpressure.

Power
-----

The block's power grid is fed at the bump positions in ``power.sources``.
Its static drop budget is 3% of the supply on each rail inside the block,
measured from those bumps: 16 um pads on a 40 um grid, VDD and VSS in a
checkerboard, each feeding the M9 straps of its net under it
(``flow/tsf_top.bumps``). Measured by sign-off on the base's routed layouts
(release run ``release_1``), the block draws 259.5 mW in the sustained
workload, the memories counted at their stated powers, and the worst static
drop is 1.44% on VSS at the top plus 0.68% inside a slice. With no slot
assigned the standard cells draw 10.77% of their full-load power, within the
15% of the specification. The respin's figures are in the README.

Respin revision
---------------

Both revisions ship, and for the chip around the block they are the same:
ports, pin positions, timing views, clocks, resets and power do not change.
Neither the ``ID`` words nor any other register tell them apart, so software
takes the revision from the chip's own revision register. Two things differ,
both specified in the Neepawa-TSF respin document.

The switchover takes effect on a frame boundary. In step 5 above page 1 is
active from the first frame boundary at or after period j + 2, so the wait
can be up to 257 periods and ``STATUS`` bit 2 can stay high for up to 126 us.
Software should:

* send the arm only after a ``PERIOD`` read of 253 or less, and read
  ``PERIOD`` again as its next request to node 0. A value of 0 to 254 means
  that B is the next frame boundary. After a value of 255 it reads ``STATUS``
  once the next frame has begun, and ``PAGE`` shows whether B has passed.
* still write the whole new page before the arm. A shadow write made while
  the switchover waits counts only when it is answered done, and after a
  retry the switchover goes ahead without it.
* keep the ``PAGE`` read before the arm. After a ring reset the arm was
  executed if pending is 1 or ``PAGE`` has changed.

On the line side the calendars change at the frame boundary, but the client
buses see the change spread around it as before. New-page cells arrive during
the last period of the old frame, and the egress carries the new slot tags
from port cycle 18 of the period after the boundary, 530 cycles after the
``frame_ref`` pulse. The framer must keep its frame through the wait. A pulse
off the boundary is counted and does not move B.

Each slice's ``STATUS`` bit 15 is a sticky flag, set when an assigned egress
slot is replayed with no cell written. Software polls it in each slice node,
finds the context in the ``EMPTY_SLOTS`` counters and clears the flag by
writing ``STATUS`` with data 0x8000. A core reset clears it and a ring reset
keeps it.

The respin is a metal-only change of the base's masks. Every layer through
V1 is the base's, shape for shape, and the changed layers are M2 to M6 in
each slice and M2 to M7 in the block (the four slices' changes included).
The changes are made by script on the base's routed databases, the slice's
first, then the top's with the changed slice's views beside it. ``make
respin-signoff`` runs both, their XOR against the base's GDS, the proofs
against the patched RTL and the respin's sign-off, and the hand-off ships the
scripts and patches with the respin's views. The scripts choose their spare
gates on the database they are given and stop when the change is not clean
(a V1 via added or removed, a router violation, or 30 gates or more), so they
serve only on the base's own routed databases.

Hand-off views
--------------

Each revision is handed over as a folder of its own, ``base`` and ``respin``,
which ``make handoff`` writes into ``build/handoff/``. Every level
(``tsf_slice``, ``tsf_fabric`` and ``tsf_top``) has a folder there with the
files below. The respin changes the metal of the slice and the top, and its
fabric folder is the base's, file for file.

=============================  ===============================================
File                           Contents
=============================  ===============================================
``<level>.gds``                Layout with the kit's cells merged in. The
                               top's holds the partitions' own GDS. Layer
                               31/0 is left out (below).
``<level>.lef``                Abstract for placing the level as a block
``<level>_<corner>.lib``       Timing view at ``slow`` (SS, 0.63 V, 100 C),
                               ``fast`` (FF, 0.77 V, 0 C) and ``typical``
                               (TT, 0.70 V, 25 C)
``<level>.v``                  Routed netlist of logic cells and macros
``<level>_<corner>.spef``      Parasitics of the routed wires
``<level>.func.sdc``,          Constraints of the functional and scan shift
``<level>.shift.sdc``          modes
``<level>/eco_report.txt``     Respin only: the layout change of the slice
                               and of the top
``eco/``                       Respin only: the RTL, testbench and model
                               patches and the layout change scripts
``README.rst``                 Commit, sign-off verdicts and what is left out
``manifest.json``              Size and SHA-256 of every other file, the
                               scripts and inputs that made each one, and the
                               runs that the files come from
=============================  ===============================================

The manifest names the commit the folder was packed from and whether the
checkout had local changes. For each level it gives the figures of the flow's
final stage, for a changed level those of the layout change too, and the
verdict of the level's sign-off report, or says plainly that the report is
missing. ``make handoff`` ends by checking every folder against its manifest,
and stops when an input file is missing.

Every file in the manifest lists the scripts and inputs that made it, each
with its SHA-256, so a view can be traced to the project's files:

=============================  ===============================================
File                           Made from
=============================  ===============================================
``<level>.gds``                The merge script, the level's DEF, the kit's
                               layer map, technology LEF, cell LEFs and cell
                               GDS, the memories' LEFs or, at the top, the
                               partitions' LEF and GDS, and the script that
                               takes out the placement blockages (below)
``<level>.lef``, ``.lib``      The views script, the flow's common script and
                               settings, the constraints, the routed database
                               and its parasitics, and at the top the
                               partitions' views
``<level>.v``, ``.spef``       In the base, every file of the flow and the
                               constraints, the synthesis script, the route
                               stage's hook and the RTL. In a changed level,
                               the inputs that its layout change recorded.
``<level>.<mode>.sdc``         The constraint writer, the mode's constraint
                               files, the flow's common script and settings,
                               the routed database and its parasitics, and at
                               the top the partitions' views
=============================  ===============================================

A layout change adds the same record to its ``eco.json`` when it ends: the
start database, the change and hold scripts, the flow's common script and
settings, the constraints, the wiring check hook and, at the top, the
partitions' views of the same revision. Inputs that the project commits are
named by their path in it, and ``make handoff`` fails when one of them differs
from the file at the commit that the folder was packed from, or when an input
inside the checkout is neither committed nor ignored by it. A view made from a
script with local changes therefore cannot be handed over. Built files, such
as the routed databases, parasitics, DEF files, GDS and the partitions'
views, are named by their full path, whether the build folder stands inside
the checkout or is a link to a folder elsewhere: no commit holds them, and
their sums stand as recorded. The base's layouts
were made by the whole flow over many stages, so their list is every file
that the flow reads. Their sums are taken when the folder is packed and show
the files of that commit. That the layouts are current with those files rests
on the flow's own stamps, which redo a stage whenever the sums of its inputs
change.

The merge that writes each GDS reads the DEF with the kit's reader settings,
which turn the DEF's placement blockages into shapes on a layer of the
reader's own (``PLACEMENT_BLK``). The kit's layer map does not name that
layer, so the reader gives it a number of its own, here 31/0. Only the top has
placement blockages: the five soft ones that keep its cells out of the
channels. The layer is an artifact of the merge and no mask, so the hand-off
writes its copy of each GDS without any layer that the kit does not name,
provided that such a layer holds exactly the DEF's placement blockages. Any
other unnamed layer stops the hand-off. Nothing else changes: on the base's
top the copy holds the same 468 cells and the same shapes on each of the
other 48 layers. The GDS that sign-off reads still holds the layer, as does
the respin's top, because the merge step of the flow is unchanged.

The top's LEF and Liberty views are written from its routed database as the
partitions' are, one corner a session, with the partitions' views of the
same revision beside it. All timing views leave the port drivers out, so the
chip's own driver of each input must be timed at the chip level. The SDC
files are written by the router from the constraint files, one session a
mode, on the routed database with its parasitics. Each one stands alone,
because every file the constraints source is resolved into it and every port
delay names its reference register pin (the register nearest the mean clock
arrival at the slow and fast corners together). Its driving cells name no
library, so it reads at any corner. Each file is read back by the open timer
with the level's netlist and the fast libraries alone before it is handed
over.

The hand-off does not include:

* timing views of the SRAMs beyond the kit's, which are typical only, so
  every timing figure on a path through an SRAM is an estimate,
* a netlist with the physical cells (taps and fill) for LVS,
* parasitics extracted for each corner, since the kit has one extraction
  model and the three SPEF files of a level hold the same extraction,
* layouts of the SRAMs, whose cells stay empty in the GDS because the kit
  has none,
* the layout databases and DEF files.
