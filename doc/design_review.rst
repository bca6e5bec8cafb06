Design review
=============

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan. Each finding below is a failing case
that they worked through the plan, with the fix now in the Neepawa-TSF
specification and the test or run that covers it. Bench runs are those of
the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The new page swaps the slots of two contexts (3 at slot 40 and 7 at
       slot 200 become 3 at 200 and 7 at 40). In period B − 1 context 3
       wraps past slot 40 and places its cell by the new page into entry
       200, where context 7's old-page cell is still to be granted. One
       cell overwrites the other or is dropped by the page check.
     - New pages are make-before-break. In B − 1 a new-page cell only
       enters an entry with no old-page grant left in B − 1, and is
       otherwise an overrun of its own context. The hitless conditions are
       specified.
     - Switchover model (swap and late move), bench switchover (a
       conforming change loses nothing), bench switch_faults (each
       condition broken once, counted, no other context hit)
   * - R2
     - high
     - Context 5 owns slots 10 and 200. Its first cell arrives just after
       slot 10's grant and waits a period while its second cell leaves
       first in slot 200, and every later pair stays swapped.
     - An empty slot at its closing looks up its owner, and if the owner's
       pointer is at that slot the pointer moves on and an underrun is
       counted.
     - Placement model, bench jitter (late and jittered clients, order of
       every context)
   * - R3
     - high
     - A ring read of a shadow calendar word needs a crossing into ``clk``,
       an SRAM read and a crossing back, about 25 ns, so it cannot leave
       the node one ``ring_clk`` cycle later. Copying every counter into
       ``ring_clk`` would cost 3,800 to 15,000 flops.
     - Split transactions through a small asynchronous FIFO per node,
       responses inserted into idle ring cycles, requests to one node kept
       in order, no ``ring_clk`` copies.
     - Bench ring (read after write to one address, back-to-back writes to
       one node, a request during core reset)
   * - R4
     - high
     - Period B still replays B − 1's cells through the old slot tag half.
       A ring write to that half early in B relabels context 5's slot 200
       as context 8. A plain write to one half would also clobber the live
       half, because the macro has no write mask.
     - Slot tag and slot map writes are read-modify-write. Ring writes to
       either page get retry from port cycle 4 of B − 1 to port cycle 31 of
       B + 1, after the last old-page cell has left, and a new arm until the
       switchover stops pending at port cycle 32.
     - Switchover model, bench switchover (write to the retired half right
       after a switchover, second arm while pending)
   * - R5
     - medium
     - Slot 50 is assigned in the old page only. From B on it arrives empty
       and its page flop keeps the old page, so every replay reports an
       assigned slot with no cell, about two million false events a second.
       The reverse case hides a real empty slot.
     - The fabric stamps the period's page on every slot it delivers, and
       the egress writes its written and page flops on every slot.
     - Switchover model, bench switchover (empty-slot counts for a
       de-assigned slot and for a newly assigned silent one)
   * - R6
     - high
     - At power-up no slot is assigned, so every coarse clock gate is shut
       and the registers behind it never see the synchronous reset, nor
       does the clearing walk clear anything. Later traffic sends random
       cells.
     - Every clock gate is held open during reset and the clearing walk.
     - Four-state reset simulation (no control output unknown after
       reset), bench reset_core on idle ports
   * - R7
     - high
     - A 230 um fabric centred under the slice gap spans x = 41 to 271 um
       and overlaps a 50 um top region, and the top region left over
       cannot hold 8,500 cells. The stack height did not add up.
     - The fabric fills the band from the channel beside the top region to
       the right die edge, the slices keep their fabric pins on the inner
       part of that edge, and the sizes were recomputed.
     - Floorplan check script, first placements of every level
   * - R8
     - high
     - The first outlines put synthesized cells at about 45% of the free
       area, but taps, scan, the clock tree and repair add 7 to 16 points,
       so each partition would land far from 53% and 46%.
     - Outlines are sized from the scan-inserted synthesized area plus the
       growth seen at the first placement, and utilization is judged at
       the routed stage.
     - Utilization script at placement and after routing
   * - R9
     - medium
     - The four 256x128 macros hold exactly the 512 payload bits, so the
       ingress sideband had no storage and an entry that was not refilled
       would resend last period's cell.
     - A valid and a page flop for each ingress entry (512 flops). The
       ingress sideband carries no context.
     - Synthesis area, bench jitter (an entry that is not refilled goes out
       empty)
   * - R10
     - medium
     - Eight 16.72 um macros in one row across a 150 um slice leave four
       channels of about 4 um, too narrow for the data registers and the
       routing to their pins.
     - One row of four facing pairs with 8 um channels and a stated halo,
       in a slice about 170 um wide.
     - First placements (slice congestion map and picture)
   * - R11
     - medium
     - The second respin change needs a path from a new ``clk`` flag to a
       ring read. With ``ring_clk`` copies and no reserved bit there was
       none, and no ``ring_clk`` spare flop sat near a node.
     - Reads are served in the core (R3), bit 15 of each node's status
       word is a kept register fed by a tie cell, and spare groups beside
       each ring node hold ``ring_clk`` flops.
     - Respin script on the routed slice, its equivalence and sign-off
   * - R12
     - medium
     - A cell for slot 40 completes as slot 40 is granted. Writing its live
       beat into bank B before the staged beat reaches bank A lets the
       grant read last period's beat 0 with the new beat 1.
     - Bank A is written first with the entry flags and bank B in the next
       cycle, and the grant reads bank A first.
     - Placement model, bench traffic (every sent cell whole)
   * - R13
     - low
     - ASAP7 cell pins are on M1, and a signal net closed with an M1 jog
       cannot be rewired without changing M1, which the respin forbids.
     - Signal and clock nets route on M2 and above at every level, and
       spare inputs tie through tie cells.
     - Floorplan check script (routing layers), respin script (layer XOR)
   * - R14
     - low
     - Calendars in the middle of the band leave only M5 and M6 over them,
       fewer horizontal tracks than the crossbar's wires need.
     - The calendars stand together at the band's right end, away from the
       span of the fabric pins.
     - First placements (fabric congestion map)
   * - R15
     - low
     - The kit's behavioural models of these SRAMs OR a write into the old
       word and drive X when the chip enable is low, and the 64x256 has no
       model, so read-modify-write and the clearing walk misbehave in
       simulation.
     - Every SRAM wrapper has its own simulation model.
     - Bench ring (read-modify-writes), bench reset_core (clearing walk)

The reviewers also checked, and found consistent, the slot rate and the
1,073.74 Gb/s total, the crossing count, the bank phases, the macro areas
and that the first respin change is a change at the top alone.

Further cases
-------------

Four more failing cases were found by reading the plan before the design
went ahead.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Case
     - Severity
     - Failing case
     - Handled
     - Covered by
   * - F1
     - high
     - A cell still in the placement pipeline misses its grant, and later
       cells of its context overtake it.
     - Fixed in the design. Slots close at port cycle 2s − 4, ahead of the
       grant by more than the pipeline from the placement stage to bank A.
       The empty check and pointer advance happen at the closing, and
       cells in flight count as filled.
     - Placement model, bench jitter
   * - F2
     - high
     - A ring write refused by the core after the passing flit was marked
       accepted was lost without a word.
     - Fixed in the design. Every request, writes and arms included, gets
       a response flit with done or retry after the core has executed or
       refused it. Accepted means queued.
     - Switchover model (every request answered), bench ring
   * - F3
     - high
     - Resetting one clock domain alone made the ring FIFOs replay stale
       commands or lose accepted reads.
     - Fixed in the design. The ring reset resets each side of a node's
       FIFOs, synchronized into that side's clock, and the ring side stays
       in reset until the core side is out. A core reset alone keeps the
       queues and answers every queued request with retry.
     - Bench reset_core and reset_ring (each alone in mid-traffic, with an
       access in the first cycle after it ends)
   * - F4
     - medium
     - A client at the correct rate loses cells when the jitter of its
       arrivals straddles its slot's closing.
     - Handled in the specification. Each context's arrival window is
       defined relative to ``frame_ref`` and its slots, and the mapper and
       the calendar software must keep every cell inside it.
     - Placement model (conforming clients), bench jitter

Review of the first full pass
-----------------------------

The first full pass (every level to GDS and a whole sign-off run) was read
against the requirements and the specification once more. Five findings
came out of it; two of them change the design or its layout.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - Case
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - P1
     - medium
     - At a release only the top-level bench counts for mutants, and it
       caught 25 of the fabric's 30, one short: a ring request to the
       fabric during a core reset and a full request queue at the fabric's
       node were never exercised.
     - Bench only. The reset-window case sends requests to the fabric's
       node on both sides of the reset's edges, and a burst of 24 reads
       fills its queue. The four survivors left change nothing at the
       block's ports (testbench notes, section on mutants).
     - Mutants of the fabric with the top-level bench alone: 26 of 30
   * - P2
     - medium
     - The vector generator expected retry for every ring request that
       reached its node 20 or more cycles after a core reset started,
       while the nodes accept requests up to about 24 cycles after it and
       answer retry: the window was not specified, so neither side was
       wrong.
     - Specified: the interface gives per node the cycles in which a
       request around a core reset is executed, answered retry or
       refused, and what a ring reset does; the generator follows it. No
       RTL change.
     - Bench reset_core with the reset-window case (both edges at each
       node, an access in the first cycle after each reset); bench-bad
   * - P3
     - low
     - The idle-power ratio came from routed netlists without wire
       parasitics, at another corner than sign-off's power check.
     - Measured again on the final netlists with their extracted
       parasitics at sign-off's power corner (Targets, idle power).
     - Idle-power target on the final layouts
   * - P4
     - low
     - The specification's size arithmetic still carried the plan's
       estimates (a slice of 5,000 um2 of cells against about 7,700 as
       built, a fabric of 4,000 against about 3,200).
     - The specification's sizes, the SLVT ceilings and the spare areas
       follow the synthesized and routed figures, with the estimates kept
       as the starting point (specification, Sizes and Outlines as
       built).
     - Synthesis reports and the routed layouts' utilization
   * - P5
     - medium
     - Spare groups add cells among the registers; a spare flop on the
       ungated clock feeding a gated register in the scan chain set the
       slice's worst hold path, and the routed slice read +1.0 ps of hold
       at sign-off once the spares were in, with the routed-layout repair
       keeping only 3 ps.
     - The routed-layout repair keeps 10 ps of hold in the partitions
       (route settings), and the spare flops stand only beside existing
       clk registers.
     - Whole sign-off runs of each level, flat timing (run record of the
       spare pass)

Review of the respin specification
----------------------------------

The respin changes the architecture, so the changed specification (the
Neepawa-TSF respin document, with the interface it refers to) had a review of
its own, by readers who had only the requirements and the specification. Each
finding below is a failing case that they worked through the changed
specification, with the fix now in the respin document, the interface and the
integration notes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - medium
     - An arm executed in port cycle 0 of a period j with ``PERIOD`` 255
       makes B = j + 257, and pending ends at port cycle 32 of j + 258,
       132,128 cycles (126.0 us) after the start of j. The document gave
       257 periods and 32 cycles (125.5 us).
     - Corrected to 258 periods and 32 cycles, 126.0 us. The shortest
       pending time (1,056 cycles, 1.01 us) is given too.
     - Bench respin_switchover (arm in ``PERIOD`` 255, pending at the
       boundary it came too late for and at B, clear after B + 1)
   * - S2
     - medium
     - An arm executed in the last cycle of ``PERIOD`` 254 is pending for
       only 1.01 us. A ring reset drops its response, the ``STATUS`` read
       after the reset finds pending 0, and software that follows the
       advice arms again and switches back at the next frame boundary.
     - Software keeps the ``PAGE`` read before the arm. After a ring reset
       the arm was executed if pending is 1 or ``PAGE`` has changed.
     - Bench respin_flag (ring reset after an arm in ``PERIOD`` 254, then
       ``STATUS`` with pending 0 and ``PAGE`` changed)
   * - S3
     - medium
     - A slot map write to the shadow half does its read before the lock
       and finds its next free cycle up to 512 cycles later, after the lock
       has begun. Nothing said whether it is written or answered retry.
     - In both revisions a slot map write is checked in every cycle until
       its write access is issued. Not issued by port cycle 3 of B − 1, it
       is answered retry and its read has had no effect. Issued in port
       cycle 3 itself, it writes the word yet is answered retry, which the
       RTL shows, so after such a retry software reads the word back. Slot
       tag, calendar and pointer writes are checked once, and the document
       gives where.
     - Bench respin_switchover (shadow slot map write done before the
       notice, one retried in it reads back unchanged). The port cycle 3
       case cannot be aimed from the ports and was seen only in a
       simulation of the ingress unit.
   * - S4
     - medium
     - "For the line side, the new page takes effect on a frame boundary"
       is not what the ports see. Slots 0 and 1 of B close in B − 1, the
       first new-page grant is at port cycle 7 of B, and the first egress
       beat under the new tags at port cycle 18 of B + 1.
     - A table of the port times around B. The egress changes 530 cycles
       after the boundary, and the document says that this design does not
       put that change on the frame boundary.
     - Bench respin_switchover (every egress beat through both switchovers
       at the model's cycle, with slots that move across B)
   * - S5
     - low
     - ``tb_page`` is registered at port cycle 4, so ``STATUS`` reads in port
       cycles 0 to 3 of B seemed to return the old page, against "changes
       at the start of B".
     - No behaviour change. Each partition flips its own page at the end of
       B − 1 from the notice, and ``tb_page`` only confirms it. The document
       now says so and names port cycle 0 of B.
     - Reads after B in the respin cases. The cycle cannot be aimed from
       the ports; monitors on a copy of the RTL saw every partition flip at
       port cycle 0.
   * - S6
     - low
     - The cycle in which the flag sets could not be derived, and a flag fed
       from the event register looked one cycle later than stated.
     - The replay's slot timing now lists the slot tag read, the decision
       and the event register. The flag is high from port cycle 2s + 17, as
       stated before.
     - Bench respin_flag (flag after one skipped cell). Monitors on a copy of
       the RTL saw the event in port cycle 36 and the flag from 37 for
       slot 10.
   * - S7
     - low
     - The gate budget counted states (``ARMED``, ``NOTICE``, ``FLIPPED``,
       ``DRAIN``) and an encoding that the document never defined, and its
       spare groups disagreed with the specification (section Respin
       provisions). The layout change of the flag uses 9 gates against the
       budget's 8.
     - A table of the top's states with their codes, the top change's gate
       form net by net (11 gates), the spare sets as the specification gives
       them, and the flag's budget set to the layout change's 9 gates.
     - Layout change of the slice. On the base's final layouts both
       changes were rebuilt without the AO21 spares, whose input vias
       could not take two nets nearby: the flag now uses 11 gates and the
       switchover 12, each under the limit of 30, and the respin document
       (section Gate budget) gives both forms.
   * - S8
     - low
     - The interface said each new-page pointer "must" be written before the
       arm, the respin "should", and a shadow write made while waiting was
       said to take effect at B, though slot map and pointers are used from
       B − 1.
     - One rule for both revisions. A shadow write answered done while
       pending was checked before the lock and is in place before its first
       use (slot map and pointers in B − 1, calendars in B, slot tags in
       B + 1). The simple way stays writing the whole page before the arm.
     - Bench respin_switchover (a new-page slot tag written while the arm
       waits is used by the replays after B)
   * - S9
     - low to medium
     - The interface still gave B = j + 2 and a reserved bit 15, and the
       integration notes had page 1 active from j + 2. Both revisions ship.
     - Notes for the respin in the interface (Switchover, slice node
       ``STATUS``) and a section on the respin in the integration notes.
     - Document change only
   * - S10
     - low
     - ``PERIOD`` reads 255 after the arm's done response. Software cannot
       tell an arm in period 254, whose lock has begun, from one in
       period 255, whose B is a frame later.
     - A rule rather than a notice bit in the top's ``STATUS``: read
       ``PERIOD`` as the next request after the arm. 0 to 254 means B is
       the next frame boundary, and after 255 ``PAGE`` tells once the next
       frame has begun. The rule costs no gate and leaves the top's read
       path and its layout change as they are.
     - Bench respin_flag (reads 254, B next) and respin_switchover (reads
       0, B next, and reads 255 with ``PAGE`` unchanged after the next
       boundary and B a frame later)
   * - S11
     - low
     - The respin cases missed a ``frame_ref`` pulse off the boundary or
       missing while pending, a write in period B, a cell with a parity
       error in an assigned slot and an empty unassigned slot.
     - All added but the parity error, which cannot be made at the ports
       because the block makes the parity itself and the testbench does not
       reach inside the design. That rule is checked by reading the RTL.
     - Bench respin_switchover (pulse off the boundary, none at B, writes
       to either page in B) and respin_flag (empty unassigned slot)

The readers also found consistent the table of B, arms in the last cycle of
``PERIOD`` 254 and 255, an arm just after a boundary, a second arm while
pending, the notice on ``tb_*``, the retry of active-half writes and of
writes in B − 1 and B, the top's ``STATUS`` and ``PERIOD`` table, both resets
and the first access after each, the flag's set and clear rules, and that
each change fits under 30 gates.

Working through S3 and S5 brought out one more fact of both revisions: the
fabric's lock begins at port cycle 5 of B − 1, one cycle after the slices',
where the specification (section Switchover) gives port cycle 4 for every
partition. A calendar write executed in port cycle 4 is done and in place
long before the first grant of B, so nothing that software counts on
changes. The respin document gives both cycles.
