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
