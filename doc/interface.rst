Neepawa-TSF interface
=====================

This document gives everything that can be seen at the ports and registers
of Neepawa-TSF: the client buses, the frame reference, the control ring and
its registers, the resets and the switchover. It is written so that the
block can be verified from it alone. Times are in cycles of ``clk``
(953.674 ps) unless a ``ring_clk`` cycle is named.

Time reference
--------------

The cycle in which ``frame_ref`` is high at the top's pin is cycle 0 of
period 0 of a frame. A period is 512 cycles and holds slots 0 to 255, and a
frame is 256 periods (131,072 cycles). In the rest of this document a *port
cycle* is a cycle number within the period, counted from that reference
(0 to 511), and "cycle 2s + n of period k" may run past 511 into period
k + 1.

Slot s of a period is worth one 64-byte cell on each of the four ports, so a
port carries 256 x 512 bits per 512 cycles (268.4 Gb/s) and the block
1,073.74 Gb/s.

Ports of the top
----------------

=======================  ===  ========  =========================================================
Port                     Dir  Clock     Function
=======================  ===  ========  =========================================================
``clk``                  in             Core clock, 1.048576 GHz
``rst_n``                in   async     Core reset, active low
``frame_ref``            in   clk       Frame reference, one-cycle pulse
``ing<p>_valid``         in   clk       Ingress beat valid, port p = 0 to 3
``ing<p>_first``         in   clk       First beat of a cell
``ing<p>_ctx[5:0]``      in   clk       Ingress context of the beat
``ing<p>_data[255:0]``   in   clk       Beat data
``egr<p>_valid``         out  clk       Egress beat valid
``egr<p>_first``         out  clk       First beat of a cell
``egr<p>_ctx[5:0]``      out  clk       Egress context
``egr<p>_data[255:0]``   out  clk       Beat data
``ring_clk``             in             Control ring clock, 100 MHz
``ring_rst_n``           in   async     Ring reset, active low
``ring_in_valid``        in   ring_clk  Flit valid
``ring_in_data[47:0]``   in   ring_clk  Flit
``ring_out_valid``       out  ring_clk  Flit valid
``ring_out_data[47:0]``  out  ring_clk  Flit
``scan_en``              in             Scan shift enable
``scan_mode``            in             Scan mode: clock gates open, reset synchronizers bypassed
``scan_in[15:0]``        in             Scan chain inputs
``scan_out[15:0]``       out            Scan chain outputs
=======================  ===  ========  =========================================================

In functional use ``scan_en`` and ``scan_mode`` are low. Port p of the top is
served by slice ``u_slice<p>``.

Client ingress bus
------------------

A cell is 512 bits, sent as two beats of 256 bits of the same context: a
first beat (``ing_first`` high) and a last beat (``ing_first`` low). The two
beats of a cell need not be adjacent, and beats of other contexts may come
between them. The first beat is held in the staging memory at its context's
address until the last beat arrives.

The rules of the bus and what happens when one is broken:

+-----------------------------------------+----------------------------------------------+
| Case                                    | Outcome                                      |
+=========================================+==============================================+
| Last beat with the context's first beat | Cell complete, placed as below               |
| staged                                  |                                              |
+-----------------------------------------+----------------------------------------------+
| Last beat in the cycle right after      | Cell dropped, bus-rule error counted         |
| another last beat                       | (``BUS_ERRORS``), the context's staged beat  |
|                                         | cleared                                      |
+-----------------------------------------+----------------------------------------------+
| Last beat with no staged first beat     | Beat dropped, bus-rule error counted         |
+-----------------------------------------+----------------------------------------------+
| First beat with a first beat already    | New beat replaces the staged one, bus-rule   |
| staged                                  | error counted                                |
+-----------------------------------------+----------------------------------------------+
| Context number at or above ``CONTEXTS`` | Beat dropped, ``CONTEXT_ERRORS`` counted     |
+-----------------------------------------+----------------------------------------------+
| Beat that breaks several rules          | Counted once, in ``CONTEXT_ERRORS`` if its   |
|                                         | context is at or above ``CONTEXTS`` and      |
|                                         | otherwise as one bus-rule error. A last beat |
|                                         | with such a context still counts as a last   |
|                                         | beat for the next beat.                      |
+-----------------------------------------+----------------------------------------------+
| Beat during reset, the clearing walk or | Ignored, nothing counted                     |
| before port cycle 4 of period 0         |                                              |
+-----------------------------------------+----------------------------------------------+

Two last beats are therefore never in consecutive cycles. First beats may
come in every cycle.

Placement and the arrival window
--------------------------------

Each context owns, in each calendar page, a list of slots, kept in the slot
map as a cyclic list in ascending slot order. The context's pointer for the
page names the slot that its next cell fills. A complete cell goes into the
ingress buffer entry of that slot, and the pointer moves to the next slot of
the list. Cells of one context leave in the order in which they arrived.

Slot s of period k *closes* for placement at port cycle 2s − 4 of period k
(for s = 0 and 1, in the last cycles of period k − 1). A cell whose last
beat is on the pins at or before that cycle and whose context's pointer is
at s is sent in slot s of period k. A cell whose last beat comes later is
sent no earlier than slot s of period k + 1.

When slot s closes with its entry empty and no cell on its way to it, and
the pointer of the slot's owner is at s, the pointer moves to the next slot
of the list and an underrun is counted for that context. A cell whose entry
will still hold an unsent cell when the new cell is written (its grant has
not yet read it) is an overrun: the new cell is dropped and counted. An
entry whose grant reads it before the new cell's write counts as free, so a
one-slot context that sends right after its slot closes is no overrun.

A client is *conforming* when, for every context, the last beat of each cell
lies in the window that opens after the closing of the previous slot of the
context's list and ends at the closing of the slot that the cell is meant
for. Jitter is allowed within the window. A conforming client at the rate
of its slots never causes an overrun or underrun. A cell that straddles the
closing of its slot goes one list entry later; the client must then send
one cell fewer, or the next cell that finds a full entry is an overrun.

A context with no valid pointer in the page that applies has its cells
dropped as overruns.

Client egress bus
-----------------

The cell sent from any ingress port in slot s of period k leaves the egress
port that the calendar gives, with its first beat at port cycle 2s + 18 of
period k + 1 and its last beat in the next cycle. Both beats carry the
context from the egress slot tag (the half of the page the cell was sent
in) and ``egr_first`` is high on the first.

==========================================  ================================
Case at the egress, slot s of period k + 1  Outcome
==========================================  ================================
Cell received, tag assigned                 Two beats out, ``EGRESS_CELLS``
                                            of the tag's context counted
Cell received, tag unassigned               Cell dropped, ``UNASSIGNED``
                                            counted
Cell received with a parity error           Cell dropped, ``PARITY_ERRORS``
                                            counted
No cell received, tag assigned              No beats, ``EMPTY_SLOTS`` of the
                                            tag's context counted
No cell received, tag unassigned            Nothing
Slot not written in period k (after reset)  Nothing
==========================================  ================================

The egress bus is idle (``egr_valid`` low) in every other cycle, during reset
and during the clearing walk.

Frame reference and timebase
----------------------------

The timebase starts at the first ``frame_ref`` pulse that comes at least 512
cycles after ``rst_n`` is released at the pin; earlier pulses are ignored.
From then on it counts periods and frames on its own. A later pulse on a
frame boundary is accepted silently; a pulse off the boundary sets the
sticky ``FRAME_ERROR`` status bit, increments ``FRAME_ERRORS`` and is
otherwise ignored, so traffic timing never jumps. A missing pulse is not an
error. Until the timebase has started the egress is idle. Period 0 brings
the partitions into step, and the ports take ingress beats from port cycle
4 of period 0. Clients send their first cells in period 1.

Calendars and the crossbar
--------------------------

For each input port and page the fabric holds a calendar of 256 entries,
one for each slot, giving whether the slot is assigned and its output port.
In each slot the fabric grants every input whose active-page entry is
assigned; the slice reads the slot's ingress entry and sends it (a cell or
an empty slot), and the crossbar delivers it to the output port. An output
that no input sends to in a slot receives an empty slot.

Where two inputs name the same output in one slot, the lower-numbered input
is delivered and the other's cell is dropped. The winner is chosen from the
calendars alone, and each losing cell that is valid and carries the right
page is counted in ``COLLISIONS`` of the output. A calendar entry with a parity error grants
nothing and is counted in the fabric's ``PARITY_ERRORS``.

A cell carries the page by which it was placed. The fabric compares it with
the page of the period in which the cell is sent; a mismatch drops the cell
and counts ``PAGE_ERRORS`` of its input, whether or not the cell would
have won its output. The fabric stamps the period's page
on every slot that it delivers, cell or empty, and the egress picks the
slot tag's half by that page.

Switchover
----------

A ring write of 1 to ``CONTROL.ARM`` of the top node arms a switchover. If
the write is executed in period j, the switchover takes effect at the
boundary B = j + 2: period B − 1 = j + 1 is a whole period of notice, and
grants in period B and later use the new page. The top's ``STATUS.PAGE``
changes at the start of B. Note that cells whose last beat comes at port
cycle 507 of period B − 2 or later (the windows of slots 0 and 1 of B − 1,
which close at port cycles 508 and 510 of B − 2) are placed by the rules of
B − 1.

During period B − 1 an ingress slice places a cell by the new page when the
slot that it would fill by the old page has no grant left in B − 1 (the old
list wraps past the current slot). Such a cell may only go into an entry
that has no old-page grant left in B − 1: a slot that has already closed
in B − 1, or one that the old page leaves unassigned. Otherwise it is
dropped and counted as an overrun of its context.

The switchover is *pending* from the arm until port cycle 32 of period
B + 1, by which time the last cell of period B − 1 has left the egress.
While it is pending a new arm gets the retry status. From port cycle 4 of
period B − 1 (port cycle 5 at the fabric's node) to port cycle 31 of period
B + 1 every ring write to a slot
map, slot tag, calendar or context pointer gets the retry status, whichever
page it names. Outside that window, writes to the active page get retry and
writes to the shadow page are executed; a write to the shadow page between
the arm and period B − 1 is executed, since that page is not yet in use.
An arm before the timebase has started gets the retry status.

A switchover is hitless when both of these hold:

1. Make-before-break: a slot of an input port that is assigned in both
   pages is assigned to the same context and output port in both. A slot
   changes owner only through a page in which it is unassigned. A slot
   counts as assigned in a page when its calendar entry or its slot map
   word is valid.
2. Every client stays inside its arrival windows taken from the grants it
   really gets, the old page's up to B − 1 and the new page's from B on. A
   slot that moves later by d slots allows a lead of at most 256 − d slots,
   and one that moves earlier needs the client to send that much earlier.

Each context's new-page pointer must be written before the arm. Under these
conditions no cell is lost, duplicated or reordered. Breaking a condition
hits only the contexts that it names.

In both revisions a write to the shadow page that is answered done while the
switchover is pending was checked before the lock began, so it counts as
written before the arm. A slot map write answered retry in that time may
still have written its word, and a read shows which value it holds. The
Neepawa-TSF respin document (section Pending, retry and ring writes while it
waits) gives the cycle in which each kind of write is checked.

In the respin revision B is the first frame boundary at or after j + 2, the
period in which ``PERIOD`` reads 0. An arm can therefore wait up to 257
periods, and the switchover stays pending for up to 258 periods and 32
cycles after the start of the arm's period. Everything else in this section
holds for both revisions. The Neepawa-TSF respin document (section Switchover
on a frame boundary) adds what the longer wait asks of software: reading
``PERIOD`` after the arm to learn B, and reading ``PAGE`` as well as pending
after a ring reset to learn whether the arm was executed.

Control ring
------------

The ring passes through one node at each level in the order top (node 0),
slice 0 (node 4), slice 1 (node 5), fabric (node 1), slice 3 (node 7) and
slice 2 (node 6). Each node delays a flit by exactly one ``ring_clk`` cycle
and never holds one back. A flit is 48 bits:

=====  ========  ==================================================
Bits   Field     Meaning
=====  ========  ==================================================
47:46  op        0 read, 1 write, 2 read response, 3 write response
45:44  status    0 new, 1 accepted, 2 retry, 3 done
43:40  node      Node addressed, or node answering
39:36  tag       Chosen by the controller, returned in the response
35:32  reserved  Zero
31:16  address   Register address within the node
15:0   data      Write data, read data, or zero
=====  ========  ==================================================

The controller sends each request with status *new*. The addressed node
changes the status to *accepted* when it has queued the request, or to
*retry* when its queue is full or the logic behind it is in reset or in the
clearing walk (see Resets for the exact cycles). Other nodes pass the flit
unchanged. A request that comes back still *new* named no node.

Every accepted request, read or write, gets exactly one response flit, sent
after the node's core logic has executed or refused it. The node inserts
the response into the first cycle in which no flit arrives at its input. A
response has op 2 or 3, status *done* or *retry*, the node's number, the
request's tag and address, and the read data (for a write, the written
data). Requests to one node are executed in the order of arrival, so a read
after a write to the same address returns the new value, and back-to-back
writes to one node are executed in order.

A request is refused with retry status in the response when:

* it writes a page half that is in use (see Switchover),
* it arms a switchover that is pending,
* its memory access finds no free cycle within 512 cycles,
* it was queued when the core reset came, or is still queued in the
  clearing walk (see Resets for the cycles in which a request that meets the
  start of a core reset is answered done or retry).

A node queues up to 8 requests, and its response queue holds 8 more
answers, so a burst of up to 16 requests to one node is accepted before
retry comes back; a request takes at most 20 cycles of ``clk`` from its
arrival at the node's core side to its execution when no memory access is
waiting.

Registers
---------

Every register is 16 bits. Writes to read-only registers are executed and
change nothing. Counters are 16 bits, wrap, and take the written value. A
ring write to a counter in the same cycle as an event that counts there
wins, and that event is not counted.

After a core reset page 0 is the active page, so it cannot be written: the
first configuration goes into page 1, which a switchover then makes
active.

Every node:

=======  ======  ===========================================================
Address  Name    Contents
=======  ======  ===========================================================
0x0000   ID      [15:12] level (1 top, 2 slice, 3 fabric), [3:0] node number
0x0001   STATUS  Level-specific bits below; bit 15 is reserved and reads 0
=======  ======  ===========================================================

Top node (node 0):

=======  ============  ================================================
Address  Name          Contents
=======  ============  ================================================
0x0001   STATUS        [0] timebase started, [1] PAGE (active page),
                       [2] switchover pending, [3] FRAME_ERROR (sticky)
0x0002   CONTROL       Write: [0] ARM, [1] clear FRAME_ERROR. Reads 0.
0x0003   FRAME_ERRORS  Off-boundary frame_ref pulses
0x0004   PERIOD        [7:0] period number within the frame, 0 until
                       the timebase has started
=======  ============  ================================================

Slice node (node 4 + slice number):

====================  ==============  ==========================================
Address               Name            Contents
====================  ==============  ==========================================
0x0001                STATUS          [0] walk busy, [1] port active (a slot
                                      assigned in either page of the slot
                                      map or slot tag), [2] page of the
                                      current period
0x0002                BUS_ERRORS      Bus-rule errors
0x0003                CONTEXT_ERRORS  Beats with a context at or above CONTEXTS
0x0004                PARITY_ERRORS   Cells received with bad parity
0x0005                UNASSIGNED      Cells received in unassigned egress slots
0x1000 + 0x100 g + s  SLOT_MAP        Page g, slot s: [15] valid, [13:8] ingress
                                      context, [7:0] next slot of the list
0x1200 + 0x100 g + s  SLOT_TAG        Page g, slot s: [15] assigned, [13:8]
                                      egress context
0x2000 + 16 c + r     CONTEXT         Context c, register r:
                                      0 POINTER0 ([15] valid, [7:0] slot),
                                      1 POINTER1, 2 INGRESS_CELLS (cells
                                      placed), 3 OVERRUNS, 4 UNDERRUNS,
                                      5 EGRESS_CELLS, 6 EMPTY_SLOTS,
                                      7 STAGED ([0], read-only). A pointer
                                      reads back as written, its slot bits
                                      included when the valid bit is clear.
====================  ==============  ==========================================

In the respin revision bit 15 of the slice's ``STATUS`` is ``REPLAY_MISSED``.
It is set when an assigned egress slot is replayed with no cell written, and
cleared by a ``STATUS`` write with data bit 15 set and by a core reset
(Neepawa-TSF respin document, section Missed-replay flag). In the base it
reads 0, as in every node.

Fabric node (node 1):

==================  =============  =======================================
Address             Name           Contents
==================  =============  =======================================
0x0001              STATUS         [0] walk busy, [1] page of the period
0x0002 + p          PAGE_ERRORS    Input p: cells with the wrong page
0x0006 + q          COLLISIONS     Output q: cells lost to a lower input
0x000a              PARITY_ERRORS  Calendar entries read with bad parity
0x1000 + 0x200 p +  CALENDAR       Input p, page g, slot s: [15] assigned,
0x100 g + s                        [1:0] output port (kept as written when
                                   the entry is unassigned)
==================  =============  =======================================

The slot map, slot tag and calendar are memories; a write to one half of a
slot map or slot tag word keeps the other half. Reads of unused bits and of
unlisted addresses return 0, and writes to unlisted addresses change
nothing. Both are answered done.

Resets
------

=======================  ===================================================
Event                    Outcome
=======================  ===================================================
``rst_n`` low            Traffic stops; every counter, pointer, staged
                         flag, buffer flag and the top's sticky
                         ``FRAME_ERROR`` is cleared; the timebase stops.
                         Ring requests to every node are refused with retry,
                         and requests already queued are answered with
                         retry.
``rst_n`` released       Each partition clears every calendar, slot map and
                         slot tag by a walk of all 256 addresses. The ports
                         take ingress beats from port cycle 4 of period 0,
                         and clients send their first cells in period 1.
``ring_rst_n`` low       Every ring node empties its flit register and both
                         sides of both queues. ``ring_out_valid`` is low
                         from the third ``ring_clk`` rising edge after
                         ``ring_rst_n`` falls, and a flit can still leave at
                         the two edges before it. Requests not yet answered
                         get no response. Traffic and configuration run on.
``ring_rst_n`` released  The ring accepts flits again once both sides of
                         every node's queues are out of reset.
=======================  ===================================================

Each reset clears the two stages of its synchronizer at the top
asynchronously, and the logic is reset at the following clock edges. The
release passes through both stages. In ``scan_mode`` the synchronizers are
bypassed.

Ring requests around a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A node decides on the ring side whether it takes a request, from a busy flag
that its core side sets in ``clk`` and that reaches the ring side through a
two-stage synchronizer on ``ring_clk``. The window in which requests are
refused is therefore bounded by clock edges, not by a fixed number of
cycles. Below, cycle 0 is the ``clk`` cycle in which ``rst_n`` changes at the
pin (after ``clk`` rising edge 0 and before rising edge 1), and a request
*reaches* a node in cycle a when the ``ring_clk`` rising edge at which the
node takes the flit comes after ``clk`` rising edge a and before rising edge
a + 1. A ``ring_clk`` edge at the same instant as a ``clk`` edge may count on
either side of it.

When ``rst_n`` falls, the busy flag is set at ``clk`` rising edge k, and the
node's core logic goes into reset at edge k − 1:

=========================  ===  =============================================
Node                       k    Registers that the node answers itself
=========================  ===  =============================================
Top (node 0)               2    All
Slice (nodes 4 to 7)       4    ``ID`` and ``STATUS``
Fabric (node 1)            4    Every register below 0x1000
=========================  ===  =============================================

A request that reaches a node around the start of a core reset is answered
as follows:

=============================================  ===============================
Request reaches the node                       Outcome
=============================================  ===============================
In cycle k − 6 or earlier, a read of a         Executed, response *done*
register that the node answers itself, with
no other request at the node
In cycle k − 5 or later, up to the second      Accepted, response *retry*
``ring_clk`` rising edge after ``clk`` edge k
From the third ``ring_clk`` rising edge after  Refused (*retry* in the flit),
``clk`` edge k until the reset ends            no response
=============================================  ===============================

So the last request answered *done* reaches the top node in cycle −4 and a
slice or the fabric in cycle −2. Any other request that reaches the node
before cycle k − 5 is answered *done* if it is executed before ``clk`` edge
k − 1 and *retry* if not, and that depends on the memory cycles and the
requests ahead of it. Because ``ring_clk`` runs at about a tenth of ``clk``,
the last request accepted reaches the node between cycles k + 10 and k + 20,
and the first refused one between cycles k + 20 and k + 31. For example, at
the fabric node with ``ring_clk`` rising in cycles 4, 15, 25 and 36, a
request that reaches it in cycle 15 is accepted and answered *retry*, and
one in cycle 25 is refused. With ``ring_clk`` rising in cycles 3, 13, 24 and
34 instead, the edge in cycle 3 comes before edge k, so the request in cycle
24 is still accepted and the first refusal comes in cycle 34.

When ``rst_n`` rises, the top node's flag clears at ``clk`` rising edge 4.
The top node refuses requests up to the second ``ring_clk`` rising edge after
that edge and takes them, and executes them, from the third. The slice and
fabric nodes refuse requests until their clearing walk is over, which is at
least 256 and at most 400 cycles after the release.

Ring requests after a ring reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Here ``ring_clk`` rising edge 0 is the last one before ``ring_rst_n`` rises at
the pin, and the reset has lasted at least two ``ring_clk`` cycles. A flit
driven onto ``ring_in`` after edge n is taken by the top node at edge n + 1
and by the node at position p of the ring order at edge n + 1 + p (slice 0 is
at position 1 and slice 2 at position 5).

===============================================  ============================
Flit                                             Outcome
===============================================  ============================
Driven after edge 0, 1 or 2                      Lost: it does not come back
                                                 and gets no response
Request taken by the top node at edge 4, 5 or 6  Refused, no response
Request taken by another node at edge 5, 6 or 7  Refused, no response
Request taken at a later edge                    Handled as usual
===============================================  ============================

A flit driven after edge 3 or later that names no node comes back unchanged.
