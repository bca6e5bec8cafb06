-- Ingress placement pipeline of one slice, cycle by cycle, one calendar page

-- The model runs a five-slot period of ten cycles. Slot s closes after the
-- beats of cycle 2s - 4, as at the ports, but the grant reads bank A of slot s
-- in cycle 2s + 5 instead of 2s + 9, and the placement pipeline is shortened
-- to match. The second group of constants selects the fault variants that
-- model.mk runs, and the values given here are the specified design.
const
  SLOTS: 5;
  CYCLES: 10;
  MAPS: 243;
  SEQS: 5;
  CLOSE_LEAD: 4;
  CHECK_LAG: 2;
  GRANT_READ: 5;

  LATENCY: 7;
  B_FIRST: 0;
  COUNT_IN_FLIGHT: 1;
  FULL_AT_WRITE: 1;
  B_POSITION: LATENCY + 1 - 2 * B_FIRST;

type
  Slot: 0..SLOTS-1;
  Cycle: 0..CYCLES-1;
  Seq: 0..SEQS-1;
  Position: 1..LATENCY+1;
  Context: scalarset(2);
  Mode: enum { CONFORMING, FREE };

  Owner: record
    assigned: boolean;
    context: Context;
  end;

  Pointer: record
    valid: boolean;
    slot: Slot;
  end;

  Beat: record
    valid: boolean;
    context: Context;
  end;

  Cell: record
    valid: boolean;
    context: Context;
    seq: Seq;
    slot: Slot;
    counted: boolean;
  end;

  Entry: record
    valid: boolean;
    counted: boolean;
  end;

  Grant: record
    valid: boolean;
    full: boolean;
    context: Context;
    seq: Seq;
    slot: Slot;
  end;

var
  cycle: Cycle;
  warm: boolean;
  owner: array [Slot] of Owner;
  mode: array [Context] of Mode;
  pointer: array [Context] of Pointer;
  placed: array [Context] of Seq;
  sent: array [Context] of Seq;
  window: array [Context] of boolean;
  input: Beat;
  skid: Beat;
  pipe: array [Position] of Cell;
  entry: array [Slot] of Entry;
  bank_a: array [Slot] of Seq;
  bank_b: array [Slot] of Seq;
  grant: Grant;

-- Slot map list
function next_slot(s: Slot): Slot;
var q: Slot;
begin
  for i: 1..SLOTS do
    q := (s + i) % SLOTS;
    if owner[q].assigned & owner[q].context = owner[s].context then
      return q;
    end;
  end;
  return s;
end;

function owns(x: Context): boolean;
begin
  return exists s: Slot do owner[s].assigned & owner[s].context = x end;
end;

-- Fixed cycles of each slot
function closing_of(s: Slot): Cycle;
begin
  return (2 * s + CYCLES - CLOSE_LEAD) % CYCLES;
end;

function check_of(s: Slot): Cycle;
begin
  return (2 * s + CYCLES - CLOSE_LEAD + CHECK_LAG) % CYCLES;
end;

function read_of(s: Slot): Cycle;
begin
  return (2 * s + GRANT_READ) % CYCLES;
end;

-- Deadline of a conforming client in cycle c
function due(c: Cycle; x: Context): boolean;
begin
  return mode[x] = CONFORMING & !window[x]
       & exists s: Slot do
           owner[s].assigned & owner[s].context = x & closing_of(s) = c
         end;
end;

-- Entry as it will be when a cell placed now sets its flags
function full_at_write(s: Slot): boolean;
var distance: 0..CYCLES;
begin
  distance := (read_of(s) + CYCLES - cycle) % CYCLES;
  if distance = 0 then
    distance := CYCLES;
  end;

  if FULL_AT_WRITE = 1 & distance < LATENCY then
    -- The grant empties the entry first, so only cells placed after the
    -- closing check can still be there.
    for k: 1..LATENCY-1 do
      if pipe[k].valid & pipe[k].slot = s & LATENCY - k > distance then
        return true;
      end;
    end;
    return false;
  end;

  if entry[s].valid then
    return true;
  end;
  for k: 1..LATENCY-1 do
    if pipe[k].valid & pipe[k].slot = s then
      return true;
    end;
  end;
  return false;
end;

procedure empty_cell(var cell: Cell);
begin
  undefine cell;
  cell.valid := false;
end;

procedure empty_beat(var beat: Beat);
begin
  undefine beat;
  beat.valid := false;
end;

procedure overrun(x: Context);
begin
  if warm & mode[x] = CONFORMING then
    error "overrun of a conforming context";
  end;
end;

procedure run_cycle();
var s: Slot;
    x: Context;
    empty: boolean;
    source: Beat;
    fresh: Cell;
begin
  -- Grant, bank B read
  if grant.valid then
    if grant.full then
      if isundefined(bank_b[grant.slot]) then
        error "grant read bank B of an unwritten entry";
      end;
      if bank_b[grant.slot] != grant.seq then
        error "grant sent a mixed cell";
      end;
      if grant.seq != sent[grant.context] then
        error "cells of a context left out of order";
      end;
      sent[grant.context] := (sent[grant.context] + 1) % SEQS;
      undefine bank_b[grant.slot];
    end;
    undefine grant;
    grant.valid := false;
  end;

  -- Grant, bank A read
  for q: Slot do
    if read_of(q) = cycle & owner[q].assigned then
      for k: 1..LATENCY-1 do
        if pipe[k].valid & pipe[k].slot = q & pipe[k].counted then
          error "cell missed the grant of the slot it closed for";
        end;
      end;
      grant.valid := true;
      grant.slot := q;
      grant.context := owner[q].context;
      grant.full := entry[q].valid;
      if entry[q].valid then
        if !entry[q].counted then
          error "cell left before its slot closed";
        end;
        grant.seq := bank_a[q];
      elsif warm & mode[owner[q].context] = CONFORMING then
        error "empty slot of a conforming context";
      end;
      entry[q].valid := false;
      entry[q].counted := false;
      undefine bank_a[q];
    end;
  end;

  -- Bank A write with the entry flags
  if pipe[LATENCY].valid then
    s := pipe[LATENCY].slot;
    if entry[s].valid then
      error "cell written over a full entry";
    end;
    if !owner[s].assigned | owner[s].context != pipe[LATENCY].context then
      error "cell written into a slot of another context";
    end;
    entry[s].valid := true;
    entry[s].counted := pipe[LATENCY].counted;
    bank_a[s] := pipe[LATENCY].seq;
  end;

  -- Bank B write
  if pipe[B_POSITION].valid then
    bank_b[pipe[B_POSITION].slot] := pipe[B_POSITION].seq;
  end;

  -- Closing check and empty-slot pointer advance
  for q: Slot do
    if check_of(q) = cycle then
      empty := !entry[q].valid;
      if entry[q].valid then
        entry[q].counted := true;
      end;
      for k: 1..LATENCY-1 do
        if pipe[k].valid & pipe[k].slot = q then
          pipe[k].counted := true;
          if COUNT_IN_FLIGHT = 1 then
            empty := false;
          end;
        end;
      end;
      if empty & owner[q].assigned then
        x := owner[q].context;
        if pointer[x].valid & pointer[x].slot = q then
          pointer[x].slot := next_slot(q);
          if warm & mode[x] = CONFORMING then
            error "underrun of a conforming context";
          end;
        elsif warm then
          error "empty slot while its owner points elsewhere";
        end;
      end;
    end;
  end;

  -- Placement stage, odd cycles only
  empty_cell(fresh);
  if cycle % 2 = 1 then
    if skid.valid & input.valid then
      error "two cells in the placement stage";
    end;
    if skid.valid then
      source := skid;
    else
      source := input;
    end;
    empty_beat(skid);

    if source.valid then
      x := source.context;
      if !pointer[x].valid then
        overrun(x);
      else
        s := pointer[x].slot;
        if full_at_write(s) then
          overrun(x);
        else
          fresh.valid := true;
          fresh.context := x;
          fresh.seq := placed[x];
          fresh.slot := s;
          fresh.counted := false;
          placed[x] := (placed[x] + 1) % SEQS;
          pointer[x].slot := next_slot(s);
        end;
      end;
    end;
  else
    skid := input;
  end;

  -- Pipeline shift
  for i: 0..LATENCY-1 do
    pipe[LATENCY + 1 - i] := pipe[LATENCY - i];
  end;
  pipe[1] := fresh;
end;

procedure finish_cycle();
begin
  for x: Context do
    if mode[x] = CONFORMING & due(cycle, x) then
      error "conforming client missed its window";
    end;
  end;
  for s: Slot do
    if owner[s].assigned & closing_of(s) = cycle then
      window[owner[s].context] := false;
    end;
  end;

  -- Slots that closed before the start cannot be filled, so the checks on
  -- conforming clients begin with the second period.
  cycle := (cycle + 1) % CYCLES;
  if cycle = 0 then
    warm := true;
  end;
end;

-- One cycle with no last beat on the pins
rule "idle cycle"
  forall x: Context do !due(cycle, x) end
==>
begin
  run_cycle();
  empty_beat(input);
  finish_cycle();
end;

-- One cycle with a last beat of context x. Two last beats are never in
-- consecutive cycles, and a conforming client sends one cell per window.
ruleset x: Context do
  rule "last beat"
    !input.valid
    & (mode[x] = FREE | !window[x] & owns(x))
    & forall y: Context do y = x | !due(cycle, y) end
    & forall y: Context do y = x | !due((cycle + 1) % CYCLES, y) end
  ==>
  begin
    run_cycle();
    input.valid := true;
    input.context := x;
    if mode[x] = CONFORMING then
      window[x] := true;
    end;
    finish_cycle();
  end;
end;

-- Slot maps up to rotation, two contexts, either client behaviour
ruleset a: Context; b: Context; mode_a: Mode; mode_b: Mode; map: 0..MAPS-1 do
  startstate "slot map"
  var digits: array [Slot] of 0..2;
      rest: 0..MAPS-1;
      best: Slot;
      better: boolean;
      decided: boolean;
  begin
    rest := map;
    for s: Slot do
      digits[s] := rest % 3;
      rest := rest / 3;
    end;

    -- Rotations of a map behave alike, so keep the smallest
    best := 0;
    for r: Slot do
      better := false;
      decided := false;
      for i: Slot do
        if !decided & digits[(r + i) % SLOTS] != digits[(best + i) % SLOTS] then
          better := digits[(r + i) % SLOTS] < digits[(best + i) % SLOTS];
          decided := true;
        end;
      end;
      if better then
        best := r;
      end;
    end;

    for s: Slot do
      undefine owner[s];
      owner[s].assigned := digits[(best + s) % SLOTS] != 0;
      if digits[(best + s) % SLOTS] = 1 then
        owner[s].context := a;
      elsif digits[(best + s) % SLOTS] = 2 then
        owner[s].context := b;
      end;
    end;

    for x: Context do
      if x = a then
        mode[x] := mode_a;
      else
        mode[x] := mode_b;
      end;
      placed[x] := 0;
      sent[x] := 0;
      window[x] := false;
      undefine pointer[x];
      pointer[x].valid := false;
    end;

    -- Each pointer starts at its context's slot that closes first
    for c: Cycle do
      for s: Slot do
        if owner[s].assigned & closing_of(s) = c then
          if !pointer[owner[s].context].valid then
            pointer[owner[s].context].valid := true;
            pointer[owner[s].context].slot := s;
          end;
        end;
      end;
    end;

    cycle := 0;
    warm := false;
    empty_beat(input);
    empty_beat(skid);
    for k: Position do
      empty_cell(pipe[k]);
    end;
    for s: Slot do
      entry[s].valid := false;
      entry[s].counted := false;
      undefine bank_a[s];
      undefine bank_b[s];
    end;
    undefine grant;
    grant.valid := false;
  end;
end;
