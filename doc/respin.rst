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
end of the next frame instead.

Top state machine
~~~~~~~~~~~~~~~~~

The top's timebase runs the switchover in a three-bit state register
(``switch_state`` in ``tsf_timebase``), kept in this binary encoding by
synthesis. The respin changes only the two transitions marked below, which
wait for the last cycle of ``PERIOD`` 254 where the base took any period's
last cycle.

===========  ====  ==========================================  ==========================================
State        Code  Meaning                                     Leaves
===========  ====  ==========================================  ==========================================
``IDLE``     000   Nothing pending                             On an executed arm, to ``ARMED``, or to
                                                               ``NOTICE`` if the arm executes in the
                                                               last cycle of ``PERIOD`` 254 (changed)
``ARMED``    001   Armed, waiting for period B − 1             In the last cycle of ``PERIOD`` 254, to
                                                               ``NOTICE`` (changed)
``NOTICE``   010   Period B − 1, ``tb_switch`` sent            In the last cycle of the period, to
                                                               ``FLIPPED``, and the active page flips
``FLIPPED``  011   Period B                                    In the last cycle of the period, to
                                                               ``DRAIN``
``DRAIN``    100   Period B + 1 up to port cycle 31            At port cycle 32, to ``IDLE``
===========  ====  ==========================================  ==========================================

``STATUS.pending`` is high in every state but ``IDLE``. Codes 101 to 111 are
never reached and go to ``IDLE``.

Notice and what the partitions see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions get the same notice as in the base. ``tb_switch`` is high
through period B − 1, ``tb_page`` changes with ``tb_sync`` of period B, and
both reach the partition pins at port cycle 3. A slice or the fabric cannot
tell a respin switchover from a base one, so period B − 1, the page lock, the
page bit of each cell and the egress replay work exactly as in the
Neepawa-TSF specification (section Switchover). The change is in the top's
timebase alone, and no slice or fabric behaviour changes.

Each partition flips its own page at the end of the last cycle of B − 1, from
the notice that it registered in port cycle 4 of B − 1. ``tb_page`` at the next
``tb_sync`` only checks it. So the page bit of each slice's ``STATUS`` (bit 2),
of the fabric's ``STATUS`` (bit 1) and the top's ``PAGE`` all show the new
page to a read executed in port cycle 0 of B or later. At every node a read
of ``STATUS`` is executed in the cycle after the core side takes the request
from the node's queue.

At the client ports
~~~~~~~~~~~~~~~~~~~

B is the boundary at which the fabric's calendars change: every grant of
period B and later uses the new page. The client buses see the change spread
around B, as in the base, because a cell is placed a period before it is
granted and replayed a period after.

==============================================  ==================================
Event                                           Port time
==============================================  ==================================
Closing of slot 255 of B − 1, the last by the   Port cycle 506 of B − 1
old page
Closing of slot 0 of B, the first by the new    Port cycle 508 of B − 1
page
First cell of a context placed by the new page  From the closing of the context's
                                                last old-page slot in B − 1
First grant by the new page (slot 0 of B)       Port cycle 7 of B, fabric pins
Last egress beat under the old page's tags      Port cycle 17 of B + 1
(slot 255 of B − 1)
First egress beat under the new page's tags     Port cycle 18 of B + 1
(slot 0 of B)
==============================================  ==================================

For example, with B at the ``frame_ref`` pulse of cycle 0, a client whose
slots move sends its first new-page cell before that pulse, and the egress
bus carries the new tags from cycle 530 on. The egress change is therefore one
period and 18 cycles after the frame boundary, not on it. This design does not
put the egress change itself on a frame boundary. A framer that needs that
must count the fixed offset of 530 cycles.

With a framer that keeps its frame, B is the cycle in which its ``frame_ref``
pulse arrives. A pulse off the boundary while the switchover waits sets
``FRAME_ERROR`` and counts in ``FRAME_ERRORS`` as before, and it does not move
B. A missing pulse, including the one due at B, changes nothing either.

Knowing B
~~~~~~~~~

The top node executes requests in the order they arrive, so software follows
each arm with a read of ``PERIOD`` as its next request to the top node. The
arm was executed in the period that this read returns or in the one before.

* If the read returns 0 to 254, B is the next frame boundary, the next time
  ``PERIOD`` goes from 255 to 0. This holds for a read of 0 too, because an arm
  in period 255 of the frame before switches at the end of the current frame.
* If the read returns 255, the arm was executed in period 254, so B is the
  next frame boundary and the lock has begun, or in period 255, so B is one
  frame later. Software reads ``STATUS`` after ``PERIOD`` has read 0 in the
  next frame. ``PAGE`` has changed if B was that boundary.

Sending the arm only after a ``PERIOD`` read of 253 or less makes the second
case rare. We chose this rule over a notice bit in the top's ``STATUS``
word. The rule costs no gate and leaves the top's read path as it is, while
the bit would only save software one read in a case that it can avoid.

Pending, retry and ring writes while it waits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The switchover is pending from the arm until port cycle 32 of period B + 1,
as in the base. For an arm executed in period j with ``PERIOD`` 255, pending
ends at port cycle 32 of period j + 258, that is 258 periods and 32 cycles
(132,128 cycles, 126.0 us) after the start of period j. For an arm executed
in the last cycle of ``PERIOD`` 254, it lasts only 1,056 cycles (1.01 us).
While it is pending:

* a second arm gets the retry status and changes nothing,
* a ring write to the active page of a slot map, slot tag, calendar or
  context pointer gets the retry status, as it always does,
* a ring write to the shadow page is executed until the lock begins, because
  the partitions know nothing of the switchover before their notice,
* while the lock holds, every write to either page gets the retry status.

The lock ends after port cycle 31 of B + 1 in every partition. It begins at
port cycle 4 of B − 1 in the slices and at port cycle 5 in the fabric, whose
notice passes one more register. Where a write is checked against the lock
depends on the memory, in both revisions:

==================  =============================================================
Write               Checked against the lock
==================  =============================================================
Context pointer     In the one cycle in which it is executed
Slot tag half       Once, when the egress decodes the request. Its read and write
                    of the macro follow within a few cycles, long before the new
                    half is first read in B + 1.
Calendar entry      Once, when the fabric decodes the request, and the write
                    follows at once
Slot map half       In every cycle until its write access to the macro is
                    issued, which can be up to 512 cycles after its read
==================  =============================================================

A slot map write whose write access is issued by port cycle 2 of B − 1 is
answered done. One that has not issued its write access by port cycle 3 is
answered retry, and its read has had no effect. A write access issued in port
cycle 3 itself reaches the macro at the end of port cycle 4, but the answer
is decided in port cycle 4, under the lock, and is retry. So after a retry
from a slot map write while the switchover is pending, the word holds either
its old or its new value. Software that must know reads it back, since reads
are never locked.

Software must still have the new page and its pointers in place before the
lock begins. Writing all of it, and waiting for every done response, before
the arm is the simple way, as the Neepawa-TSF interface (section Switchover)
asks. A shadow write made while the switchover waits counts only if it is
answered done. Such a write was checked before the lock began, so it is in
place before the partition first uses the new page. The slot map and pointers
are used from the start of B − 1, the calendars from the first grant of B,
and the slot tags from the first replay in B + 1. A retry while the
switchover waits means that the switchover goes ahead without that write
(apart from the slot map case above). Writing only while ``PERIOD`` reads 253
or less keeps a period of margin to the lock.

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

The response to the arm itself comes back done at once, before the wait.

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
lost if it had not left the ring when the reset came. Software therefore
keeps the ``PAGE`` that it read before the arm, and after the ring reset reads
``STATUS``. The arm was executed if pending is 1 or ``PAGE`` differs from the
value before the arm. Pending alone is not enough, because a switchover armed
late in ``PERIOD`` 254 can be over before the read after the reset is
executed.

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
tag assigned" of the Neepawa-TSF interface (section Client egress bus). The
replay of slot s runs through these port cycles of period k + 1, which add the
slot tag and the event register to the slot timing of the Neepawa-TSF
specification:

===========  ===============================================================
Port cycle   Replay of slot s in period k + 1
===========  ===============================================================
2s + 13      Slot tag word read. Written, error and page flags of slot s
             read.
2s + 14      Slot tag half chosen by the stored page
2s + 15      Replay decision: half assigned, no cell written, no parity
             error
2s + 16      Empty-replay event register high. The flag register takes it
             at the end of this cycle.
2s + 17      Flag high. A ``STATUS`` read executed from here on returns it.
2s + 18      First beat that the slot would have sent
===========  ===============================================================

For example, a skipped cell of slot 10 sets the flag at the end of port
cycle 36 of the next period, and a read executed in port cycle 37 sees it.
These leave the flag alone:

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
in service. Writing 1 to clear costs six cells of decode and fits the
budget. Clearing on read was not chosen, because two programs that poll the
same slice would take the flag from each other.

Gate budget
-----------

Each change is built from spare gates and, for the flag, the kept
``STATUS`` flop. The spare groups are those of the Neepawa-TSF specification
(section Respin provisions). A set holds two ``TIELOx1``, two ``SDFHx1`` scan
flops on ``clk``, two ``NAND2x1``, two ``NOR2x1``, two ``INVx1``, one
``AO21x1`` and one ``AO22x1`` (a mux with one of the inverters on its select),
and each group holds one or more whole sets. Groups hold the flops only
within 15 um of a register on ``clk``, so the groups in the top's channels and
edge rows hold gates and ties alone. The group nearest each ring node also
holds two ``SDFHx1`` on ``ring_clk``. Neither change needs a spare flop.

Every register of the kit's scan library gives ``QN`` alone in the routed
netlist, so each register input below is the complement of the register. The
layout change may add a spare inverter pair as a repeater on a long net,
which the margin to 30 covers.

Switchover on a frame boundary (top timebase), built on the state encoding
above:

==========================  =====  ==========================================  ==============================
Net                         Gate   Inputs                                      Value
==========================  =====  ==========================================  ==============================
``respin_period_76``        NOR2   ``QN`` of ``period[7]``, ``period[6]``      period[7] & period[6]
``respin_period_54``        NOR2   ``QN`` of ``period[5]``, ``period[4]``      period[5] & period[4]
``respin_period_32``        NOR2   ``QN`` of ``period[3]``, ``period[2]``      period[3] & period[2]
``respin_period_0``         INV    ``QN`` of ``period[0]``                     period[0]
``respin_period_10``        NOR2   ``QN`` of ``period[1]``,                    period[1] & !period[0]
                                   ``respin_period_0``
``respin_period_high_n``    NAND2  ``respin_period_76``, ``respin_period_54``  complement of their AND
``respin_period_low_n``     NAND2  ``respin_period_32``, ``respin_period_10``  complement of their AND
``respin_period_254``       NOR2   the two nets above                          ``PERIOD`` equal to 254
``respin_past_armed``       NAND2  ``QN`` of ``switch_state[1]``,              ``NOTICE``, ``FLIPPED`` or
                                   ``switch_state[2]``                         ``DRAIN``
``respin_notice_open``      AO22   A1 and A2 ``respin_period_254``, B1 and     period_254 | past_armed
                                   B2 ``respin_past_armed``
``respin_notice_gate_n``    NAND2  ``boundary``, ``respin_notice_open``        complement of their AND
``respin_notice_boundary``  INV    ``respin_notice_gate_n``                    boundary & (period_254 |
                                                                               past_armed)
==========================  =====  ==========================================  ==============================

That is twelve gates (5 NOR2, 4 NAND2, 2 INV, 1 AO22). The qualifier
``respin_notice_open`` is settled a cycle ahead of the boundary, so it takes
the AO22 as an OR gate wherever one is free. The boundary is the latest
arrival into the state machine and passes a NAND2 and an inverter placed near
the state machine. On the base's final top, the nearest AO22 that could serve
as the AND gate stood 39 um away, and its wire left 1.8 ps of setup slack,
where the NAND2 and inverter leave 57.6 ps (the layout change's own timing
report). ``respin_notice_boundary`` replaces ``boundary`` at the state
machine's next-state logic only. In ``IDLE`` and ``ARMED`` it is the
boundary at the end of ``PERIOD`` 254, and in ``NOTICE`` and ``FLIPPED`` it is
every boundary, as before. The period counter, ``tb_*`` and the frame check
keep the plain boundary, and the page register, which toggles in ``NOTICE``
alone, sees no difference.

Missed-replay flag (slice):

======================================================  =========================  =====
Function                                                Cells                      Count
======================================================  =========================  =====
``STATUS`` write with data bit 15 (local target,        3 NOR2, 2 NAND2, 1 INV     6
``target_q`` equal to ``TARGET_LOCAL``, write,
address bit 0, data bit 15)
Hold unless cleared, set by the empty-replay event,     3 NOR2, 2 INV              5
low in the core reset
Flag register                                           kept ``STATUS`` flop, its  0
                                                        D input moved off the tie
                                                        cell
``STATUS`` bit 15 read path                             existing                   0
Total                                                                              11
======================================================  =========================  =====

The hold and set terms use two-input NOR gates and inverters alone. Most AO21
spares have the vias of two inputs side by side on one M2 track, so they
cannot take two different nets, and on the base's final slice the nearest
usable ones stood 66 and 100 um from their inputs.

The gate-level form, net by net, stands in ``eco/README.rst`` (section Layout
change), and the layout change builds exactly that. The decode reads both bits
of ``target_q``, so it gives the RTL's ``status_clear``. The empty-replay
event already exists as a register in the egress, where it feeds the context
counters. The flag flop keeps its place on the ungated ``clk`` and in its scan
chain. Because it has no reset pin, the core reset reaches it through its D
logic. The tie cell that fed it stays in place with its output unused.

What does not change
--------------------

* Every port, its timing and its behaviour, apart from the time at which a
  switchover takes effect.
* The slices and the fabric for the first change, the top and the fabric for
  the second. The fabric's RTL and layout are untouched.
* Every register and counter other than the top's switchover timing and the
  slice's ``STATUS`` bit 15, including ``EMPTY_SLOTS``, which still counts
  every missed replay.
* The ring, its flits, retry rules and latencies, the page lock and where each
  write is checked against it, the resets, the clearing walk, the clocks and
  the scan chains.
* The ``ID`` words. No register tells the two revisions apart.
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
``respin_switchover``       An arm in ``PERIOD`` 0 switching at 256, with ``PERIOD`` read
                            as the next request (0). A second arm while it waits (retry),
                            writes to the active halves (retry), shadow slot tag and slot
                            map writes (done before the notice period, retry in it, read
                            back after B with the retried slot map word unchanged), writes
                            to either page in period B (retry) and to the old page after
                            the lock (done). An arm in the last period of a frame, whose
                            ``PERIOD`` read returns 255, switching at 768 and not 513,
                            with a slot tag of the new page written while it waits and used
                            by the replays after B, make-before-break traffic through it, a
                            ``frame_ref`` pulse off the boundary while pending
                            (``FRAME_ERROR``, ``FRAME_ERRORS`` 1, B unchanged) and no pulse
                            at B. Top ``STATUS`` and ``PERIOD`` at each step.
``respin_reset``            A ring reset while pending (B unchanged), a core reset while
                            pending in mid-traffic (switchover dropped, page 0, nothing
                            pending), an arm before the restart (retry) and a new arm
                            switching on the first frame boundary of the new count
``respin_flag``             An arm in ``PERIOD`` 254 switching two periods later, with
                            ``PERIOD`` read as the next request (254), a ring reset just
                            after it and the top's ``STATUS`` after the short pending time
                            (pending 0, ``PAGE`` changed). No flag while every assigned
                            slot is written, a cell goes to an unassigned slot or an
                            unassigned slot goes out empty. The flag set by one skipped
                            cell, sticky, kept by a write without bit 15, cleared by a
                            write with it, set again by the next miss, kept by a ring
                            reset and cleared by a core reset.
==========================  ==============================================================

The testbench fails these cases on RTL that lacks the changes: the base RTL
fails all three, the RTL with the switchover change alone fails
``respin_flag``, and the RTL with the flag alone fails ``respin_switchover``
and ``respin_reset``.

Some rules cannot be aimed from the ports and are checked only by reading
the RTL. The cycle in which a ring request runs is not fixed at the ports,
so these were not tested: a ``STATUS`` write in the same cycle as a missed
replay (the set wins), an arm in exactly the last cycle of ``PERIOD`` 254, a
slot map write access in port cycle 3 of B − 1, the page bits in port
cycles 0 to 3 of B, and the flag's cycle 2s + 17. A cell with a parity error
cannot be made at the ports at all, because the block makes the parity
itself and the testbench does not reach inside the design. The lock cycles,
the page cycles and the flag's cycle were seen once in a simulation with
monitors added to a copy of the RTL (slices locked from port cycle 4, the
fabric from 5, every page flipped at port cycle 0, the flag high from
2s + 17).

Every run of the patched bench also passes in the four-state simulator, on
the patched RTL and on the changed netlists of the slice and the top, and so
does the reset check of both levels (``eco/README.rst``, section Runs).

The respin's cases cannot be made shorter by arming nearer a frame boundary.
The timebase counts its frames from the ``frame_ref`` pulse that starts it, so
the first frame boundary comes 256 periods (131,072 cycles) after each start,
whatever the period of the arm. Each case needs page 1 active before it has
traffic, which takes that first boundary. After it, ``respin_switchover``
needs the boundary at 768 that its arm in ``PERIOD`` 255 asks for, and
``respin_reset`` needs the first boundary of the count that restarts after its
core reset. Past those boundaries each case holds only its own checks, about
30 periods in ``respin_flag`` and fewer in the others.


Sign-off bench
~~~~~~~~~~~~~~

Sign-off allows twelve runs in a bench, and the base's bench already uses
twelve. Here every base run is played in its frame-timed form, where each
switchover waits up to a frame, so most runs take 250,000 to 400,000 cycles
instead of 10,000 to 20,000. The changed levels' sign-off benches therefore
hold the three respin cases and only the base runs that catch mutants which
the others miss. ``RESPIN_SIGNOFF_RUNS`` in ``eco/eco.mk`` makes their
vectors.

==========  ==============================================================
Level       Base runs in the sign-off bench
==========  ==============================================================
Top         ``switchover``, ``switch_faults``, ``traffic``, ``placement``,
            ``errors``, ``ring``, ``jitter``, ``reset_release``,
            ``workload``
Slice       ``switchover``, ``switch_faults``, ``traffic``, ``placement``,
            ``errors``, ``ring``, ``reset_core``, ``jitter``, ``workload``
==========  ==============================================================

In the release run the changed top's draw kept three mutants that the base
bench catches, because the runs that catch them in the base were left out.
We made each by hand in a copy of the patched RTL and ran it on the patched
bench:

============================================  ===============  ================================
Mutant                                        Base run         Caught here by
============================================  ===============  ================================
Top reset synchronizer's first stage stuck    ``hold_off``     ``reset_release``: top
at 1 (core reset released a cycle early)                       ``STATUS`` reads 0x0009 where
                                                               0x0001 is due
Fabric's ring reset never asserted            ``reset_ring``   ``reset_release``: a response
(``ring_rst_n`` stuck at 1)                                    from before the ring reset
                                                               comes out after it
Closing prefetch read even when a cell of     ``jitter``       ``jitter``: a context counter
the window fills the slot (``!earlier_fill``                   of slice 0 is off at the
stuck at 1)                                                    closing reads
============================================  ===============  ================================

``reset_release`` is a short case with no traffic and no switchover. The
base plays it after ``idle``, from cycle 6,000 to 8,320. The respin plays
it as a run of its own, which keeps the same start cycle and so spends its
first 6,000 cycles in reset. It stands in for ``hold_off`` and
``reset_ring``, whose frame-timed forms take about 266,000 cycles each.
``jitter`` has no such short form, because the prefetch needs cells placed
around a closing and every run with traffic first arms a switchover. It is
taken at the slice too, since the mutant lies in the slice's RTL. The slice
also takes ``reset_core``, which catches a lost reset of the
placement's ``underrun_wait``. In the release's draws no other mutant was
caught by the base bench and missed by a changed level's bench, apart from
the slice's ``u_ingress.u_config.busy`` mutant, which the base's draw proved
equivalent and the respin's counted as a survivor when its proof was cut
off. The respin's sign-off mutant checks were not run again with these
benches, because each takes over an hour.

The two runs add about 14 s to each bench on one thread (``respin-bench``
at commit 03e34ba: ``jitter`` 13.1 s, and ``reset_release``, which that
target does not play, 0.2 s run on the same bench by hand). Every run of
``respin-bench`` passed, and so did ``reset_release``. Sign-off's design and
bench checks pass on both changed levels with these lists (``--only
design,bench`` at commit e37e163), with 124 s of simulation at the top and
136 s at the slice. The release run measured 140 s and 159 s for the shorter
lists on a more loaded machine, so the two figures do not compare directly.

Power
-----

Sign-off's power check takes the activity of a level's whole workload run,
because neither revision's sign-off configuration gives it a window. The
respin's vectors move each arm of the base's workload case to ``PERIOD`` 254
of a frame (section Verification), which inserts 349 periods (178,688
cycles) in which the clients send nothing. The changed slice's and the
changed top's checks therefore average 272,854.7 ns (286,108 cycles), where
the base's average 102,444.6 ns (107,420 cycles). The measure window that
the bench prints (``window_from_ns`` and ``window_to_ns``) is not read by the
check.

That longer run is where sign-off's difference lies. The egress clock gate
is shut for about 28,860 cycles in both runs, so it stays open through every
inserted period, and it is open for 73.1% of the base's run against 89.9% of
the respin's (the toggle rates of its output in the two sign-off runs). The
egress memories are clocked through that gate, and the ingress memories run
on a clock that was open for the whole of both runs. In the two sign-off
reports each of the four egress buffer banks and the slot tag reads
0.475 mW more (2.37 mW of the 2.46 mW in the memories), and the ingress
memories differ by at most 0.06 mW each. The cells' 0.85 mW
comes from synthesized logic (0.31 mW), the clock tree (0.22 mW), the
egress (0.20 mW) and rebuffers and hold buffers (0.14 mW). The eleven gates
and the flag flop of the change add 0.4 uW.

To compare the slices on the same activity, ``make power-respin`` runs the
base testbench's workload run at gate level twice, in the block with the
base's top and fabric and each revision's routed slice. It then takes each
slice's power in the bench's window at sign-off's corner (TT, 0.70 V,
25 C), with that slice's extracted parasitics. The memories count their
Liberty power plus the stated 2.0, 1.8 and 0.6 mW per macro, as sign-off
counts them. We keep the base's top in this run because the changed top
holds a switchover until the next frame boundary. The base's vectors arm
theirs in period 150, so the changed top would switch in period 256, after
the run ends, and the full load would never start.

=========  ==========================  ========  ========  ==========  =========  ==============================
Level      Activity                    Base mW   Respin    Memories    Cells      Where the difference lies
                                                 mW        (mW)        (mW)
=========  ==========================  ========  ========  ==========  =========  ==============================
tsf_slice  Base workload window,       73.774    73.777    +0.000      +0.003     Clock buffers (1.3 uW) and
           77,682.5 to 79,635.6 ns,                                               drivers of rerouted nets
           both netlists (mean of                                                 (0.8 uW), from the re-extracted
           the four slices)                                                       wires. The change's gates and
                                                                                  flop add 0.003 uW
tsf_slice  Sign-off, each revision's   56.31     59.62     +2.46       +0.85      Egress memories and egress
           own whole run                                                          logic, clocked through the
                                                                                  respin run's inserted periods
tsf_top    Respin workload window,     341.143   341.154   +0.0001     +0.0108    Each slice as in its own run
           128,463.7 to 129,928.5 ns,                                             (clock buffers, rerouted
           both blocks                                                            nets); the top's twelve gates
                                                                                  add 0.001 uW
tsf_top    Sign-off, each revision's   259.52    272.69    +13.24      −0.06      The four slices at their own
           own whole run                                   (slices)    (own       sign-off figures
                                                                       cells)
=========  ==========================  ========  ========  ==========  =========  ==============================

On the same activity (run ``power_respin_1``, ``make power-respin`` at
commit 0d130a5) the two slices differ by 2.7 uW, so the design change
accounts for none of sign-off's 3.3 mW. The eleven gates and the kept flop
of the change draw 1.279 uW in the respin against 1.277 uW as unused spares,
almost all of it the flop's clock pin, which is clocked in both. The base
bench fails the changed slice on four slice ``STATUS`` reads after the
window (cycle 84,690 onwards), which return the missed-replay flag (bit 15)
that the base does not have. Everything else in that run matches the base,
and the measurement takes the run with those errors alone.

At the top, sign-off counts each partition at its own run's power, so the
block's difference is four times the slice's (13.24 mW), less 0.06 mW in the
top's own cells. The changed top was measured on the same activity too, but
on the respin's workload vectors, since with the base's the changed top would
hold the first switchover past the end of the run: ``make power-respin-top``
runs them through a gate-level build of each whole block and takes the
bench's window (128,463.7 to 129,928.5 ns) at the same corner. In run
``power_respin_top_1`` (scripts of commit 643c18f, layouts of release 1.0.1)
the changed block reads 341.1536 mW against the base's 341.1427 mW, 10.90 uW
more: +2.64 or +2.76 uW in each slice, as in the slice's own run, nothing in
the fabric and 0.10 uW in the top's own cells. The change's gates and flops
of all five partitions account for 0.013 uW of it, the top's twelve gates
for 0.001 uW, so neither the slice's eleven gates nor the top's twelve
account for sign-off's difference, which comes from the longer window. The
base block fails that run only on four slice ``STATUS`` reads after the
window that expect the missed-replay flag. Run ``power_respin_top_2`` made it
again at commit 2f01ce0 with the same scripts and gave the same figures
(``runs/respin_power.rst``).
