-- Switchover and slot order from ingress placement through the fabric to egress replay

-- One slice sends to itself through the fabric. A period has three slots, and
-- each slot is one step: the last beat of at most one cell, the closing of the
-- slot, its grant, and the egress work on the slot granted one step earlier.
-- The slot map, calendar and slot tag of a page hold the same owners, so the
-- egress context of a slot is its ingress context. The second group of
-- constants selects the fault variants that model.mk runs.
const
  SLOTS: 3;
  CONTEXTS: 3;
  SEQS: 4;

  OLD_GRANT_RULE: 1;
  STAMP_EMPTY: 1;
  PENDING_END: 1;
  ANSWER_REFUSED: 1;

type
  Slot: 0..SLOTS-1;
  Step: 0..SLOTS-1;
  Context: 0..CONTEXTS-1;
  Page: 0..1;
  Seq: 0..SEQS-1;
  Scenario: enum { ADD, MOVE, JOIN, SWAP };
  Mode: enum { CONFORMING, FREE };
  Phase: enum { IDLE, ARMED, SWITCHING, SWITCHED, SETTLING };
  Node: enum { TOP, SLICE };
  Request: enum { ARM, WRITE_PAGE0, WRITE_PAGE1 };
  Status: enum { DONE, RETRY };

  Owner: record
    assigned: boolean;
    context: Context;
  end;

  Pointer: record
    valid: boolean;
    slot: Slot;
  end;

  Cell: record
    valid: boolean;
    context: Context;
    seq: Seq;
    page: Page;
  end;

  Delivered: record
    written: boolean;
    page: Page;
    full: boolean;
  end;

  Ring: record
    busy: boolean;
    request: Request;
    executed: boolean;
    status: Status;
  end;

var
  scenario: Scenario;
  step: Step;
  page: Page;
  phase: Phase;
  owner: array [Page] of array [Slot] of Owner;
  mode: array [Context] of Mode;
  named: array [Context] of boolean;
  pointer: array [Context] of array [Page] of Pointer;
  placed: array [Context] of Seq;
  sent: array [Context] of Seq;
  window: array [Context] of boolean;
  ingress: array [Slot] of Cell;
  crossing: Delivered;
  egress: array [Slot] of Delivered;
  ring: array [Node] of Ring;

-- Slot map list of a page
function next_slot(g: Page; s: Slot): Slot;
var q: Slot;
begin
  for i: 1..SLOTS do
    q := (s + i) % SLOTS;
    if owner[g][q].assigned & owner[g][q].context = owner[g][s].context then
      return q;
    end;
  end;
  return s;
end;

function first_slot(g: Page; x: Context): Pointer;
var p: Pointer;
begin
  undefine p;
  p.valid := false;
  for s: Slot do
    if !p.valid & owner[g][s].assigned & owner[g][s].context = x then
      p.valid := true;
      p.slot := s;
    end;
  end;
  return p;
end;

function owns(g: Page; x: Context): boolean;
begin
  return exists s: Slot do owner[g][s].assigned & owner[g][s].context = x end;
end;

function closed(s: Slot): boolean;
begin
  return s < step;
end;

-- Conforming clients send one cell for each grant of their context
function has_next_grant(x: Context): boolean;
begin
  if phase = SWITCHING then
    return (exists s: Slot do
              owner[page][s].assigned & owner[page][s].context = x & !closed(s)
            end)
         | owns(1 - page, x);
  end;
  return owns(page, x);
end;

function due(x: Context): boolean;
begin
  return mode[x] = CONFORMING & !window[x]
       & owner[page][step].assigned & owner[page][step].context = x;
end;

function hitless(x: Context): boolean;
begin
  return mode[x] = CONFORMING & !named[x];
end;

procedure overrun(x: Context);
begin
  if hitless(x) then
    error "overrun of a context that kept every rule";
  end;
  if phase = SWITCHING & scenario = MOVE then
    cover "cell of a late move dropped" true;
  end;
end;

procedure place_into(x: Context; g: Page; s: Slot);
begin
  if ingress[s].valid then
    overrun(x);
  else
    ingress[s].valid := true;
    ingress[s].context := x;
    ingress[s].seq := placed[x];
    ingress[s].page := g;
    placed[x] := (placed[x] + 1) % SEQS;
    pointer[x][g].slot := next_slot(g, s);
  end;
end;

-- Ingress placement of a complete cell
procedure place(x: Context);
var old: Pointer;
    fresh: Pointer;
begin
  old := pointer[x][page];
  if phase = SWITCHING & !(old.valid & !closed(old.slot)) then
    -- The old list has no grant left in this period, so the cell goes by the
    -- new page, into an entry that no old-page grant still reads.
    fresh := pointer[x][1 - page];
    if !fresh.valid then
      overrun(x);
    elsif OLD_GRANT_RULE = 1 & owner[page][fresh.slot].assigned & !closed(fresh.slot) then
      if scenario = SWAP then
        cover "swap: new-page cell refused by an old-page grant" true;
      end;
      overrun(x);
    else
      place_into(x, 1 - page, fresh.slot);
    end;
  elsif !old.valid then
    overrun(x);
  else
    place_into(x, page, old.slot);
  end;
end;

-- Closing check and empty-slot pointer advance
procedure close_slot();
var o: Owner;
begin
  o := owner[page][step];
  if o.assigned & !ingress[step].valid then
    if pointer[o.context][page].valid & pointer[o.context][page].slot = step then
      pointer[o.context][page].slot := next_slot(page, step);
      if hitless(o.context) then
        error "underrun of a context that kept every rule";
      end;
    end;
  end;
  if o.assigned & mode[o.context] = CONFORMING then
    window[o.context] := false;
  end;
end;

-- Fabric grant, page check and crossbar
procedure grant_slot(var next: Delivered);
var o: Owner;
    cell: Cell;
begin
  o := owner[page][step];
  next.written := true;
  next.page := page;
  next.full := false;
  if o.assigned then
    cell := ingress[step];
    if cell.valid then
      if cell.page != page then
        error "fabric received a cell of the other page";
      end;
      if cell.context != o.context then
        error "cell granted in a slot of another context";
      end;
      if cell.seq != sent[cell.context] then
        error "cells of a context left out of order";
      end;
      sent[cell.context] := (sent[cell.context] + 1) % SEQS;
      next.full := true;
    elsif hitless(o.context) then
      error "empty grant of a context that kept every rule";
    end;
    undefine ingress[step];
    ingress[step].valid := false;
  end;
end;

-- Egress replay of last period's slot, then the write of this period's
procedure egress_slot();
var s: Slot;
    tag: Owner;
begin
  s := (step + SLOTS - 1) % SLOTS;
  if egress[s].written then
    tag := owner[egress[s].page][s];
    if egress[s].full then
      if !tag.assigned then
        error "cell replayed in an unassigned slot";
      end;
    elsif tag.assigned & hitless(tag.context) then
      error "empty-slot event for a context that sent every cell";
    end;
  end;

  if crossing.written then
    if STAMP_EMPTY = 0 & !crossing.full & egress[s].written then
      egress[s].full := false;
    else
      egress[s] := crossing;
    end;
  end;
end;

procedure advance();
begin
  if step = SLOTS - 1 then
    step := 0;
    switch phase
      case ARMED:
        phase := SWITCHING;
      case SWITCHING:
        phase := SWITCHED;
        page := 1 - page;
        for s: Slot do
          if ingress[s].valid & ingress[s].page != page then
            error "old-page cell left in the ingress buffer";
          end;
        end;
      case SWITCHED:
        phase := SETTLING;
    end;
  else
    step := step + 1;
  end;
  -- Pending ends after step 0 of B + 1, which replays the last cell of B - 1
  if phase = SETTLING & step = PENDING_END then
    phase := IDLE;
  end;
end;

procedure slot_step();
var next: Delivered;
begin
  close_slot();
  grant_slot(next);
  egress_slot();
  crossing := next;
  advance();
end;

-- Page half in use by the datapath, for the ring write check
function in_use(g: Page): boolean;
begin
  return g = page
       | phase = SWITCHING
       | (exists s: Slot do ingress[s].valid & ingress[s].page = g end)
       | (exists s: Slot do egress[s].written & egress[s].page = g end)
       | (crossing.written & crossing.page = g);
end;

-- Time
rule "slot without a cell"
  forall x: Context do !due(x) end
==>
begin
  slot_step();
end;

ruleset x: Context do
  rule "slot with a cell"
    (mode[x] = FREE | !window[x] & has_next_grant(x))
    & forall y: Context do y = x | !due(y) end
  ==>
  begin
    if mode[x] = CONFORMING then
      window[x] := true;
    end;
    place(x);
    slot_step();
  end;
end;

-- Control ring, one request at a time for each node. A request that finds
-- the node busy comes back at once with retry and changes nothing.
procedure send(n: Node; r: Request);
begin
  ring[n].busy := true;
  ring[n].request := r;
  ring[n].executed := false;
  undefine ring[n].status;
end;

rule "controller arms a switchover"
  !ring[TOP].busy
==>
begin
  send(TOP, ARM);
end;

ruleset g: Page do
  rule "controller writes a page half"
    !ring[SLICE].busy
  ==>
  begin
    send(SLICE, g = 0 ? WRITE_PAGE0 : WRITE_PAGE1);
  end;
end;

ruleset n: Node do
  rule "node executes a request"
    ring[n].busy & !ring[n].executed
  ==>
  var g: Page;
      status: Status;
  begin
    if ring[n].request = ARM then
      if phase != IDLE then
        status := RETRY;
      else
        status := DONE;
        phase := ARMED;
        -- The new page's pointers are written before the arm
        for x: Context do
          pointer[x][1 - page] := first_slot(1 - page, x);
        end;
      end;
    else
      -- The shadow page stays writable until the notice reaches the slice
      g := (ring[n].request = WRITE_PAGE0 ? 0 : 1);
      if (phase != IDLE & phase != ARMED) | g = page then
        status := RETRY;
        if phase = SETTLING & g != page then
          cover "write to the retired half refused" true;
        end;
      else
        status := DONE;
        if in_use(g) then
          error "ring write executed on a page half in use";
        end;
      end;
    end;

    if status = RETRY & ANSWER_REFUSED = 0 then
      -- Refused request dropped without an answer
      ring[n].executed := true;
      undefine ring[n].status;
    else
      ring[n].executed := true;
      ring[n].status := status;
    end;
  end;

  rule "node answers"
    ring[n].busy & ring[n].executed & !isundefined(ring[n].status)
  ==>
  begin
    undefine ring[n];
    ring[n].busy := false;
  end;
end;

liveness "switchover completes" phase = IDLE;
liveness "every request answered" !ring[TOP].busy & !ring[SLICE].busy;

-- Page 0 active and page 1 written, with conforming clients or one free one
ruleset which: Scenario; free: 0..CONTEXTS do
  startstate "scenario"
  var lists: array [Page] of array [Slot] of 0..CONTEXTS;
  begin
    -- Owner of each slot plus one, or 0 for an unassigned slot
    switch which
      case ADD:
        lists[0][0] := 1; lists[0][1] := 2; lists[0][2] := 0;
        lists[1][0] := 1; lists[1][1] := 2; lists[1][2] := 1;
      case MOVE:
        lists[0][0] := 1; lists[0][1] := 2; lists[0][2] := 0;
        lists[1][0] := 0; lists[1][1] := 2; lists[1][2] := 1;
      case JOIN:
        lists[0][0] := 1; lists[0][1] := 2; lists[0][2] := 0;
        lists[1][0] := 1; lists[1][1] := 2; lists[1][2] := 3;
      case SWAP:
        lists[0][0] := 1; lists[0][1] := 2; lists[0][2] := 3;
        lists[1][0] := 2; lists[1][1] := 1; lists[1][2] := 3;
    end;
    scenario := which;
    for g: Page do
      for s: Slot do
        undefine owner[g][s];
        owner[g][s].assigned := lists[g][s] != 0;
        if lists[g][s] != 0 then
          owner[g][s].context := lists[g][s] - 1;
        end;
      end;
    end;

    for x: Context do
      mode[x] := (x = free ? FREE : CONFORMING);
      named[x] := which = SWAP & x != 2;
      pointer[x][0] := first_slot(0, x);
      undefine pointer[x][1];
      pointer[x][1].valid := false;
      placed[x] := 0;
      sent[x] := 0;
      window[x] := false;
    end;

    step := 0;
    page := 0;
    phase := IDLE;
    for s: Slot do
      undefine ingress[s];
      ingress[s].valid := false;
      undefine egress[s];
      egress[s].written := false;
    end;
    undefine crossing;
    crossing.written := false;
    for n: Node do
      undefine ring[n];
      ring[n].busy := false;
    end;
  end;
end;
