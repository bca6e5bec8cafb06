Neepawa-TSF respin
==================

The respin is a metal-only revision of Neepawa-TSF, named ``respin`` in file
and configuration names, with two changes. The switchover waits for a period
boundary that is also a frame boundary, and each slice gets a sticky flag in
bit 15 of its ``STATUS`` word that is set when an assigned egress slot
replays with no cell written. Both revisions ship. The base revision is
frozen, and the respin is built from it by the patches in ``eco/``.

Everything that this document does not name behaves as the Neepawa-TSF
interface document and the Neepawa-TSF specification say. Times are port
cycles and periods as in the interface (section Time reference). The
requirements (item 5) set the limits: each change under 30 gates, no cell
added, moved or removed, and nothing changed through M1.

Switchover on a frame boundary
------------------------------

A frame is 256 periods, and the timebase counts them on its own from the
``frame_ref`` pulse that started it, so ``PERIOD`` of the top node reads 0 in
the first period of every frame. In the base a switchover armed in period j
takes effect at boundary B = j + 2. In the respin B is the first frame
boundary at or after j + 2, so period B − 1 is always the last period of a
frame (``PERIOD`` 255) and period B starts with ``PERIOD`` 0, on the cycle in
which a ``frame_ref`` pulse is due.

Let p be the value ``PERIOD`` reads in the period in which the top node
executes the ``CONTROL.ARM`` write. Then B comes 256 − p periods after the
start of that period when p is 254 or less, and 257 periods after it when p
is 255.

=========================================  ===================  ==========================
Arm executed in                            B, from the start    Wait from the arm
                                           of that period
=========================================  ===================  ==========================
``PERIOD`` 0, just after a frame boundary  256 periods          about 255 to 256 periods
``PERIOD`` 100                             156 periods          about 155 to 156 periods
``PERIOD`` 254                             2 periods            about 1 to 2 periods, as
                                                                in the base
``PERIOD`` 255, the last period of a       257 periods          about 256 to 257 periods
frame
=========================================  ===================  ==========================

An arm in period 255 is too late for the boundary at the end of that period,
because the partitions need all of period B − 1 as notice. It waits for the
end of the next frame instead. At the top the switchover state leaves
``ARMED`` only in the last cycle of a period with ``PERIOD`` 254, and an arm
executed in exactly that cycle goes straight to the notice state, as an arm
in the last cycle of a period did in the base.

Notice and what the partitions see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions get the same notice as in the base. ``tb_switch`` is high
through period B − 1, ``tb_page`` changes with ``tb_sync`` of period B, and
both reach the partition pins at port cycle 3. A slice or the fabric cannot
tell a respin switchover from a base one, so period B − 1, the page lock from
port cycle 4 of B − 1 to port cycle 31 of B + 1, the page bit of each cell and
the egress replay work exactly as in the Neepawa-TSF specification (section
Switchover). The change is in the top's timebase alone, and no slice or
fabric behaviour changes.

For the line side, the new page takes effect on a frame boundary. With a
framer that keeps its frame, that is the cycle in which its ``frame_ref``
pulse arrives. A pulse off the boundary while the switchover waits sets
``FRAME_ERROR`` and counts in ``FRAME_ERRORS`` as before, and it does not move
B. A missing pulse changes nothing either.

Pending, retry and ring writes while it waits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The switchover is pending from the arm until port cycle 32 of period B + 1,
as in the base, so it can now be pending for up to 257 periods and 32 cycles
(125.5 us). While it is pending:

* a second arm gets the retry status and changes nothing,
* a ring write to the active page of a slot map, slot tag, calendar or
  context pointer gets the retry status, as it always does,
* a ring write to the shadow page is executed until port cycle 4 of B − 1,
  because the partitions know nothing of the switchover before their notice,
* from port cycle 4 of B − 1 to port cycle 31 of B + 1 every write to either
  page gets the retry status.

Software should still write the new page and its pointers before the arm.
A write that it makes to the shadow page while the switchover waits takes
effect at B when it is answered done, and one answered retry did not happen.
Writing only while ``PERIOD`` reads 253 or less keeps a period of margin to
the lock.

A read of the top's ``STATUS`` and ``PERIOD`` shows where the switchover
stands:

=================================  ===========================================  ==================
Time                               Top ``STATUS``                               ``PERIOD``
=================================  ===========================================  ==================
From the arm to the end of B − 1   started 1, ``PAGE`` old, pending 1           counts up to 255
Period B to port cycle 31 of       ``PAGE`` new, pending 1                      0, then 1
B + 1
From port cycle 32 of B + 1        ``PAGE`` new, pending 0
=================================  ===========================================  ==================

The page bit of each slice's ``STATUS`` (bit 2) and of the fabric's
``STATUS`` (bit 1) changes at the start of B. The response to the arm itself
comes back done at once, before the wait.

Resets while it waits
~~~~~~~~~~~~~~~~~~~~~

A core reset (``rst_n``) while the switchover is pending drops it. The
timebase stops, the active page returns to 0, and the clearing walk clears
every page, so after the release ``STATUS`` reads pending 0 and ``PAGE`` 0. An
arm before the timebase starts again gets the retry status. The new count
starts at the first accepted ``frame_ref`` pulse, which is period 0 of a
frame, so a new arm in periods 0 to 254 of the new count switches at its
period 256.

A ring reset (``ring_rst_n``) alone leaves the timebase and the pending
switchover alone, and B stays where it was. The response to the arm can be
lost if it had not left the ring when the reset came, so software that meets
a ring reset reads ``STATUS.pending`` to learn whether the arm was executed.

Missed-replay flag
------------------

Bit 15 of each slice's ``STATUS`` word, kept as a register in the base and
fed by a tie cell, becomes a sticky flag, ``REPLAY_MISSED``. It is set by the
event that counts ``EMPTY_SLOTS``: an assigned egress slot replayed with no
cell written. It gives software one bit per slice to poll, and the
``EMPTY_SLOTS`` counters then say which context missed.

Slice node, ``STATUS`` (0x0001):

====  =================  ===============================  ===========================================
Bit   Name               Access                           Contents
====  =================  ===============================  ===========================================
0     walk busy          read                             As in the base
1     port active        read                             As in the base
2     page               read                             Page of the current period, as in the base
14:3                     read                             0
15    ``REPLAY_MISSED``  read, write 1 to clear           An assigned egress slot replayed with no
                                                          cell written since the flag was cleared
====  =================  ===============================  ===========================================

The top's and the fabric's ``STATUS`` bit 15 stay reserved and read 0.

Setting
~~~~~~~

Slot s that the fabric delivers in period k is replayed in period k + 1. The
flag is set when the slot tag half of the page stored with the slot is
assigned and the slot brought no cell, which is the row "No cell received,
tag assigned" of the Neepawa-TSF interface (section Client egress bus). It is
set at the end of port cycle 2s + 16 of period k + 1, so a ``STATUS`` read
executed from port cycle 2s + 17 on returns it, one cycle before the slot's
first beat would have left. These leave it alone:

* a cell written into an assigned slot, which leaves on ``egr_*``,
* a cell in an unassigned slot (counted in ``UNASSIGNED``),
* a cell with a parity error (counted in ``PARITY_ERRORS``),
* an unassigned slot with no cell,
* a slot not written in the period before, after reset or in the first
  period after the start.

Clearing
~~~~~~~~

A ring write to the slice's ``STATUS`` with data bit 15 set clears the flag
at the end of the cycle in which it is executed. If a missed replay sets the
flag in that same cycle, the flag stays set, so a miss is never lost. A write
with bit 15 clear changes nothing, and bits 14 to 0 of any write are ignored.
The write is answered done with the written data, like every write. The core
reset clears the flag, and it stays clear through the clearing walk. The
ring reset leaves it.

A ring write clears it rather than a reset alone. Only a core reset
could clear a reset-only flag, and that reset stops traffic and clears every
calendar, slot map and slot tag, so the flag would be set once and useless
in service. Writing 1 to clear costs four cells of decode and fits the
budget. Clearing on read was not chosen, because two agents that poll the
same slice would take the flag from each other.

Gate budget
-----------

Each change is built from spare gates and, for the flag, the kept
``STATUS`` flop. A spare group holds two ``NAND2x1``, two ``NOR2x1``, two
``INVx1``, one ``AO21x1``, one ``AO22x1`` (a mux with one of the inverters on
its select), two ``SDFHx1`` scan flops on ``clk`` (and on ``ring_clk`` beside a
ring node) and a ``TIELOx1``. No spare flop is needed.

The counts come from mapping each change's logic onto those five gate types
by synthesis, with the register outputs taken inverted, as the ``QN`` pins of
the kit's scan flops give them in the routed netlist. The layout change may
add a spare inverter pair as a repeater on a long net, which the margin
covers.

Switchover on a frame boundary (top timebase):

======================================================  =========================  =====
Function                                                Cells                      Count
======================================================  =========================  =====
``PERIOD`` equal to 254 (bits 7 to 1 high, bit 0 low)   4 NOR2, 2 NAND2, 1 INV     7
State past ``ARMED`` (``NOTICE``, ``FLIPPED`` or        1 NAND2                    1
``DRAIN``)
Boundary into the state machine: boundary and           1 AO21, 1 NAND2, 1 INV     3
(``PERIOD`` 254 or past ``ARMED``)
Total                                                                              11
======================================================  =========================  =====

The qualified boundary replaces the plain one at the state machine's
next-state logic only. ``NOTICE`` and ``FLIPPED`` still see every period
boundary, and the period counter, ``tb_*`` and the frame check keep theirs.

Missed-replay flag (slice):

======================================================  =========================  =====
Function                                                Cells                      Count
======================================================  =========================  =====
``STATUS`` write with data bit 15 (local target,        3 NOR2, 1 NAND2            4
write, address bit 0, data bit 15)
Hold unless cleared, set by the empty-replay event,     2 AO21, 2 INV              4
low in the core reset
Flag register                                           kept ``STATUS`` flop, its  0
                                                        D input moved off the tie
                                                        cell
``STATUS`` bit 15 read path                             existing                   0
Total                                                                              8
======================================================  =========================  =====

The empty-replay event already exists as a register in the egress, where it
feeds the context counters. The flag flop keeps its place on the ungated
``clk`` and in its scan chain. Because it has no reset pin, the core reset
reaches it through its D logic. The tie cell that fed it stays in place with
its output unused.

What does not change
--------------------

* Every port, its timing and its behaviour, apart from the time at which a
  switchover takes effect.
* The slices and the fabric for the first change, the top and the fabric for
  the second. The fabric's RTL and layout are untouched.
* Every register and counter other than the top's switchover timing and the
  slice's ``STATUS`` bit 15, including ``EMPTY_SLOTS``, which still counts
  every missed replay.
* The ring, its flits, retry rules and latencies, the resets, the clearing
  walk, the clocks and the scan chains.
* The layers through M1: no cell is added, moved or removed, and the change
  is made in the routing above M1.

Verification
------------

The patched testbench runs three cases of its own and every base case, with
vectors from the patched reference model. The base cases run with each arm
that the base executes moved to ``PERIOD`` 254 of a frame, so that each
switchover keeps its place among the case's other events (``eco/README.rst``
says how).

==========================  ==============================================================
Case                        What it checks
==========================  ==============================================================
``respin_switchover``       An arm in ``PERIOD`` 0 switching at 256, a second arm while
                            it waits (retry), writes to the active halves (retry) and to
                            the shadow halves (done before the notice period, retry in
                            it), an arm in the last period of a frame switching at 768
                            and not 513, make-before-break traffic through it, top
                            ``STATUS`` and ``PERIOD`` at each step, ``frame_ref`` on every
                            frame boundary with ``FRAME_ERRORS`` at 0
``respin_reset``            A ring reset while pending (B unchanged), a core reset while
                            pending in mid-traffic (switchover dropped, page 0, nothing
                            pending), an arm before the restart (retry) and a new arm
                            switching on the first frame boundary of the new count
``respin_flag``             An arm in ``PERIOD`` 254 switching two periods later, no flag
                            while every assigned slot is written or a cell goes to an
                            unassigned slot, the flag set by one skipped cell, sticky,
                            kept by a write without bit 15, cleared by a write with it,
                            set again by the next miss, kept by a ring reset and cleared
                            by a core reset
==========================  ==============================================================

The testbench fails these cases on RTL that lacks the changes: the base RTL
fails all three, the RTL with the switchover change alone fails
``respin_flag``, and the RTL with the flag alone fails ``respin_switchover``
and ``respin_reset``.

A ring write to ``STATUS`` in the same cycle as a missed replay cannot be
aimed from the ports, because the cycle in which a ring request runs is not
fixed there, so the rule that the set wins is checked only by reading the
RTL. An arm executed in exactly the last cycle of ``PERIOD`` 254 cannot be
aimed either. The respin cases run in Verilator only.
