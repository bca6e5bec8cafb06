Neepawa-TSF specification
=========================

Neepawa-TSF carries constant-bit-rate clients between the four line-side
ports of the aggregation chip. Each port slice pairs the beats of its
256-bit client bus into 64-byte cells, holds every cell in the ingress
buffer entry of its slot, and sends it through a 4x4 crossbar when the
fabric grants that slot. The receiving slice writes every slot into its
egress buffer and plays it out one calendar period later. Two calendar
pages let software prepare a new schedule while the old one runs, and one
command moves the fabric and all slices to it at a period boundary.

The block runs at 1.048576 GHz (``clk``, 953.674 ps), which is 2^17 times
the 8 kHz frame reference. A period is 512 cycles and holds 256 slots of two
cycles, and every slot of every port carries one 512-bit cell, so a slot is
worth 1.048576 Gb/s, a port 268.4 Gb/s and the block 1,073.74 Gb/s. Port
behaviour, registers and ring flits are given in the Neepawa-TSF interface
document. This document covers how the block is built.

The block has three levels: the slice (``tsf_slice``, hardened once and
placed four times as ``u_slice0`` to ``u_slice3``), the fabric
(``tsf_fabric``, ``u_fabric``) and the top (``tsf_top``), which holds the
timebase, its own ring node and the wiring between the partitions.

Data flow
---------

A cell of context 5 on port 0 takes this path:

1. Its first beat arrives on ``ing0_*`` and is written into the staging SRAM
   at address 5.
2. Its last beat arrives. The staged beat is read back, and the cell is
   placed in the ingress buffer entry of the slot that context 5's pointer
   names, say slot 10. The pointer moves to the next slot of context 5's
   list in the slot map.
3. In slot 10 the fabric reads its active calendar for input 0, finds
   output 2, and grants slot 10 to slice 0.
4. Slice 0 reads entry 10 and sends the cell as two beats with a 16-bit
   sideband. The fabric checks the page bit and switches the beats to
   output 2.
5. Slice 2 writes the slot into entry 10 of its egress buffer, with the
   page the fabric stamped on it. One period later it reads entry 10, looks
   up the egress context in the slot tag half of that page, and plays the
   cell out on ``egr2_*``.

Units
-----

=========================  ======  ==================================================  =======================
Unit                       Level   Function                                            Memories
=========================  ======  ==================================================  =======================
Ingress assembler          slice   Pairs beats into cells, places each cell in the     1 x 64x256 staging,
                                   entry of its context's next slot                    1 x 256x32 slot map
Ingress buffer             slice   One entry for each slot, with a valid and a page    4 x 256x128
                                   flop for each entry, read as two beats on a grant
Fabric                     fabric  Active and shadow calendar for each input port,     8 x 256x32 calendars
                                   grants, page check, 4x4 crossbar
Egress replay              slice   Writes every arriving slot, replays it one period   4 x 256x128,
                                   later under the slot tag of its page                1 x 256x32 slot tag
Timebase and switchover    top     Period and frame counters, ``frame_ref`` check,     none
                                   switchover command
Ring node                  all     Configuration and status registers, queues          none
                                   between ``ring_clk`` and ``clk``
=========================  ======  ==================================================  =======================

The per-context registers (the staged flag, the two pointers and the
ingress and egress counters) scale with ``CONTEXTS`` in ``tsf_pkg``. The
plan started from 48 and accepts 32 to 64, and the package now sets 32 to
keep the slice nearer its planned size.

Every SRAM, clock gate and synchronizer sits behind a wrapper. The kit's
behavioural SRAM models OR a write into the old word and one macro has no
model, so each SRAM wrapper has its own simulation model.

Memories and their port schedules
---------------------------------

All 52 macros are single-port, so each has a fixed schedule. Their Liberty
views are typical only, and every timing figure that depends on them is an
estimate timed with the 10% typical-view derate.

================  =========================  =====  ======================================
Memory            Macro                      Count  Schedule
================  =========================  =====  ======================================
Ingress bank A    fakeram_256x128 (0, 1)     2      Grant reads in odd port cycles,
                                                    placement writes in even ones
Ingress bank B    fakeram_256x128 (2, 3)     2      Grant reads in even port cycles,
                                                    placement writes in odd ones
Staging           fakeram7_64x256            1      Written by every first beat, read by
                                                    every last beat, one access a cycle
Slot map          fakeram7_256x32            1      One read per cell and one slot-ahead
                                                    read per closing, ring accesses in
                                                    the free cycles
Egress bank A     fakeram_256x128            2      Replay read in odd cycles, write in
                                                    even ones
Egress bank B     fakeram_256x128            2      Replay read in even cycles, write in
                                                    odd ones
Slot tag          fakeram7_256x32            1      One read per slot for the replay,
                                                    ring accesses in the other cycle
Calendar          fakeram7_256x32            8      Active page read once per slot,
                                                    shadow page free for the ring
================  =========================  =====  ======================================

A 512-bit cell spans four 256x128 macros. Bank A holds beat 0 and bank B
beat 1, and a grant reads bank A in one cycle and bank B in the next. A cell
therefore needs one write cycle in each bank, and the ingress buffer takes
at most one cell every two cycles. That is why two last beats may never come
in consecutive cycles.

The slot map and slot tag keep page g in bits ``[16g+15:16g]`` of each word,
with the half-word layouts of the Neepawa-TSF interface (section Registers).
Neither 256x32 macro has a write mask, so a ring write to one half is a read
and a write in two free cycles, and keeps the other half. A ring access that
finds no free cycle within 512 cycles is answered with retry.

Each slot needs a placement read for its cell and a slot-ahead read for its
closing. The slot-ahead read is skipped when the entry already holds a cell
or has one in flight, since the closing check cannot move a pointer then. A
cell whose last beat comes in the last cycle of its window is in flight when
its slot closes, so at full load with every cell that late a cycle stays
free and ring accesses to the slot map are answered done. The slot map runs
out of free cycles when a cell is decided in every two-cycle window while
the slots that close meanwhile have empty entries with nothing on the way.
For example, a client that sends a cell every other cycle for a context with
no valid pointer makes every cell an overrun and leaves every entry empty. A
slot map access is then answered with retry after 512 cycles.

Slot timing
-----------

Times are port cycles, counted from the cycle in which ``frame_ref`` is
high at the top's pin, as in the Neepawa-TSF interface (section Time
reference). The timebase delivers ``tb_sync`` to every partition at port
cycle 3 at the partition pins, and each partition keeps its own slot counter
aligned to it. The table follows slot s of period k. Cycles past 511 run
into period k + 1, so each partition carries the page with the slot rather
than taking it from the current period.

==================  ===========  =================================================
Port cycle          Place        Event
==================  ===========  =================================================
2s − 4              slice pins   Last beat that can still be sent in slot s
2s + 7              fabric pins  Grant of slot s (``grant<p>_valid``,
                                 ``grant<p>_slot``)
2s + 8              slice        Grant registered, crossing cycle 0. Latest
                                 ingress bank A write and entry flags for slot s
2s + 9              slice        Ingress bank A read, entry flags read and cleared
2s + 10             slice        SRAM data of beat 0, bank B read
2s + 11             slice pins   Transmit beat 0 (``ftx_data``, ``ftx_side``)
2s + 12             fabric       Input register, page check
2s + 13             fabric       Crossbar register
2s + 14             fabric pins  Output beat 0 (``out<q>_*``)
2s + 15             slice        Receive register
2s + 16             slice        Egress bank A write, written and page flops
2s + 17             slice        Egress bank B write, crossing cycle 9
2s + 15 (k + 1)     slice        Replay bank A read
2s + 16 (k + 1)     slice        Replay data
2s + 17 (k + 1)     slice        Egress channel register
2s + 18 (k + 1)     slice pins   Egress first beat (``egr_first`` high)
2s + 19 (k + 1)     slice pins   Egress last beat
==================  ===========  =================================================

The entries marked (k + 1) are in the next period. Beat 1 follows beat 0
one cycle later at every step. Egress entry s is read one cycle before it
is rewritten, so each egress bank alternates read and write every cycle and
the replay delay is one period less one cycle.

The sideband carries valid (bit 0), page (bit 1), beat (bit 2) and eight
parity bits (bits 15:8), bit 8 + i being the even parity of data bits
``[32i+31:32i]`` of the beat. A slice sends an empty slot with the sideband
all zero, and the fabric stamps the period's page on every slot it delivers.

Crossing budget
~~~~~~~~~~~~~~~

The crossing runs from the grant reaching a slice to the last beat in the
egress buffer and may take at most 11 cycles. We use 9.

=====  ===============================================  ====================
Cycle  Beat 0                                           Beat 1
=====  ===============================================  ====================
0      Grant registered at the slice's fabric edge
1      Bank A read issued
2      SRAM data out (218 ps typical)                   Bank B read issued
3      Slice transmit register at the slice pin         SRAM data out
4      Fabric input register                            Transmit register
5      Crossbar register                                Input register
6      Fabric output register at the fabric pin         Crossbar register
7      Slice receive register                           Output register
8      Egress bank A write                              Receive register
9                                                       Egress bank B write
=====  ===============================================  ====================

The two spare cycles are for a repeater stage if flat timing asks for one.
A single extra cycle would put the egress writes on the read phase of the
banks, so both are used together. The egress writes then move to 2s + 18
and 2s + 19, the replay reads stay where they are, and the egress port
timing does not change.

Ingress placement
-----------------

Each context has, for each page, a pointer to the slot that its next cell
fills, and the slot map holds each context's slots as a cyclic list in
ascending slot order. The Neepawa-TSF interface (section Placement and the
arrival window) gives the rules seen at the ports. Inside the slice they
come down to a placement stage, a closing check and a fixed pipeline.

Placement stage
~~~~~~~~~~~~~~~

A complete cell reaches the placement stage, which reads its context's
pointer and the slot map word of the pointer's slot. The stage takes one
cell every two cycles in a fixed phase. A cell whose last beat arrives in
the other phase waits one cycle in the skid register. The bus rule
guarantees that the skid register is empty when the next cell arrives.

The stage drops the cell as an overrun when the context has no valid
pointer in the page that applies, or when the target entry is full. The
entry counts as full when it will still hold an earlier cell in the cycle in
which this cell's own flags are set. If the slot has closed and its grant
reads the entry before then, only cells placed after that closing count. In
every other case the entry's valid flag and every cell in flight to it
count. A cell that is not dropped goes into the pipeline with its target
slot, and the pointer moves to the next slot of the list. Each decision must
see the pointer updates of every earlier decision and closing, from
forwarding paths where the pipeline needs them.

For example, context 9 owns only slot 40, which closes at port cycle 76 and
is read by its grant at 89. A conforming client sends its next cell at port
cycle 80, while entry 40 still holds the cell that leaves at 89. The new
cell's flags are set at 92, after the grant has emptied the entry, so the
cell is placed for the next period. Testing the entry as it stood at 80
would drop a cell from a client that kept every rule.

Closing check
~~~~~~~~~~~~~

Slot s closes after the beats of port cycle 2s − 4. Its check counts every
cell whose last beat came by then, including the cell decided for the same
closing and every cell still in the pipeline. The entry counts as empty when
its valid flag is low and no such cell is on its way to it. If it is empty,
and the pointer of the slot's owner is at s, the pointer moves to the next
slot of the list and an underrun is counted for the owner.

The owner and next slot come from the slot map read one slot ahead from the
slice's own slot counter. For example, context 5 owns slots 10 and 200 and
its first cell arrives just after slot 10 closes. The check finds entry 10
empty with the pointer at 10, moves the pointer to 200 and counts an
underrun, so this cell leaves in slot 200 and the next one in slot 10 of the
following period.

Fixed pipeline length
~~~~~~~~~~~~~~~~~~~~~

A cell whose last beat is at port cycle t writes bank A and sets its entry's
valid and page flags in cycle t + 12 when t is even, and t + 13 when t is
odd. Bank B is written in the next cycle. A cell that closed its slot at
2s − 4 therefore sets its flags at 2s + 8, one cycle before the grant reads
bank A. A cell whose last beat is one cycle later sets them at 2s + 10, after
the grant has read both banks.

The pipeline must have exactly this length. A longer one makes a cell miss
the grant it was counted for, and a later cell of its context overtakes it.
A shorter one lets a cell that missed the closing reach an empty entry
before the grant and leave a period early, ahead of the order the closing
check assumed. Where the natural pipeline is shorter, the padding is best
put ahead of the staging SRAM, where it delays one 256-bit beat rather than
the whole cell.

Because bank A is written first, with the flags, and bank B in the next
cycle, a grant that reads bank A then bank B sees either the whole old cell
or the whole new one.

Switchover
----------

A ring write of ``CONTROL.ARM`` to the top node arms a switchover. If it is
executed in period j, the boundary B is j + 2, and grants in period B and
later use the new page. An arm before the timebase has started gets retry.
The switchover decision is made only in the timebase, which drives three
signals to every partition. They reach the partition pins at port cycle 3,
like ``tb_sync``, and are registered there in port cycle 4.

==============  ===========================================================
Signal          Meaning
==============  ===========================================================
``tb_sync``     One-cycle pulse at the start of each period
``tb_page``     Page of the current period, changing with ``tb_sync`` of B
``tb_switch``   High through period B − 1
==============  ===========================================================

The switchover is pending from the arm until port cycle 32 of B + 1, and
the top node refuses a new arm until then. Each partition locks both pages
against ring writes from port cycle 4 of B − 1 (port cycle 5 in the fabric,
whose notice passes one more register), when it first sees
``tb_switch``, to port cycle 31 of B + 1, counting the two periods itself.
Outside that window it refuses writes to the active page only. A write to
the shadow page between the arm and B − 1 is executed, because that page is
not in use yet. Software must wait for the done response of the arm before
it counts on the lock.

Period B − 1
~~~~~~~~~~~~

During B − 1 a slice places a cell by the old page while its context's old
pointer names a slot that has not yet closed for B − 1. Once that slot has
closed, or when the old pointer is not valid, the cell goes by the new page.
A new-page cell may only enter an entry that no old-page grant reads in
B − 1, which is a slot that has already closed for B − 1 or one that the old
page leaves unassigned. Otherwise the cell is dropped and counted as an
overrun of its context. Because of the fixed pipeline length, a cell placed
after the closing of a slot is written after that slot's grant has read
its entry.

Slots 0 and 1 of B − 1 close at port cycles 508 and 510 of B − 2, before a
slice has the notice. The placement decision for the cells of each closing
therefore comes nine cycles after it (port cycle 2m + 5 for slot m), so the
cells of those two windows, whose last beats come from port cycle 507 of
B − 2 on, are decided in B − 1, at port cycles 5 and 7, with the notice
known.

Each context's new-page pointer must be written before the arm, to the
lowest slot of its new list. A context with no slot in the old page can
therefore send its first cell from the start of B − 1.

Page bit and egress
~~~~~~~~~~~~~~~~~~~

The page bit is stored with each cell and travels in the sideband. The
fabric compares it with the page of the grant's period and drops a mismatch
as a page error. The fabric stamps the period's page on every slot that it
delivers, empty or not, and the egress writes its written and page flops on
every slot. The replay then picks the slot tag half by the stored page, so
the cells of B − 1, replayed in B, use the old tags, and a slot that the new
page leaves unassigned raises no false empty-slot event.

The last cell of B − 1 (slot 255) leaves the egress at port cycle 16 of
period B + 1. The pages stay locked until port cycle 31 of B + 1 so that no
ring write can relabel a slot tag half that a replay still reads.

Hitless conditions
~~~~~~~~~~~~~~~~~~

The Neepawa-TSF interface (section Switchover) states the two conditions,
make-before-break and each client inside its arrival windows taken from the
grants it really gets, the old page's up to B − 1 and the new page's from B
on. For example, a context that moves from slot 10 to slot 200 gets a
window from the closing of slot 10 in B − 1 to the closing of slot 200 in
B. A client that keeps its old timing and leads its old grants by more than
66 slots (256 − 190) sends its next cell before slot 200 of B has left, and
that cell is an overrun. A context that moves from slot 200 to slot 10 must
send the cell meant for slot 10 of B earlier than its old timing by 190
slots. A client that keeps its old timing misses that closing, so slot 10 of
B goes out empty, with an underrun and an ``EMPTY_SLOTS`` count.

Control ring
------------

The ring runs ``ring_in_*`` through the top node, slice 0, slice 1, the
fabric, slice 3 and slice 2 to ``ring_out_*``. Each node registers the flit
for one ``ring_clk`` cycle. It marks a request to itself accepted and queues
it, or marks it retry when its queue is full or its core side is in reset or
in the clearing walk. The queue is an asynchronous FIFO of eight requests
into ``clk``. The core executes requests in arrival order, using free SRAM
cycles, and returns a response (done or retry, with the read data) through
a second FIFO. The node inserts it into the first ring cycle with no flit at
its input.

Every accepted request gets one response after the core has executed
or refused it. Accepted means queued, not done. No register is copied into
the ``ring_clk`` domain, and counters and SRAM words are read in the core.
Slices take their node number from ``slice_id[1:0]``, tied at the top.

Crossings and resets
--------------------

The two FIFOs of each ring node and the reset synchronizers are the only
crossings. The ``tb_*`` signals, ``frame_ref`` and the client buses are all
on ``clk``. Each FIFO passes Gray-coded pointers through two-stage
synchronizers behind the synchronizer wrapper.
The node's ring side also receives a synchronized copy of the core's busy
state (core reset or clearing walk) for the flit-level retry.

Each reset is asserted asynchronously, released through a two-stage
synchronizer at the top and distributed as a registered synchronous
active-high reset, because no ASAP7 scan flop has an asynchronous reset.

* ``rst_n`` resets the core logic. The FIFOs and the node logic that drains
  them stay running, so a core reset alone keeps the queues and answers
  every queued request with retry. After release each partition clears
  every calendar, slot map and slot tag by a walk of all 256 addresses.
* ``ring_rst_n`` resets the ring nodes and both sides of both FIFOs, each
  side through a synchronizer into its own clock. The ring side stays in
  reset until the core side is out of reset, so no flit is queued into a
  half-reset FIFO. Traffic and configuration run on.

While in reset or in the clearing walk, ingress beats are ignored and the
egress bus is idle.

Clocking
--------

======================  ==========  ===========================================
Clock                   Period      Use
======================  ==========  ===========================================
``clk``                 953.674 ps  Core, all datapaths and memories
``ring_clk``            10 ns       Ring nodes, asynchronous to ``clk``
both, in ``shift``      10 ns       Scan shift
======================  ==========  ===========================================

The top's tree drives each partition's ``clk`` pin and the top's own flops,
and is balanced to each partition's insertion delay, so that the registers
on both sides of a boundary see a small skew. Partition clock pins sit on
the edges nearest the die centre. Flat timing across the levels is the
check.

Clock gates wrap the ASAP7 ICG with the test enable tied to ``scan_en``.
Coarse gates sit right below each partition's clock root and stop the
datapath, SRAM registers and context counters of a port that has no
assigned slot in either page. Each partition keeps a count of assigned
entries per page, updated by the ring's read-modify-writes, for this
enable. Fine gates take each slot's enable one slot ahead, from the
calendar entry in the fabric and from the grant and the slot tag entry in
the slice. Every gate is held open during reset, the
clearing walk and ``scan_mode``, so every register behind it sees the
reset. SRAM chip enables are low whenever a macro is not accessed.

Test
----

Scan flops replace every functional flop after the floorplan, except the
reset synchronizer stages. ``scan_mode`` holds the clock gates open and
bypasses the reset synchronizers. Each chain holds the flops of one clock,
so no chain changes clock and none needs a lockup latch. The stitch script
still adds one at any point where a chain would change clock.

===================  =======  ==============  ========================
Level                Chains   Clock           Scan ports
===================  =======  ==============  ========================
Slice p (p = 0..3)   2        ``clk``         ``scan_in[3p+1:3p]``
Slice p              1        ``ring_clk``    ``scan_in[3p+2]``
Fabric               1        ``clk``         ``scan_in[12]``
Fabric               1        ``ring_clk``    ``scan_in[13]``
Top                  1        ``clk``         ``scan_in[14]``
Top                  1        ``ring_clk``    ``scan_in[15]``
===================  =======  ==============  ========================

``scan_out`` uses the same numbering. Chains are stitched by location after
a first global placement, in stripes, and within a stripe the flops of one
clock gate follow each other, since a hop between two gates' flops crosses
the skew between their trees and most such hops need a hold buffer.
``scan_en`` gets a buffer tree. Every chain
ends on a register without reset, so the top gates each of the sixteen
``scan_out`` ports with ``scan_mode`` and a buffer. Outside scan mode the
block's ``scan_out`` is low from the first cycle, as the RTL's tied-off
ports are, while a partition's own ``scan_out`` pin carries its last
register.

Power
-----

Standard-cell power with no slot assigned must stay at or below 15% of full
load, because shelf power budgets count unequipped cards. With no slot
assigned in either page the coarse gates stop every datapath, so only the
timebase, the ring nodes, the slot counters and the clock trees down to the
coarse gates keep switching. The ratio is measured from the testbench's idle
and sustained workload runs.

Static IR drop may be at most 3% of the supply on each rail. Because the
drops of the levels add, each partition gets 1% and the top's grid 2%. The
macro powers are estimates.

==========  =========================  ==========  =========  ==============
Level       Macros                     Power (mW)  mA at      Drop budget at
                                                   0.63 V     0.63 V
==========  =========================  ==========  =========  ==============
Slice       8 x 2.0 + 1.8 + 2 x 0.6    19.0        30.2       6.3 mV (1%)
Fabric      8 x 0.6                    4.8         7.6        6.3 mV (1%)
Top grid    4 slices and the fabric    80.8        128.3      12.6 mV (2%)
==========  =========================  ==========  =========  ==============

The cells' share of the current comes from the sustained workload's activity
and is not known yet.

Respin provisions
-----------------

Spare groups of gates, muxes and scan flops on existing clock leaves and
chains fill 2% of each level's cell area, with every row within 20 um of a
group. Their inputs are tied through tie cells. Groups beside each ring node
also hold flops on ``ring_clk`` leaves. Signal and clock nets route on M2
and above at every level, so a metal-only change never has to cut an M1
wire.

We measure the reach as the Manhattan distance from every row site to the
nearest cell of a group, and the share as the groups' cell area over the
level's standard-cell area (taps, buffers and spares included, fill and
macros excluded), with ``scripts/targets/spares.py`` at every level.

Where the groups stand. ``flow/spares.tcl`` runs in the placement stage,
after global placement and before the scan chains are stitched, and finds
everything it needs by query: the rows (cut around the macros by the
floorplan), the clock, ring clock and scan-enable nets at their ports, the
registers on ``clk`` and the ring node's cells. It sets a group on every point
of a staggered 18 um grid that has a row within half a pitch, moved onto
its nearest row, and then walks the rows about 1 um apart and adds a group
wherever a point is still more than 17 um from every group, which happens
beside macros and at the ends of channels. A grid reaches every point within
one pitch (half a pitch across and half along), so 18 um with the groups'
own extent keeps the reach under the 20 um limit with room for the detailed
placer's moves. At the top the rows are the top's own (its region at the
band's left end, the band beyond the fabric's right end, the channels and
the edge rows of the client ports), so groups stand in all of them.

What a group holds. A set is two tie cells, two scan flops (``SDFHx1``), two
NAND2, two NOR2, two inverters, one AO21 and one AO22, which with an
inverter on its select is the mux. These types build both respin changes
(Neepawa-TSF respin, section Gate budget). Each group holds one
or more whole sets, added round the groups until the spare area reaches the
level's setting (2.6% of the cell area at global placement in the slice,
2.8% in the fabric, 2.4% at the top; the clock tree and repair add 12 to 20%
to the cell area after it, so the routed share stays over 2%). Every spare
input is tied low through a tie cell of its group. Spare flops sit on the
level's ``clk`` net with their D tied low and their scan enable on
``scan_en``, and the scan stitching puts them into the chains of ``clk``, so
the scan tests cover them. They are left free for the tree builder and the
repair; gates and ties are held by dont_touch.

Spare flops go only into groups within 15 um of a register on ``clk``, where
the clock tree already has leaves. At the top the channels and edge rows hold
no register, and a flop there pulled a branch of the top's tree across the
die: in the first layout with spares everywhere, one spare flop at the top
was clocked 717 ps after the root, and the client inputs' budgets, which
count from the top's registers, failed setup by 74 ps at global route. So
the groups in the top's channels and edge rows hold gates and ties alone,
and the top's spare flops stand in its own region beside the timebase. The
group nearest each level's ring node also holds two scan flops on
``ring_clk``, which join the ``ring_clk`` chain.

The outlines carry the spares: the floorplan script adds 2.2% to each
level's final cell area before it sizes the outline (section Outlines as
built).

The first change, a switchover that waits for a period boundary that is
also a frame boundary, changes only how the timebase picks B, because every
slice and the fabric follow ``tb_switch``. The second, a sticky per-slice
flag for an assigned egress slot replayed with no cell, is fed by the
empty-slot event that the egress already produces for its context counters. Bit 15 of each node's ``STATUS`` word is a register that
synthesis must keep, fed by a tie cell, so the flag is a spare ``clk`` flop,
a few gates and a rewire of that bit.

Floorplan
---------

The die is a rectangle with the slices at the four corners and a band
between them. Every slice is the same layout, oriented so that its fabric
edge faces the band: slice 0 R0 top left, slice 1 MY top right, slice 2 MX
bottom left and slice 3 R180 bottom right. The band holds the top's own
region at its left end and the fabric from the channel beside it to the
right die edge.

Sizes
~~~~~

The macro areas follow from the kit's views.

=================  ===============  =========  ======  ========  =======
Macro              Size (um)        Area       Per     In        Total
                                    (um2)      slice   fabric    (um2)
=================  ===============  =========  ======  ========  =======
fakeram_256x128    16.72 x 84.0     1,404.48   8       0         44,943
fakeram7_64x256    33.25 x 46.8     1,556.10   1       0         6,224
fakeram7_256x32    8.36 x 42.0      351.12     2       8         5,618
=================  ===============  =========  ======  ========  =======

A slice holds 13,494 um2 of macros and the fabric 2,809 um2.

Utilization is the standard-cell area (taps, buffers and spares included,
fill excluded) over the core area less the macro area. So the core area is
the macro area plus the cell area divided by the target.

Starting point. The plan estimated 5,000 um2 of final cells in a slice and
4,000 um2 in the fabric (21,000, 19,000 and 8,500 cells for the slice, the
fabric and the top's own logic), which gave a slice of 171 x 139 um bound by
its macros, a fabric of 262 x 44 um bound by its calendars, and a die of
about 354 x 346 um. These estimates only started the floorplan script; the
figures below replace them.

As built. Synthesis at CONTEXTS = 32 (runs/synthesis.rst) gives the slice
30,970 cells and 5,441 um2, the fabric 12,608 cells and 2,125 um2, and the
top's own logic 1,966 cells and 383 um2. The floorplan script adds the scan
flops' growth, the growth from the scan netlist to the routed layout (20% in
the slice, 27% in the fabric, as seen in runs tsf_slice_route_13 and
tsf_fabric_route_14 of ``runs/runs.csv``) and the 2.2% of spare groups, and
sizes each outline to its target on the row grid. The routed figures are
those of runs tsf_slice_route_14, tsf_fabric_route_16 and tsf_top_route_20
(commit 3f0d711), with utilization from the project's script.

========================  ==========================================  ==============
Item                      Arithmetic                                  Result
========================  ==========================================  ==============
Slice core                168.48 x 165.78                             27,931 um2
Slice free area           27,931 − 13,494                             14,437 um2
Slice cells for 53%       0.53 x 14,437                               7,652 um2
Slice cells, routed       run tsf_slice_route_14                      7,663 um2
                                                                      (53.1%)
Slice die                 172.80 x 170.10 (goal 29,400 um2)           29,393 um2
Fabric core               218.59 x 44.82                              9,797 um2
Fabric free area          9,797 − 2,809                               6,988 um2
Fabric cells for 46%      0.46 x 6,988                                3,215 um2
Fabric cells, routed      run tsf_fabric_route_16                     3,246 um2
                                                                      (46.4%)
Fabric die                222.91 x 49.14 (goal 11,000 um2)            10,954 um2
Top's own cells, routed   run tsf_top_route_20 (port buffers,         1,014 um2
                          repeaters, spares, taps)
Die width                 2.16 + 172.80 + 10.80 + 172.80 + 2.16       360.77 um
                          (within the row grid)
Die height                2 x (2.16 + 2.70) + 2 x 170.10              420.66 um
                          + 2 x 10.80 + 49.14
Die area                  360.77 x 420.66 (goal 152,000 um2)          151,763 um2
SLVT cells at most        0.28 x routed cells (45,170 / 21,504 /      12,648 / 6,021
                          7,528, slice / fabric / top)                / 2,108
SLVT cells, routed        ``make target-slvt-*``                      2,158 / 674 /
                                                                      81
Spare area, 2% of cells   0.02 x (7,663 / 3,246 / 1,014) um2          153 / 65 /
                                                                      20 um2
Spare area, routed        ``make target-spares-*``: share of the      2.28% / 2.32%
                          level's cell area (top in run               / 11.43%
                          tsf_top_route_20; 10.69% of the 1,084 um2
                          of the final tsf_top_route_21)
========================  ==========================================  ==============

The slice came out 53% over the plan's cell area, since its per-context
state, the ingress delay line and the flag flops of every slot are what the
estimate missed (runs/synthesis.rst); its cells, not its macros, set its
height. The fabric and the top need less logic than planned. At the top the
spares' share is set by their reach, not their area: the top's own rows
(region, channels and edge rows) are long and hold few cells, so groups of
gates stand every 18 um along them. Nothing is padded or cut to meet the
estimates, and the cell ceilings in the limits (twice each level's estimate)
still hold.

Slice
~~~~~

In the slice's own R0 frame the fabric edge is at the bottom and the client
edge at the top. The eight 256x128 macros stand in one row 5 um above the
fabric edge, as four facing pairs. All their signal pins are on one side, so
the left macro of each pair is placed MY and the right one R0, and their
pins face an 8 um channel that holds the data, address and control
registers of that bank. The two pairs at the right are ingress bank A
(macros 0 and 1) and bank B (2 and 3), and the two at the left are egress
bank A and bank B. Each 512-bit row spans four macros, so the two macros of
a bank share their address and control registers in their channel.

The staging SRAM and the slot map stand above the ingress banks, next to
the client ingress pins, and the slot tag above the egress banks, next to
the client egress pins. Rows in the 8 um channels are too short for the
stock tap insertion beside a macro, so the floorplan script places their
taps itself. The macros keep a 0.5 um halo on their pinless sides, so
neighbouring pairs stand 1 um apart.

Fabric
~~~~~~

The eight calendars stand together as four facing pairs with 6.48 um
channels, a halo to the right of the span of the fabric pins, and the
fabric ends with them. Only M5 and M6 cross a macro, and the crossbar's
wires need the width of the band. The calendars stand on the core's lower
edge with a halo above them, which needs a band of 47.52 um; with its spare
groups the fabric's cells need more at 46%, so the band is 49.14 um tall.
The 18.1 um of band beyond the fabric's right end is top-level area, like
the region at the band's left end, and is no channel.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Level and side
     - Pins
     - Placement
   * - Slice, outer edge
     - ``ing_*``, ``egr_*`` (528)
     - M5, ingress pins above the ingress half
   * - Slice, fabric edge
     - ``ftx_*``, ``frx_*``, ``grant_*`` (553)
     - M5 at 0.096 um, at the end of the edge nearest the die centre
   * - Slice, fabric edge
     - ``clk``
     - Beside the fabric pins, nearest the die centre
   * - Slice, fabric edge
     - Ring segment, ``tb_*``, resets, scan, ``slice_id``
     - The rest of the edge, towards the top region
   * - Fabric, top and bottom
     - ``in<p>_*``, ``out<p>_*``, ``grant<p>_*``, ports 0 and 1 at the top,
       2 and 3 at the bottom
     - Facing each slice's pins, straight across the channel
   * - Fabric, top
     - ``clk``
     - On the die's vertical centre line
   * - Fabric, left
     - Ring segment, ``tb_*``, resets, scan
     - Facing the top region
   * - Die, left
     - Clock, resets, ring, ``frame_ref``, scan
     - Beside the top region
   * - Die, top and bottom
     - Client buses
     - M5, over the slices' client pins, each through a buffer in the
       2.70 um strip of rows between the die edge and the slice

Because slices 1 and 3 are mirrored, the fabric's pins for ports 1 and 3 are
in the reverse bit order of ports 0 and 2, so that every connection crosses
the channel straight. The plan's 0.15 um pin pitch would need 83 um, 4 um
more than the part of the slice's edge that lies over the fabric.

Outlines as built
~~~~~~~~~~~~~~~~~

The floorplan script sizes every outline from the netlists with scan flops,
the growth seen in the routed layouts and the spare groups, so the built
outlines differ from the estimates above. The slice's cells set its height,
and the fabric's length is the span of its pins plus the row of calendars.
The top adds a strip of ten rows between the die edge and each row of
slices, so that every client port gets its buffer.

=========  ====================  ====================  ===================  ================
Level      Die (um)              Core (um)             Routed utilization   Die area, goal
=========  ====================  ====================  ===================  ================
Slice      172.80 x 170.10       168.48 x 165.78       53.1% (target 53%)   29,393 / 29,400
Fabric     222.91 x 49.14        218.59 x 44.82        46.4% (target 46%)   10,954 / 11,000
Top        360.77 x 420.66       356.45 x 416.34       not a target         151,763 /
                                                                            152,000
=========  ====================  ====================  ===================  ================

The utilizations are those of the routed databases of runs tsf_slice_route_14
and tsf_fabric_route_16 in ``runs/runs.csv`` (commit 3f0d711); the die areas
are in um2, against the goals of the locked limits.

Channels and layers
~~~~~~~~~~~~~~~~~~~

Channels between partitions are at most 12 um wide, and the sizes above
take the full 12 um. They carry only wiring, the top's repeaters and spare
groups. The horizontal channels carry about 130 top-level
nets (ring segments, ``tb_*``, resets, scan and clock to the partitions).
M4 and M6 give 36 tracks per micron, so the nets need under 4 um, and the
rest of the width holds the repeaters, clock buffers and spare groups. The
floorplan settings choose the final width on the row grid within the limit. The
slice-to-fabric buses cross the horizontal channels straight on vertical
layers.

Partitions route on M1 to M6, with their power pins on M6. The top routes on
M1 to M7 and crosses a partition only vertically on M7, so every horizontal
top-level wire runs in a channel. Signal and clock nets use M2 and above
everywhere.

Power grid
~~~~~~~~~~

Each partition has M1 and M2 rails along the rows, M5 straps running
vertically over the macros and connecting to their M4 power pins, and M6
straps that are also its power pins. The top adds M7 straps over the whole
die, M8 and M9 above them, fed at the bump positions in ``power.sources``.
Strap pitches are set in the grid script and held to the drop budgets in
section Power by the static IR analysis. Sign-off draws each partition's
current from its M6 pins at the partition's centre line, and with M7 pairs
every 10.8 um and 1.6 um M8 and M9 straps the top read 2.0% (VDD) and 2.1%
(VSS) at the fabric, over its 2% share; 40% of that lay on the 1.6 um of M6
pin between the centre line and the next M7 strap. The M7 pairs now stand
every 5.4 um with one on the fabric's centre line (the slices' centres fall
on the same grid within 0.05 um), M8 and M9 straps have the deck's greatest
width of 2 um, and the channel straps stop a halo short of each partition.

Timing budgets
--------------

Every boundary between partitions is register to register, and each
partition keeps its registers next to its pins. A boundary path is the
launching partition's clock-to-output, the channel and the capturing
partition's input path and setup. The cycle is T = 953.674 ps and the
specification's setup uncertainty is U = 29 ps. Each partition keeps 30% of
the period for its side (286.1 ps), and the channel gets the other 40% less
the uncertainty (352.5 ps) for its wire, the top's repeaters and the skew
between the two partitions' registers. From inside a partition the outside
therefore takes 0.7 T − U = 638.6 ps, which is its input delay on capturing
pins and its output delay on launching ones. The three shares and U add up
to T.

The top's ports keep the specification's budgets. A slice's client pins lie
next to the die's pins, and the top keeps 10% of the period (95.4 ps) for
its buffer and wire on top of the 380 ps. The scan ports in ``shift`` get
45% of the 10 ns period at the top and 55% at a partition, for the same
reason. Budgets count from the mean clock arrival at the registers, so the
clock tree's insertion delay is not part of them. The ports of the chains on
``ring_clk`` count from that clock's registers, and ``scan_en``, which is
timed on ``clk``, also has its hold checked against the ``ring_clk``
registers that it reaches.

=======================  ==========  ===========  ============  ==============
Pins                     Level       Input delay  Output delay  Internal share
=======================  ==========  ===========  ============  ==============
Slice to fabric,         slice,      638.6 ps     638.6 ps      286.1 ps
``tb_*``, ``rst_n``      fabric
Client buses             slice       475.4 ps     475.4 ps      449.3 ps
Client buses             top         380 ps       380 ps        544.7 ps
``frame_ref``            top         480 ps                     444.7 ps
Ring segments            partitions  6,971 ps     6,971 ps      3,000 ps
Ring ports               top         4,500 ps     4,500 ps      5,471 ps
Scan, ``shift``          partitions  5,500 ps     5,500 ps      4,471 ps
Scan, ``shift``          top         4,500 ps     4,500 ps      5,471 ps
=======================  ==========  ===========  ============  ==============

The slice-to-fabric pins are ``ftx_*``, ``frx_*`` and ``grant_*`` of the
slice and ``in<p>_*``, ``out<p>_*`` and ``grant<p>_*`` of the fabric. The
ring segments between nodes follow the same 30, 40 and 30% split of the
10 ns ``ring_clk`` period. Flat timing replaces all of these with the real
paths.

The share of SLVT cells must stay at or below the specification's 28% of
cells at each level.

Protocol models
---------------

The switchover and slot-ordering protocol and the ingress placement
pipeline are model-checked in Murphi (``model/murphi``) with Rumur 2025.02.02,
compiled with ``cc -O2 -mcx16``. ``make model`` runs both with four threads.
``make model-variants`` breaks one rule at a time and expects each run to
fail with the error named below. Times are wall-clock on a shared machine,
and each variant fails within 6 s.

======================  ===========  ===========  =========  ============
Model                   States       Rules fired  Time       Result
======================  ===========  ===========  =========  ============
``placement.m``         9,363,324    17,752,804   41 s       No error
``switchover.m``        3,419,592    14,977,932   62 s       No error, all
                                                             covers hit
======================  ===========  ===========  =========  ============

Placement model
~~~~~~~~~~~~~~~

``placement.m`` runs one slice's placement pipeline cycle by cycle over a
five-slot period of ten cycles, with two contexts, every slot map of up to
two contexts (one of each rotation) and each client either conforming or
free. It holds the slot map list, the pointers, the entry flags, both banks
and the pipeline registers. Slot s closes after the beats of cycle 2s − 4,
as in the design. The grant reads bank A at 2s + 5 instead of 2s + 9 and the
pipeline from the placement stage to the flags is 7 cycles instead of 11,
which keeps every relation that matters: the check one cycle after the last
placement for the slot, the flags one cycle before the grant, and three
placement cycles between a closing and its grant. It checks that cells leave
whole, in order, only in their own context's slots, never before their slot
has closed and never later than the grant they were counted for, and that a
conforming client is never dropped and never sent an empty slot.

It leaves out the second page, the ring, parity, resets, first beats and the
staging SRAM, and it reads the slot map within the placement stage.

Switchover model
~~~~~~~~~~~~~~~~

``switchover.m`` runs one slice looped through the fabric to itself, a slot
at a time, over three slots and three contexts, with the top and slice ring
nodes. Page 0 and page 1 are fixed for each of four cases, and the run
switches back and forth, so every case is also checked in reverse:

======  ========================  ========================  ================
Case    Page 0 (slots 0, 1, 2)    Page 1                    Reverse checks
======  ========================  ========================  ================
Add     X, Y, none                X, Y, X                   a slot dropped
Move    X, Y, none                none, Y, X                an earlier move
Join    X, Y, none                X, Y, Z                   a context leaving
Swap    X, Y, Z                   Y, X, Z                   the same
======  ========================  ========================  ================

Clients are all conforming, or one of them is free. A message that its
receiver does not expect is an error: a cell of the wrong page at the
fabric, a cell granted in another context's slot, a replay in an unassigned
slot, an empty-slot event of a conforming context and a ring write executed
on a page half in use. It also checks order,
that conforming contexts outside a broken condition lose nothing, and, as
liveness, that every switchover completes and every request is answered.
The covers show that the late move, the swap refusal and the refused write
to the retired half are all reached.

It leaves out the cycle timing of placement, which the placement model
covers, and takes the crossing as one slot. Each node has one request at a
time, the flit-level retry is left out because it changes no state, and a
ring write is checked against the halves in use instead of changing the
configuration. The new page's pointers are set at the arm, and the slice
locks its pages for the whole of B − 1 rather than from port cycle 4.
Resets, read requests and the frame-boundary qualification of the respin
are not modelled.

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

Two rules of this document came from the placement model. Without the fixed
pipeline length, a cell that arrived just after its context's only slot
closed was sent a period early. Without the full test at the cell's own
write time, a conforming client with one slot was dropped. The model also
made us fix these points, now stated above: the closing check counts cells
in flight, every decision sees the pointer updates made before it, an
invalid old pointer in B − 1 sends the cell by the new page, and new
pointers start at the lowest slot of the new list.

Every variant fails as expected. Each counterexample is a testbench case:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Variant
     - Error
     - Testbench case
   * - Pipeline two cycles short
     - cell left before its slot closed
     - A one-slot context with its last beat at 2s − 2 and entry s empty.
       Slot s goes out empty and the cell leaves in slot s of the next
       period.
   * - Pipeline two cycles long
     - cell missed the grant of the slot it closed for
     - A context with consecutive slots and each last beat in the cycle of its
       slot's closing. Every cell leaves in its own slot, in order.
   * - Full test at placement time
     - overrun of a conforming context
     - A one-slot context at full rate with its next last beat between
       2s − 3 and 2s + 7, while the previous cell is still in entry s. No
       overrun is counted.
   * - Bank B written first
     - grant sent a mixed cell
     - A one-slot context with last beats at 2s − 4 and 2s − 2. Every cell
       sent is whole.
   * - Cells in flight not counted
     - empty slot while its owner points elsewhere
     - A context with its last beat at 2s − 4. The cell leaves in
       slot s and no underrun is counted.
   * - No old-grant rule in B − 1
     - fabric received a cell of the other page
     - Two contexts swap slots. The early new-page cell is an overrun of
       its own context, the fabric counts no page error and the other
       context loses nothing.
   * - No page stamp on empty slots
     - empty-slot event for a context that sent every cell
     - A context moves off a slot. That slot raises no empty-slot event for
       it from B + 1 on.
   * - Pending cleared at B + 1
     - ring write executed on a page half in use
     - A slot tag write to the retired half executed in port cycles 0 to 31
       of B + 1 is answered with retry.
   * - Refused request not answered
     - liveness of every request answered
     - A write to the active page and a write during the lock each get one
       response, with retry.

RTL freeze
----------

The RTL was frozen at commit 1204f05. From there on an RTL change needs a
reason from a report, a review or a failing test, and coverage (90% of
lines and branches required) runs in CI with the other function checks.
The one change since is the placement's closing check at commit 0de618c,
for a failing bench case (``switch_dropped_cell``).
