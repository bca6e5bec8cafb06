#!/usr/bin/env python3
"""Runs each scenario of tests/cases through the reference model and writes the bench's vectors."""

import argparse
import bisect
import random
import re
import sys
import tomllib
from dataclasses import dataclass, field
from pathlib import Path

import tsf_model as m

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
VECTORS = ROOT / "tb" / "vectors"

# Bench clocks, as tsf_tb.sv makes them
CLK_FS = 953674
RING_PS = 10000
RING_PHASE_PS = 2500

# Bench start-up
RESET_CYCLES = 40
FRAME_OFFSET = 520
CONFIG_DELAY = 420
JUDGE_FROM = 20

# Ring pacing and latency, in ring cycles and clk cycles
GAP = 2
PAUSE_EVERY = 4
LATENCY = 150
NOMINAL = 12
RESPONSE_LOSS_WINDOW = 400
RING_SETTLE = 12

# Core reset edges at the ring nodes, in clk rising edges after rst_n changes at the pin. A node's
# busy flag follows a falling rst_n after RESET_EDGES (the top) or SLICE_RESET_EDGES, and a rising
# one at the top after TOP_RELEASE_EDGES. The ring side samples the flag through two ring_clk
# flops, so a request reaching the node at the third ring_clk edge after that clk edge sees it.
RESET_EDGES = 2
SLICE_RESET_EDGES = 4
TOP_RELEASE_EDGES = 4
FLAG_RING_EDGES = 2

# A read that the node's own registers answer gets its answer at the fourth clk edge after the
# first one that follows its arrival, and the core logic goes into reset one edge before the
# busy flag.
ANSWER_EDGES = 4
CLEARING_WALK = 256
WALK_END = 400

# After a ring reset of at least RING_RESET_MIN ring cycles, a flit sent in the first
# RING_LOST + 1 ring cycles after the release is lost, and a request that reaches the top node
# by ring cycle TOP_RING_QUIET after the release, or another node by RING_QUIET, is refused.
RING_RESET_MIN = 2
RING_LOST = 2
TOP_RING_QUIET = 6
RING_QUIET = 7

# The interface gives only the request queue of a node. Its response queue is taken as no deeper,
# so while no response can leave, a node holds at most both queues and one request in execution.
QUEUE_DEPTH = 8
HELD_MAX = 2 * QUEUE_DEPTH + 1

# Control vector kinds
KIND_RST = 1
KIND_RING_RST = 2
KIND_FRAME = 3
KIND_END = 4
KIND_MEASURE_FROM = 5
KIND_MEASURE_TO = 6
KIND_JUDGE = 7

# Allowed outcomes, as bit masks in the ring vector
PASS_NEW, PASS_ACCEPTED, PASS_RETRY, PASS_VANISH = 1, 2, 4, 8
RESPONSE_NONE, RESPONSE_DONE, RESPONSE_RETRY = 1, 2, 4
DATA_EXACT, DATA_LINKED = 0, 2

# Outcomes that a scenario can demand of one request, as its allowed pass and response masks
OUTCOMES = {"done": (PASS_ACCEPTED, RESPONSE_DONE), "retry": (PASS_ACCEPTED, RESPONSE_RETRY),
            "refused": (PASS_RETRY, RESPONSE_NONE), "lost": (PASS_VANISH, RESPONSE_NONE)}

NODE_NAMES = {"top": 0, "fabric": 1, "slice0": 4, "slice1": 5, "slice2": 6, "slice3": 7}
TOP_NAMES = {"ID": m.REG_ID, "STATUS": m.REG_STATUS, "CONTROL": m.TOP_CONTROL,
             "FRAME_ERRORS": m.TOP_FRAME_ERRORS, "PERIOD": m.TOP_PERIOD}
SLICE_NAMES = {"ID": m.REG_ID, "STATUS": m.REG_STATUS, "BUS_ERRORS": m.SLICE_BUS_ERRORS,
               "CONTEXT_ERRORS": m.SLICE_CONTEXT_ERRORS, "PARITY_ERRORS": m.SLICE_PARITY_ERRORS,
               "UNASSIGNED": m.SLICE_UNASSIGNED}
FABRIC_NAMES = {"ID": m.REG_ID, "STATUS": m.REG_STATUS, "PARITY_ERRORS": m.FABRIC_PARITY_ERRORS}


class ScenarioError(Exception):
    pass


# ----------------------------------------------------------------- clocks

def clk_edge_ps(half):
    """Time of the clk toggle number half (even: rising), rounded to the picosecond."""
    return (half * CLK_FS // 2 + 500) // 1000


def posedge_ps(cycle):
    return clk_edge_ps(2 * cycle + 1)


def cycle_seen(time_ps):
    """The bench's cycle counter as a process woken at time_ps reads it."""
    low, high = -1, time_ps * 1000 // CLK_FS + 2
    while low < high:
        middle = (low + high + 1) // 2
        if posedge_ps(middle) < time_ps:
            low = middle
        else:
            high = middle - 1
    return low


def ring_negedge_ps(ring_cycle):
    return RING_PHASE_PS + ring_cycle * RING_PS + RING_PS // 2


def ring_posedge_ps(ring_cycle):
    return RING_PHASE_PS + ring_cycle * RING_PS


def first_posedge_after(time_ps):
    """First clk rising edge after time_ps, and whether one falls exactly at time_ps."""
    edge = cycle_seen(time_ps + 1) + 1
    return edge, posedge_ps(edge - 1) == time_ps


def ring_flag_edge(cycle):
    """First ring_clk edge at which a node sees a flag that clk edge cycle sets, and whether a
    ring_clk edge at the same time as that clk edge makes it one edge earlier."""
    time = posedge_ps(cycle)
    ring = max(0, (time - RING_PHASE_PS) // RING_PS)
    while ring_posedge_ps(ring) <= time:
        ring += 1
    return ring + FLAG_RING_EDGES, ring_posedge_ps(ring - 1) == time


def first_ring_cycle(cycle):
    """First ring cycle whose negedge sees the clk counter at or past cycle."""
    ring = max(0, (posedge_ps(cycle) - RING_PHASE_PS) // RING_PS - 1)
    while cycle_seen(ring_negedge_ps(ring)) < cycle:
        ring += 1
    return ring


# ------------------------------------------------------------ scenario text

@dataclass
class RingOp:
    request: m.Request
    earliest: int
    pointer_of: object = None
    gap: int = GAP
    quiet: bool = True
    expect: str = None
    group: str = ""
    index: int = 0
    ring_cycle: int = 0
    send: int = 0
    arrival: int = 0
    pass_allowed: int = PASS_ACCEPTED
    response_allowed: int = RESPONSE_DONE
    value_a: int = 0
    value_b: int = 0
    mask: int = 0xFFFF
    mode: int = DATA_EXACT
    link: int = 0
    executed: bool = True
    latency: int = LATENCY
    arrive: int = None
    burst: tuple = None
    outcome: str = None
    execute_at: int = None


@dataclass
class Context:
    port: int
    ctx: int
    page: int
    slots: list
    out: list
    tag: list
    pointer: int = None


@dataclass
class Scenario:
    name: str
    text: dict
    resets: list = field(default_factory=list)
    ring_resets: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    contexts: list = field(default_factory=list)
    ops: list = field(default_factory=list)
    beats: list = field(default_factory=list)
    controls: list = field(default_factory=list)
    end: int = 0


class Timeline:
    """Converts the scenario's time words into clk cycles."""

    def __init__(self, assertion, release, start):
        self.assertion = [assertion]
        self.release = [release]
        self.start = [start]

    def add_epoch(self, assertion, release, start):
        self.assertion.append(assertion)
        self.release.append(release)
        self.start.append(start)

    def __call__(self, word):
        word = str(word).strip()
        edge = re.fullmatch(r"([AR])(\d*)([+-]\d+)?", word)
        if edge:
            kind, epoch, offset = edge.groups()
            times = self.assertion if kind == "A" else self.release
            return times[int(epoch or 1) - 1] + int(offset or 0)
        epoch = 1
        if "@" in word:
            head, word = word.split("@")
            epoch = int(head)
        period, _, cycle = word.partition(":")
        return self.start[epoch - 1] + m.PERIOD * int(period) + int(cycle or 0)

    def epoch_of(self, time):
        return bisect.bisect_right(self.release, time)

    def t0(self, time):
        return self.start[max(0, self.epoch_of(time) - 1)]


def parse_node(word):
    if isinstance(word, int):
        return word
    return NODE_NAMES[word]


def parse_address(node, word):
    if isinstance(word, int):
        return word
    parts = word.split()
    if parts[0] == "ctx":
        return m.context_address(int(parts[1]), parts[2])
    if parts[0] == "slot_map":
        return m.slot_map_address(int(parts[1]), int(parts[2]))
    if parts[0] == "slot_tag":
        return m.slot_tag_address(int(parts[1]), int(parts[2]))
    if parts[0] == "calendar":
        return m.calendar_address(int(parts[1]), int(parts[2]), int(parts[3]))
    if parts[0] == "PAGE_ERRORS":
        return m.FABRIC_PAGE_ERRORS + int(parts[1])
    if parts[0] == "COLLISIONS":
        return m.FABRIC_COLLISIONS + int(parts[1])
    table = TOP_NAMES if node == m.NODE_TOP else FABRIC_NAMES if node == m.NODE_FABRIC else SLICE_NAMES
    return table[word]


def per_slot(value, count):
    if isinstance(value, list):
        if len(value) != count:
            raise ScenarioError("a per-slot list must name every slot")
        return value
    return [value] * count


# ------------------------------------------------------------- the builder

class Builder:
    def __init__(self, name, text):
        self.scenario = Scenario(name, text)
        self.origin = text.get("start", 0)
        release = self.origin + RESET_CYCLES
        self.time = Timeline(self.origin, release, release + text.get("frame_offset", FRAME_OFFSET))
        self.memory = {}
        self.memory_epoch = 1
        self.memory_time = 0
        self.written_pointers = set()
        self.sequence = {}
        self.tag = 0

    # -- resets and frame reference

    def plan_resets(self):
        sc = self.scenario
        origin = self.origin
        sc.controls += [(origin, KIND_RST, 0), (origin, KIND_RING_RST, 0), (origin + RESET_CYCLES, KIND_RST, 1),
                        (origin + RESET_CYCLES, KIND_RING_RST, 1), (origin + JUDGE_FROM, KIND_JUDGE, 1)]
        sc.resets.append((origin, origin + RESET_CYCLES))
        sc.frames.append(self.time.start[0])
        for item in sc.text.get("reset", []):
            low, high = self.time(item["assert"]), self.time(item["release"])
            if item["kind"] == "core":
                sc.controls += [(low, KIND_RST, 0), (high, KIND_RST, 1)]
                sc.resets.append((low, high))
                start = high + item.get("frame_offset", FRAME_OFFSET)
                self.time.add_epoch(low, high, start)
                sc.frames.append(start)
            else:
                sc.controls += [(low, KIND_RING_RST, 0), (high, KIND_RING_RST, 1)]
                sc.ring_resets.append((first_ring_cycle(low), first_ring_cycle(high)))
        for item in sc.text.get("frame_ref", []):
            sc.frames.append(self.time(item["at"]))
        sc.controls += [(time, KIND_FRAME, 1) for time in sc.frames]

    # -- configuration

    def plan_contexts(self):
        load = self.scenario.text.get("workload")
        if load:
            for port in range(m.PORTS):
                for ctx in range(m.CONTEXTS):
                    slots = list(range(ctx, m.SLOTS, m.CONTEXTS))
                    self.scenario.contexts.append(Context(port, ctx, load["page"], slots,
                                                          [(port + slot) % m.PORTS for slot in slots],
                                                          [ctx] * len(slots)))
                    if "sparse" in load:
                        self.scenario.text.setdefault("client", []).append(
                            {"port": port, "ctx": ctx, "from": load["sparse"][0], "to": load["sparse"][1],
                             "lead": load["lead"], "every": [4, ctx % 4]})
                    self.scenario.text.setdefault("client", []).append(
                        {"port": port, "ctx": ctx, "from": load["from"], "to": load["to"], "lead": load["lead"]})
        for item in self.scenario.text.get("context", []):
            slots = sorted(item["slots"])
            count = len(slots)
            self.scenario.contexts.append(Context(item["port"], item["ctx"], item["page"], slots,
                                                  per_slot(item["out"], count),
                                                  per_slot(item.get("tag", item["ctx"]), count),
                                                  item.get("pointer")))

    def contexts_of(self, port, ctx, page, period_start=None):
        for item in self.scenario.text.get("configure", []):
            if item.get("clear") and item["page"] == page and period_start is not None \
                    and self.time(item["at"]) <= period_start:
                return None
        for context in self.scenario.contexts:
            if (context.port, context.ctx, context.page) == (port, ctx, page):
                return context
        return None

    def desired_words(self, page):
        """Every memory word of a page, as the scenario configures it."""
        words = {}
        for c in self.scenario.contexts:
            if c.page != page:
                continue
            node = m.slice_node(c.port)
            for index, slot in enumerate(c.slots):
                following = c.slots[(index + 1) % len(c.slots)]
                words[(m.NODE_FABRIC, m.calendar_address(c.port, page, slot))] = 0x8000 | c.out[index]
                words[(node, m.slot_map_address(page, slot))] = 0x8000 | (c.ctx << 8) | following
                if c.tag[index] >= 0:
                    key = (m.slice_node(c.out[index]), m.slot_tag_address(page, slot))
                    if key in words and words[key] != 0x8000 | (c.tag[index] << 8):
                        raise ScenarioError(f"two contexts give output {c.out[index]} page {page} slot {slot} a tag")
                    words[key] = 0x8000 | (c.tag[index] << 8)
        for item in self.scenario.text.get("calendar", []):
            if item["page"] == page:
                words[(m.NODE_FABRIC, m.calendar_address(item["port"], page, item["slot"]))] = 0x8000 | item["out"]
        for item in self.scenario.text.get("tag", []):
            if item["page"] == page:
                words[(m.slice_node(item["port"]), m.slot_tag_address(page, item["slot"]))] = 0x8000 | (item["ctx"] << 8)
        return words

    def plan_configuration(self):
        for item in self.scenario.text.get("configure", []):
            page = item["page"]
            earliest = self.time(item.get("at", f"R{item.get('epoch', 1)}+{CONFIG_DELAY}"))
            if self.time.epoch_of(earliest) != self.memory_epoch:
                self.memory = {}
                self.written_pointers = set()
                self.memory_epoch = self.time.epoch_of(earliest)
            words = {} if item.get("clear") else self.desired_words(page)
            for manual in self.scenario.text.get("ring", []):
                node = parse_node(manual["node"])
                if "write" in manual and node in m.NODES and node != m.NODE_TOP \
                        and self.memory_time <= self.time(manual.get("at", manual.get("arrive"))) < earliest \
                        and manual.get("expect") != "retry":
                    address = parse_address(node, manual["write"])
                    if address >= 0x1000 and address < 0x2000:
                        self.memory[(node, address)] = manual.get("data", 0)
            self.memory_time = earliest
            writes = []
            for key in sorted(set(words) | {key for key in self.memory if self.page_of_key(key) == page}):
                value = words.get(key, 0)
                if self.memory.get(key, 0) != value:
                    writes.append((key[0], key[1], value))
                    self.memory[key] = value
            for port, ctx in sorted({(c.port, c.ctx) for c in self.scenario.contexts}):
                context = None if item.get("clear") else self.contexts_of(port, ctx, page)
                address = m.context_address(ctx, f"POINTER{page}")
                if context is not None:
                    writes.append((m.slice_node(port), address, context))
                    self.written_pointers.add((port, ctx, page))
                elif (port, ctx, page) in self.written_pointers:
                    writes.append((m.slice_node(port), address, 0))
                    self.written_pointers.discard((port, ctx, page))
            writes = self.interleave(writes)
            for position, (node, address, value) in enumerate(writes):
                gap = GAP + (1 if position % PAUSE_EVERY == PAUSE_EVERY - 1 else 0)
                context = value if isinstance(value, Context) else None
                op = self.add_op(m.OP_WRITE, node, address, 0 if context else value, earliest, gap=gap,
                                 group=f"configure page {page}")
                op.pointer_of = context

    @staticmethod
    def page_of_key(key):
        node, address = key
        if node == m.NODE_FABRIC:
            return ((address - m.FABRIC_CALENDAR) >> 8) & 1
        return (address >> 8) & 1

    @staticmethod
    def interleave(writes):
        """Spread writes across nodes so that no node's queue fills."""
        by_node = {}
        for write in writes:
            by_node.setdefault(write[0], []).append(write)
        order = []
        while any(by_node.values()):
            for node in sorted(by_node, key=lambda n: -len(by_node[n])):
                if by_node[node]:
                    order.append(by_node[node].pop(0))
        return order

    def first_target(self, context):
        """Slot that the client's first cell of this page fills."""
        for client in self.scenario.text.get("client", []):
            if (client["port"], client["ctx"]) != (context.port, context.ctx):
                continue
            begin = self.time(client["from"])
            t0 = self.time.t0(begin)
            first = (begin - t0) // m.PERIOD
            for period in range(max(1, first - 1), (self.time(client["to"]) - t0) // m.PERIOD + 3):
                if self.page_plan(period, begin) != context.page:
                    continue
                for slot in context.slots:
                    if self.cell_time(client, period, slot) is not None:
                        return slot
        return context.slots[0]

    def resolve_pointers(self):
        for op in self.scenario.ops:
            context = op.pointer_of
            if context is not None:
                slot = context.pointer if context.pointer is not None else self.first_target(context)
                op.request.data = 0x8000 | slot

    # -- ring operations

    def add_op(self, op, node, address, data, earliest, **extra):
        request = m.Request(op, node, address & 0xFFFF, data & 0xFFFF, tag=self.tag)
        self.tag = (self.tag + 1) % 16
        ring_op = RingOp(request, earliest, **extra)
        self.scenario.ops.append(ring_op)
        return ring_op

    def plan_ring(self):
        text = self.scenario.text
        for item in text.get("arm", []):
            self.add_op(m.OP_WRITE, m.NODE_TOP, m.TOP_CONTROL, 1, self.time(item["at"]),
                        quiet=True, expect=item.get("expect"), group="arm")
        for item in text.get("ring", []):
            node = parse_node(item["node"])
            arrive = self.time(item["arrive"]) if "arrive" in item else None
            earliest = self.time(item["at"]) if "at" in item else arrive - 100
            for repeat in range(item.get("count", 1)):
                if "read" in item:
                    address = parse_address(node, item["read"]) + repeat * item.get("stride", 0)
                    op, data = m.OP_READ, 0
                else:
                    address = parse_address(node, item["write"]) + repeat * item.get("stride", 0)
                    op, data = m.OP_WRITE, item.get("data", 0) + repeat * item.get("step", 0)
                burst = (item["burst"], None) if "burst" in item else None
                outcome = item.get("outcome")
                if outcome is not None and outcome not in OUTCOMES:
                    raise ScenarioError(f"unknown outcome {outcome}")
                self.add_op(op, node, address, data, earliest, gap=item.get("gap", GAP),
                            quiet=item.get("quiet", True), expect=item.get("expect"),
                            group=item.get("note", ""), latency=item.get("within", LATENCY),
                            arrive=arrive, burst=burst, outcome=outcome)
        for item in text.get("reads", []):
            self.plan_reads(item)

    def plan_reads(self, item):
        earliest = self.time(item["at"])
        used = {}
        for c in self.scenario.contexts:
            used.setdefault(c.port, set()).add(c.ctx)
            for out, tag in zip(c.out, c.tag):
                if tag >= 0:
                    used.setdefault(out, set()).add(tag)
        if "only" in item:
            used = {}
            for port, ctx in item["only"]:
                used.setdefault(port, set()).add(ctx)
        if item.get("contexts") == "all":
            used = {port: set(range(m.CONTEXTS)) for port in range(m.PORTS)}
        ports = item.get("ports", range(m.PORTS))
        for port in ports:
            node = m.slice_node(port)
            for name in ("STATUS", "BUS_ERRORS", "CONTEXT_ERRORS", "PARITY_ERRORS", "UNASSIGNED"):
                self.add_op(m.OP_READ, node, SLICE_NAMES[name], 0, earliest, group="final reads")
            for ctx in sorted(used.get(port, ())):
                for register in item.get("registers", m.CONTEXT_COUNTERS + ("STAGED",)):
                    self.add_op(m.OP_READ, node, m.context_address(ctx, register), 0, earliest,
                                group="final reads")
            if item.get("pointers") == "all":
                for ctx in range(m.CONTEXTS):
                    for register in ("POINTER0", "POINTER1"):
                        self.add_op(m.OP_READ, node, m.context_address(ctx, register), 0, earliest,
                                    group="final reads")
        if item.get("fabric", True):
            self.add_op(m.OP_READ, m.NODE_FABRIC, m.REG_STATUS, 0, earliest, group="final reads")
            for port in range(m.PORTS):
                self.add_op(m.OP_READ, m.NODE_FABRIC, m.FABRIC_PAGE_ERRORS + port, 0, earliest, group="final reads")
                self.add_op(m.OP_READ, m.NODE_FABRIC, m.FABRIC_COLLISIONS + port, 0, earliest, group="final reads")
            self.add_op(m.OP_READ, m.NODE_FABRIC, m.FABRIC_PARITY_ERRORS, 0, earliest, group="final reads")
        self.add_op(m.OP_READ, m.NODE_TOP, m.REG_STATUS, 0, earliest, group="final reads")
        self.add_op(m.OP_READ, m.NODE_TOP, m.TOP_FRAME_ERRORS, 0, earliest, group="final reads")

    def schedule_ring(self, changes=None):
        """Give each request its ring cycle, as the bench's driver will send it."""
        ops = sorted(self.scenario.ops, key=lambda op: op.earliest)
        self.scenario.ops = ops
        previous = -10
        for index, op in enumerate(ops):
            op.index = index
            op.request.index = index
            ring = max(previous + op.gap, first_ring_cycle(op.earliest))
            while True:
                ring = self.after_ring_reset(ring)
                op.ring_cycle = ring
                op.send = cycle_seen(ring_negedge_ps(ring))
                op.arrival = self.arrival(op)
                op.request.window = (op.arrival, op.arrival + op.latency)
                if op.arrive is not None and op.arrival < op.arrive:
                    ring += 1
                    continue
                if self.is_arm(op) and not self.inside_period(op):
                    ring += 1
                    continue
                if not op.quiet or changes is None or self.quiet(op, changes):
                    break
                ring += 1
                if op.send - op.earliest > 3 * m.PERIOD:
                    raise ScenarioError(f"request {op.index} ({op.group or 'ring'}) node {op.request.node} address "
                                        f"{op.request.address:#06x} finds no quiet time within three periods "
                                        f"of {op.earliest}: {self.first_clash(op, changes)}")
            if self.is_arm(op) and self.time.t0(op.send) + m.PERIOD * ((op.earliest - self.time.t0(op.send))
                                                                     // m.PERIOD + 1) <= op.send:
                raise ScenarioError(f"the arm planned for {op.earliest} goes out at {op.send}, a period later")
            previous = ring
        self.check_bursts()

    def check_bursts(self):
        """A burst must reach its node in consecutive ring cycles, with nothing else in between."""
        bursts = {}
        for op in self.scenario.ops:
            if op.burst is not None:
                bursts.setdefault(op.burst[0], []).append(op)
        for name, ops in bursts.items():
            cycles = [op.ring_cycle for op in ops]
            nodes = {op.request.node for op in ops}
            if len(nodes) != 1 or cycles != list(range(cycles[0], cycles[0] + len(ops))):
                raise ScenarioError(f"burst {name} does not go to one node in consecutive ring cycles")
            if len(ops) <= HELD_MAX:
                raise ScenarioError(f"burst {name} is too short to fill the node")
            for position, op in enumerate(ops):
                op.burst = (name, position)

    @staticmethod
    def is_arm(op):
        return op.group == "arm"

    def inside_period(self, op):
        low, high = op.request.window
        t0 = self.time.t0(op.send)
        return low >= t0 and (low - t0) // m.PERIOD == (high + 20 - t0) // m.PERIOD

    def after_ring_reset(self, ring):
        for low, high in self.scenario.ring_resets:
            if low <= ring < high:
                return high
        return ring

    def arrival(self, op):
        position = m.RING_ORDER.index(op.request.node) if op.request.node in m.NODES else 5
        return cycle_seen(ring_posedge_ps(op.ring_cycle + 1 + position))

    def quiet(self, op, changes):
        return self.clash(op, changes) is None

    def clash(self, op, changes):
        """What makes a request's outcome depend on when it runs, or None.

        Of two requests to different nodes whose windows overlap, only the later one is moved.
        """
        low, high = op.request.window
        for key in self.dependencies(op):
            for change in changes.get(key, ()):
                cause = change.cause
                if cause is op.request:
                    continue
                if isinstance(cause, m.Request) and (cause.node == op.request.node or cause.index > op.index):
                    continue
                if change.low <= high and low <= change.high:
                    return f"{key} changes in {change.low}..{change.high}"
        mine = {change.key for change in changes.get(("cause", id(op.request)), ())}
        if mine:
            for other in reversed(self.scenario.ops[:op.index]):
                if other.request.window is None or other.request.window[1] < low - 2 * LATENCY:
                    break
                if other.request.node == op.request.node or not other.executed:
                    continue
                if other.request.window[0] <= high and low <= other.request.window[1] \
                        and mine & set(self.dependencies(other)):
                    return f"request {other.index} depends on what this one changes"
        return None

    @staticmethod
    def dependencies(op):
        request = op.request
        keys = [("reg", request.node, request.address)]
        if request.op == m.OP_WRITE:
            if request.node == m.NODE_TOP and request.address == m.TOP_CONTROL:
                keys += [("period",), ("pending",), ("reg", m.NODE_TOP, m.REG_STATUS)]
            elif request.address >= 0x1000:
                keys += [("pending",), ("page",)]
        return keys

    # -- clients and beats

    def page_plan(self, period, time):
        """Page of a period, from the arms that the plan expects to be executed."""
        page = 0
        epoch = self.time.epoch_of(time)
        for boundary, new in self.switches:
            if boundary[0] == epoch and period >= boundary[1]:
                page = new
        return page

    def plan_switches(self):
        self.switches = []
        pending_until = {}
        page = {}
        for op in self.scenario.ops:
            if not self.is_arm(op):
                continue
            epoch = self.time.epoch_of(op.send)
            t0 = self.time.start[epoch - 1]
            low, high = op.request.window
            if (low - t0) // m.PERIOD != (high - t0) // m.PERIOD:
                raise ScenarioError(f"arm at {op.send} may be executed in either of two periods")
            period = (low - t0) // m.PERIOD
            if low < pending_until.get(epoch, -1):
                continue
            current = page.get(epoch, 0)
            self.switches.append(((epoch, period + 2), 1 - current))
            page[epoch] = 1 - current
            pending_until[epoch] = t0 + m.PERIOD * (period + 3) + m.PENDING_TAIL

    def cell_time(self, client, period, slot):
        t0 = self.time.t0(self.time(client["from"]))
        closing = m.close_time(t0, period, slot)
        for late in client.get("late", []):
            if (late[0], late[1]) == (period, slot):
                return closing + late[2]
        for skip in client.get("skip", []):
            if (skip[0], skip[1]) == (period, slot):
                return None
        if "every" in client and period % client["every"][0] != client["every"][1]:
            return None
        lead = client.get("lead", 10)
        jitter = client.get("jitter", 0)
        last = closing - lead - (self.jitter_draw(client, period, slot) if jitter else 0)
        if not self.time(client["from"]) <= last < self.time(client["to"]):
            return None
        return last

    def jitter_draw(self, client, period, slot):
        seed = (((client.get("seed", 0) * 7919 + client["port"]) * 131 + client["ctx"]) * 1031 + period) * 257 + slot
        return random.Random(seed).randint(0, client["jitter"])

    def plan_clients(self):
        cells = {port: [] for port in range(m.PORTS)}
        for client in self.scenario.text.get("client", []):
            port, ctx = client["port"], client["ctx"]
            begin, end = self.time(client["from"]), self.time(client["to"])
            t0 = self.time.t0(begin)
            for period in range(max(1, (begin - t0) // m.PERIOD - 1), (end - t0) // m.PERIOD + 3):
                if "cadence_page" in client:
                    context = self.contexts_of(port, ctx, client["cadence_page"])
                else:
                    context = self.contexts_of(port, ctx, self.page_plan(period, begin), t0 + m.PERIOD * period)
                if context is None:
                    continue
                for slot in context.slots:
                    last = self.cell_time(client, period, slot)
                    if last is not None:
                        timed = client.get("exact", False) or \
                            any((late[0], late[1]) == (period, slot) for late in client.get("late", []))
                        cells[port].append([last, ctx, client.get("spacing", 1), f"{period}/{slot}", timed])
            for extra in client.get("extra", []):
                cells[port].append([self.time(extra), ctx, 1, "extra", True])
        fixed = {port: {} for port in range(m.PORTS)}
        for item in self.scenario.text.get("beat", []):
            time = self.time(item["at"])
            fixed[item["port"]][time] = item
        for port in range(m.PORTS):
            self.place_beats(port, cells[port], fixed[port])

    def place_beats(self, port, cells, fixed):
        taken = set(fixed)
        lasts = {time for time, item in fixed.items() if not item.get("first", False)}
        placed = []
        for last, ctx, spacing, label, timed in sorted(cells, key=lambda cell: (not cell[4], -cell[0])):
            wanted = last
            while True:
                if timed and (last in taken or last - 1 in lasts or last + 1 in lasts):
                    raise ScenarioError(f"port {port}: the timed cell {label} of context {ctx} clashes with another beat")
                if last not in taken and last - 1 not in lasts and last + 1 not in lasts:
                    first = last - spacing
                    while first in taken:
                        first -= 1
                    if last - first <= 8:
                        break
                if timed:
                    raise ScenarioError(f"port {port}: no room for the first beat of the timed cell {label} "
                                        f"of context {ctx}")
                last -= 1
                if wanted - last > 24:
                    raise ScenarioError(f"port {port}: no room for the cell {label} of context {ctx}")
            taken |= {first, last}
            lasts.add(last)
            placed.append((first, last, ctx))
        beats = []
        for first, last, ctx in sorted(placed, key=lambda cell: cell[1]):
            seq = self.next_seq(port, ctx)
            beats += [(first, port, 1, ctx, seq), (last, port, 0, ctx, seq)]
        for time, item in sorted(fixed.items()):
            ctx = item["ctx"]
            seq = item.get("seq")
            if seq is None:
                seq = self.next_seq(port, ctx) if item.get("first", False) else self.sequence.get((port, ctx), 0) - 1
            beats.append((time, port, int(item.get("first", False)), ctx, seq & 0xFFFF))
        self.scenario.beats += beats

    def next_seq(self, port, ctx):
        seq = self.sequence.get((port, ctx), 0)
        self.sequence[(port, ctx)] = seq + 1
        return seq

    # -- model run and expectations

    def run_model(self):
        sc = self.scenario
        model = m.Block()
        for low, high in sc.resets:
            if low > 0:
                model.assert_reset(low)
            model.release_reset(high)
        for time in sc.frames:
            model.frame_ref(time)
        for time, port, first, ctx, seq in sc.beats:
            model.beat(time, port, bool(first), ctx, seq)
        for op in sc.ops:
            self.classify(op)
            op.request.result = None
            if op.executed:
                model.ring(op.execute_at if op.execute_at is not None else op.arrival + NOMINAL, op.request)
        model.run(self.end_time())
        return model

    def arrival_edge(self, op):
        """Ring_clk edge at which the request's node takes it."""
        return op.ring_cycle + 1 + m.RING_ORDER.index(op.request.node)

    @staticmethod
    def answered_at_node(request):
        """A read that the node's own registers answer, with no memory access."""
        if request.op != m.OP_READ:
            return False
        if request.node == m.NODE_TOP:
            return True
        if request.node == m.NODE_FABRIC:
            return request.address < m.FABRIC_CALENDAR
        return request.address in (m.REG_ID, m.REG_STATUS)

    def node_idle(self, op):
        return not any(other is not op and other.request.node == op.request.node
                       and op.arrival - LATENCY <= other.arrival <= op.arrival for other in self.scenario.ops)

    def core_state(self, op):
        """How the core resets meet a request at its node.

        'free', 'done' (executed just before a reset), 'late' (done or retry), 'retry' (taken and
        answered retry), 'either' (that or refused), 'busy' (refused) or 'open' (the clearing walk
        may or may not be over).
        """
        node = op.request.node
        edges = RESET_EDGES if node == m.NODE_TOP else SLICE_RESET_EDGES
        index = self.arrival_edge(op)
        for number, (low, high) in enumerate(self.scenario.resets):
            refused_from, coincident = (-1, False) if number == 0 else ring_flag_edge(low + edges)
            if coincident and index == refused_from - 1:
                return "either"
            if index < refused_from:
                first, exact = first_posedge_after(ring_posedge_ps(index))
                core_edge = low + edges - 1
                if first - exact + ANSWER_EDGES > core_edge:
                    return "retry"
                if low - op.arrival > LATENCY + 40:
                    continue
                if self.answered_at_node(op.request) and self.node_idle(op) and first + ANSWER_EDGES <= core_edge:
                    op.execute_at = min(op.arrival + NOMINAL, low - 1)
                    return "done"
                return "late"
            if node == m.NODE_TOP:
                free_from, coincident = ring_flag_edge(high + TOP_RELEASE_EDGES)
                if coincident and index == free_from - 1:
                    raise ScenarioError(f"request {op.index} reaches the top node at a ring_clk edge that "
                                        f"coincides with the end of the core reset at {high}")
                if index < free_from:
                    return "busy"
                continue
            if op.arrival < high + CLEARING_WALK:
                return "busy"
            if op.arrival < high + WALK_END:
                return "open"
        return "free"

    def ring_release(self, op):
        """'lost', 'refused' or None for a request sent in the first ring cycles after a ring reset."""
        ring = op.ring_cycle
        for low, high in self.scenario.ring_resets:
            if high - low < RING_RESET_MIN or not high <= ring:
                continue
            if ring <= high + RING_LOST:
                return "lost"
            if op.request.node in m.NODES:
                quiet = TOP_RING_QUIET if op.request.node == m.NODE_TOP else RING_QUIET
                if self.arrival_edge(op) <= high + quiet:
                    return "refused"
        return None

    def classify(self, op):
        """Allowed pass and response outcomes of one request, before the model runs."""
        request = op.request
        ring = op.ring_cycle
        position = m.RING_ORDER.index(request.node) if request.node in m.NODES else 5
        op.executed = False
        op.execute_at = None
        op.mask = 0xFFFF
        request.uncertain = False
        vanish = cut = settling = lossy = False
        for low, high in self.scenario.ring_resets:
            if ring < low < ring + 7:
                vanish = True
                cut = cut or ring + 1 + position > low
            if high - low < RING_RESET_MIN and high <= ring < high + RING_SETTLE:
                settling = True
            start = cycle_seen(ring_negedge_ps(low))
            if ring < low and start - op.send < RESPONSE_LOSS_WINDOW:
                lossy = True
        release = self.ring_release(op)
        if release == "lost":
            op.pass_allowed = PASS_VANISH
            op.response_allowed = RESPONSE_NONE
            return
        if request.node not in m.NODES:
            op.pass_allowed = PASS_NEW | (PASS_VANISH if vanish or settling else 0)
            op.response_allowed = RESPONSE_NONE
            return
        state = self.core_state(op)
        if op.burst is not None and (state != "free" or vanish or lossy or settling or release):
            raise ScenarioError(f"burst {op.burst[0]} meets a reset")
        if release == "refused" or state == "busy":
            op.pass_allowed = PASS_RETRY | (PASS_VANISH if vanish else 0)
            op.response_allowed = RESPONSE_NONE
            return
        if settling:
            op.pass_allowed = PASS_VANISH | PASS_RETRY | (PASS_ACCEPTED if state == "free" else 0)
            op.response_allowed = RESPONSE_NONE | (RESPONSE_DONE if state == "free" else 0)
            op.executed = state == "free"
            return
        if state == "open":
            raise ScenarioError(f"request {op.index} reaches node {request.node} at {op.arrival}, "
                                f"when the clearing walk may or may not be over")
        if state in ("retry", "either"):
            op.pass_allowed = PASS_ACCEPTED | (PASS_RETRY if state == "either" else 0) | (PASS_VANISH if vanish else 0)
            op.response_allowed = RESPONSE_RETRY | (RESPONSE_NONE if vanish or lossy else 0)
            op.mask = 0
            return
        op.pass_allowed = PASS_ACCEPTED | (PASS_VANISH if vanish else 0)
        op.response_allowed = RESPONSE_DONE
        op.executed = True
        if state == "late" or state == "done" and not op.quiet:
            op.response_allowed = RESPONSE_DONE | (RESPONSE_RETRY if state == "late" else 0)
            op.mask = 0
        if op.burst is not None:
            if op.burst[1] >= HELD_MAX:
                op.pass_allowed = PASS_RETRY
                op.response_allowed = RESPONSE_NONE
                op.executed = False
                return
            if op.burst[1] >= QUEUE_DEPTH:
                op.pass_allowed |= PASS_RETRY
                request.uncertain = request.op == m.OP_WRITE
        if lossy or vanish:
            op.response_allowed |= RESPONSE_NONE
            request.uncertain = request.op == m.OP_WRITE
        if cut:
            op.pass_allowed |= PASS_VANISH

    def expectations(self, model):
        for op in self.scenario.ops:
            request = op.request
            if not op.executed or request.result is None:
                continue
            status, data = request.result
            if op.expect is not None:
                wanted = {"done": m.ST_DONE, "retry": m.ST_RETRY}[op.expect]
                if status != wanted:
                    raise ScenarioError(f"request {op.index} ({op.group}): the model answers "
                                        f"{'done' if status == m.ST_DONE else 'retry'}, the scenario expects {op.expect}")
            if op.response_allowed & RESPONSE_RETRY and op.response_allowed & RESPONSE_DONE:
                continue
            op.response_allowed = (op.response_allowed & RESPONSE_NONE) | \
                (RESPONSE_DONE if status == m.ST_DONE else RESPONSE_RETRY)
            if isinstance(data, tuple):
                op.value_a, op.value_b, op.mode = data[0], data[1], DATA_LINKED
                op.link = next(other.index for other in self.scenario.ops if other.request is data[2])
            else:
                op.value_a = data
            if request.op == m.OP_READ and status == m.ST_RETRY:
                op.mask = 0
        for op in self.scenario.ops:
            if op.outcome is not None and (op.pass_allowed, op.response_allowed) != OUTCOMES[op.outcome]:
                raise ScenarioError(f"request {op.index} ({op.group or 'ring'}) node {op.request.node} reaches it "
                                    f"in cycle {op.arrival}, ring_clk edge {self.arrival_edge(op)}: allowed pass "
                                    f"{op.pass_allowed} and response {op.response_allowed}, the scenario "
                                    f"expects {op.outcome}")

    def check_ambiguity(self, model):
        changes = self.index_changes(model)
        for op in self.scenario.ops:
            if not op.executed or not op.quiet or op.response_allowed == RESPONSE_DONE | RESPONSE_RETRY | RESPONSE_NONE:
                continue
            if not self.quiet(op, changes):
                clash = self.first_clash(op, changes)
                raise ScenarioError(f"request {op.index} ({op.group or 'ring'}) node {op.request.node} "
                                    f"address {op.request.address:#06x} sent at {op.send}: its outcome depends "
                                    f"on when it runs ({clash})")

    def first_clash(self, op, changes):
        return self.clash(op, changes) or "?"

    @staticmethod
    def index_changes(model):
        changes = {}
        for change in model.changes:
            changes.setdefault(change.key, []).append(change)
            if isinstance(change.cause, m.Request):
                changes.setdefault(("cause", id(change.cause)), []).append(change)
        return changes

    def end_time(self):
        sc = self.scenario
        end = self.time(sc.text["end"]) if "end" in sc.text else 0
        if sc.ops:
            end = max(end, max(op.send for op in sc.ops) + 700)
        if sc.beats:
            end = max(end, max(beat[0] for beat in sc.beats) + 2 * m.PERIOD + 64)
        return end

    # -- the whole flow

    def build(self):
        self.plan_resets()
        self.plan_contexts()
        self.plan_configuration()
        self.plan_ring()
        self.schedule_ring()
        changes = None
        for _ in range(8):
            self.plan_switches()
            self.resolve_pointers()
            self.sequence = {}
            self.scenario.beats = []
            self.plan_clients()
            model = self.run_model()
            changes = self.index_changes(model)
            before = [op.send for op in self.scenario.ops]
            self.schedule_ring(changes)
            if [op.send for op in self.scenario.ops] == before:
                break
        else:
            raise ScenarioError("the ring schedule does not settle")
        self.plan_switches_check(model)
        self.check_delivery(model)
        self.expectations(model)
        self.check_ambiguity(model)
        self.scenario.end = self.end_time()
        return model

    def check_delivery(self, model):
        """Where the scenario claims it, every cell of the named contexts leaves once and in order."""
        claim = self.scenario.text.get("expect", {}).get("delivered")
        if not claim:
            return
        sent = {}
        for time, port, first, ctx, seq in sorted(self.scenario.beats):
            if not first and (claim == "all" or [port, ctx] in claim):
                sent.setdefault((port, ctx), []).append(seq)
        received = {}
        for egress in sorted(model.egress, key=lambda e: e.time):
            received.setdefault((egress.cell.port, egress.cell.ctx), []).append(egress.cell.seq)
        for key, seqs in sent.items():
            if received.get(key, []) != seqs:
                lost = sorted(set(seqs) - set(received.get(key, [])))
                raise ScenarioError(f"port {key[0]} context {key[1]}: cells {lost} are lost or out of order")
        for port, slice_ in enumerate(model.slices):
            for (name, ctx), value in slice_.counters.items():
                if name == "OVERRUNS" and value and (port, ctx) in sent:
                    raise ScenarioError(f"port {port} context {ctx}: {value} overruns")

    def plan_switches_check(self, model):
        armed = [note for note in model.notes if note.startswith("switchover")]
        if len(armed) != len(self.switches):
            raise ScenarioError(f"the plan expects {len(self.switches)} switchovers, the model made {len(armed)}")


# ------------------------------------------------------------------ output

def hex_word(value, digits):
    return f"{value:0{digits}x}"


def write_vectors(parts, folder, command):
    """One run's vectors: its case, then the cases played after it in the same run."""
    name = parts[0][0].scenario.name
    header = f"// generated by {command}\n"
    controls, beats, cells, ring = [], [], [], []
    for builder, model in parts:
        sc = builder.scenario
        controls += sc.controls
        measure = sc.text.get("measure")
        if measure:
            controls += [(builder.time(measure["from"]), KIND_MEASURE_FROM, 0),
                         (builder.time(measure["to"]), KIND_MEASURE_TO, 0)]
        beats += sc.beats
        cells += model.egress
        offset = len(ring)
        for op in sc.ops:
            word = (op.send << 224) | (op.gap << 216) | (op.request.flit() << 168)
            word |= (op.pass_allowed << 164) | (op.response_allowed << 160)
            word |= (op.value_a << 144) | (op.value_b << 128) | (op.mask << 112) | (op.mode << 108)
            word |= ((op.link + offset if op.mode == DATA_LINKED else op.link) << 92) | (op.send << 60)
            ring.append(word)

    controls.append((parts[-1][0].scenario.end, KIND_END, 0))
    controls.sort()
    lines = [hex_word(len(controls), 16)]
    lines += [hex_word((time << 32) | (kind << 24) | value, 16) for time, kind, value in controls]
    (folder / f"{name}_control.hex").write_text(header + "\n".join(lines) + "\n")

    beats = sorted(beats)
    lines = [hex_word(len(beats), 16)]
    for time, port, first, ctx, seq in beats:
        lines.append(hex_word((time << 32) | (port << 30) | (first << 29) | (ctx << 23) | seq, 16))
    (folder / f"{name}_ingress.hex").write_text(header + "\n".join(lines) + "\n")

    cells = sorted(cells, key=lambda e: (e.time, e.port))
    lines = [hex_word(len(cells), 16)]
    for e in cells:
        lines.append(hex_word((e.time << 32) | (e.port << 30) | (e.ctx << 24) | (e.cell.port << 22)
                              | (e.cell.ctx << 16) | e.cell.seq, 16))
    (folder / f"{name}_egress.hex").write_text(header + "\n".join(lines) + "\n")

    lines = [hex_word(len(ring), 64)] + [hex_word(word, 64) for word in ring]
    (folder / f"{name}_ring.hex").write_text(header + "\n".join(lines) + "\n")


def summary(builder, model):
    sc = builder.scenario
    retries = sum(1 for op in sc.ops if op.response_allowed == RESPONSE_RETRY)
    return (f"{sc.name}: {sc.end} cycles, {len(sc.beats)} beats, {len(model.egress)} egress cells, "
            f"{len(sc.ops)} ring requests ({retries} answered retry), switchovers {len(builder.switches)}")


def run_of(path):
    return tomllib.loads(path.read_text()).get("run", path.stem)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="scenario files (default: every tests/cases/*.toml)")
    parser.add_argument("--out", type=Path, default=VECTORS)
    args = parser.parse_args()
    paths = [Path(case) for case in args.cases] or sorted(CASES.glob("*.toml"))
    args.out.mkdir(parents=True, exist_ok=True)

    # A case that names another run is played after that run's own case
    runs = {}
    for path in paths:
        runs.setdefault(run_of(path), [])
    for path in sorted(CASES.glob("*.toml")):
        if run_of(path) in runs:
            runs[run_of(path)].append(path)

    failed = False
    for run, members in runs.items():
        members.sort(key=lambda path: (path.stem != run, tomllib.loads(path.read_text()).get("start", 0)))
        if members[0].stem != run:
            print(f"{run}: no case of that name", file=sys.stderr)
            failed = True
            continue
        parts = []
        for path in members:
            text = tomllib.loads(path.read_text())
            builder = Builder(path.stem, text)
            try:
                model = builder.build()
                if parts and builder.origin <= parts[-1][0].scenario.end:
                    raise ScenarioError(f"starts at {builder.origin}, before {parts[-1][0].scenario.name} "
                                        f"ends at {parts[-1][0].scenario.end}")
            except (ScenarioError, m.ModelError) as error:
                print(f"{path.stem}: {error}", file=sys.stderr)
                failed = True
                break
            parts.append((builder, model))
            print(summary(builder, model))
        else:
            command = "python3 model/gen_vectors.py " + " ".join(f"tests/cases/{path.name}" for path in members)
            write_vectors(parts, args.out, command)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
