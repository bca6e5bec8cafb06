"""Slot-level reference model of Neepawa-TSF, as seen at its ports and ring registers."""

import heapq
import re
from dataclasses import dataclass, field
from pathlib import Path


def _package_contexts():
    """CONTEXTS as the RTL package sets it, so the model and the design never disagree."""
    package = Path(__file__).resolve().parent.parent / "rtl" / "tsf_pkg.sv"
    found = re.search(r"parameter\s+int\s+CONTEXTS\s*=\s*(\d+)\s*;", package.read_text())
    if not found:
        raise RuntimeError(f"no CONTEXTS in {package}")
    return int(found.group(1))


PERIOD = 512
SLOTS = 256

CONTEXTS = _package_contexts()
PORTS = 4
FRAME = 256 * PERIOD
CLOSE_LEAD = 4
EGRESS_OFFSET = 18
START_DELAY = 512
PENDING_TAIL = 32
LOCK_CYCLE = 4
COUNTER_MASK = 0xFFFF

# Ring nodes in ring order
NODE_TOP = 0
NODE_FABRIC = 1
NODE_SLICE0 = 4
RING_ORDER = (0, 4, 5, 1, 7, 6)
NODES = frozenset(RING_ORDER)

OP_READ, OP_WRITE, OP_READ_RSP, OP_WRITE_RSP = range(4)
ST_NEW, ST_ACCEPTED, ST_RETRY, ST_DONE = range(4)

# Register addresses
REG_ID = 0x0000
REG_STATUS = 0x0001
TOP_CONTROL = 0x0002
TOP_FRAME_ERRORS = 0x0003
TOP_PERIOD = 0x0004
SLICE_BUS_ERRORS = 0x0002
SLICE_CONTEXT_ERRORS = 0x0003
SLICE_PARITY_ERRORS = 0x0004
SLICE_UNASSIGNED = 0x0005
SLICE_SLOT_MAP = 0x1000
SLICE_SLOT_TAG = 0x1200
SLICE_CONTEXT = 0x2000
FABRIC_PAGE_ERRORS = 0x0002
FABRIC_COLLISIONS = 0x0006
FABRIC_PARITY_ERRORS = 0x000A
FABRIC_CALENDAR = 0x1000

CONTEXT_REGISTERS = ("POINTER0", "POINTER1", "INGRESS_CELLS", "OVERRUNS",
                     "UNDERRUNS", "EGRESS_CELLS", "EMPTY_SLOTS", "STAGED")
CONTEXT_COUNTERS = CONTEXT_REGISTERS[2:7]

# Event order within one cycle
ORDER_CONTROL = 0
ORDER_BEAT = 1
ORDER_CLOSE = 2
ORDER_REPLAY = 3
ORDER_RING = 4


class ModelError(Exception):
    """The scenario asks for something that the specification leaves open."""


def slice_node(port):
    return NODE_SLICE0 + port


def node_port(node):
    return node - NODE_SLICE0


def context_address(ctx, register):
    return SLICE_CONTEXT + 16 * ctx + CONTEXT_REGISTERS.index(register)


def slot_map_address(page, slot):
    return SLICE_SLOT_MAP + 0x100 * page + slot


def slot_tag_address(page, slot):
    return SLICE_SLOT_TAG + 0x100 * page + slot


def calendar_address(port, page, slot):
    return FABRIC_CALENDAR + 0x200 * port + 0x100 * page + slot


def close_time(t0, period, slot):
    return t0 + PERIOD * period + 2 * slot - CLOSE_LEAD


def egress_time(t0, period, slot):
    """First egress beat of a slot sent in the given period."""
    return t0 + PERIOD * (period + 1) + 2 * slot + EGRESS_OFFSET


@dataclass
class Cell:
    port: int
    ctx: int
    seq: int
    page: int = 0


@dataclass
class SlotMapEntry:
    ctx: int
    next: int

    def word(self):
        return 0x8000 | (self.ctx << 8) | self.next


@dataclass
class Slice:
    slot_map: list = field(default_factory=lambda: [[None] * SLOTS for _ in range(2)])
    slot_tag: list = field(default_factory=lambda: [[None] * SLOTS for _ in range(2)])
    pointer: list = field(default_factory=lambda: [[None, None] for _ in range(CONTEXTS)])
    entry: list = field(default_factory=lambda: [None] * SLOTS)
    staged: list = field(default_factory=lambda: [None] * CONTEXTS)
    counters: dict = field(default_factory=dict)
    last_beat_cycle: int = -10


@dataclass
class Switch:
    arm_time: int
    boundary: int
    old: int
    new: int


@dataclass
class Egress:
    time: int
    port: int
    ctx: int
    cell: Cell


@dataclass
class Change:
    key: tuple
    low: int
    high: int
    cause: object


class Block:
    """The whole block, driven by time-ordered events in cycles of clk."""

    def __init__(self, walk_max=400, event_slack=40):
        self.walk_max = walk_max
        self.event_slack = event_slack
        self.queue = []
        self.sequence = 0
        self.now = 0
        self.egress = []
        self.changes = []
        self.notes = []
        self.maybe = {}
        self._power_on()

    # ------------------------------------------------------------------ state

    def _power_on(self):
        self.in_reset = True
        self.release_time = None
        self.reset_time = 0
        self.epoch = 0
        self._clear_core()
        self.slices = [Slice() for _ in range(PORTS)]
        self.calendar = [[[None] * SLOTS for _ in range(2)] for _ in range(PORTS)]

    def _clear_core(self):
        self.maybe = {}
        self.t0 = None
        self.page = 0
        self.switch = None
        self.pending = False
        self.frame_error = False
        self.top_counters = {TOP_FRAME_ERRORS: 0}
        self.fabric_counters = {address: 0 for address in
                                [FABRIC_PAGE_ERRORS + port for port in range(PORTS)]
                                + [FABRIC_COLLISIONS + port for port in range(PORTS)]
                                + [FABRIC_PARITY_ERRORS]}
        for slice_ in getattr(self, "slices", []):
            slice_.pointer = [[None, None] for _ in range(CONTEXTS)]
            slice_.entry = [None] * SLOTS
            slice_.staged = [None] * CONTEXTS
            slice_.counters = {}
            slice_.last_beat_cycle = -10

    def counter(self, port, name, ctx=None):
        key = (name, ctx)
        return self.slices[port].counters.get(key, 0)

    def _count(self, port, name, ctx, time):
        counters = self.slices[port].counters
        counters[(name, ctx)] = (counters.get((name, ctx), 0) + 1) & COUNTER_MASK
        self._changed(("reg", slice_node(port), self._counter_address(name, ctx)), time)

    @staticmethod
    def _counter_address(name, ctx):
        if ctx is None:
            return {"BUS_ERRORS": SLICE_BUS_ERRORS, "CONTEXT_ERRORS": SLICE_CONTEXT_ERRORS,
                    "PARITY_ERRORS": SLICE_PARITY_ERRORS, "UNASSIGNED": SLICE_UNASSIGNED}[name]
        return context_address(ctx, name)

    def _changed(self, key, time, cause=None, exact=False):
        if cause is not None and cause.window:
            low, high = cause.window
        elif exact:
            low, high = time, time
        else:
            low, high = time - self.event_slack, time + self.event_slack
            if key[0] == "reg" and (key[1], key[2]) in self.maybe:
                raise ModelError(f"node {key[1]} register {key[2]:#06x} changes while its value is uncertain")
        self.changes.append(Change(key, low, high, cause))

    # ----------------------------------------------------------------- events

    def schedule(self, time, order, action, *args):
        heapq.heappush(self.queue, (time, order, self.sequence, action, args))
        self.sequence += 1

    def run(self, until):
        while self.queue and self.queue[0][0] <= until:
            time, _, _, action, args = heapq.heappop(self.queue)
            self.now = time
            action(*args)
        self.now = until

    # ------------------------------------------------------- resets and frame

    def assert_reset(self, time):
        self.schedule(time, ORDER_CONTROL, self._assert_reset, time)

    def release_reset(self, time):
        self.schedule(time, ORDER_CONTROL, self._release_reset, time)

    def frame_ref(self, time):
        self.schedule(time, ORDER_CONTROL, self._frame_ref, time)

    def _assert_reset(self, time):
        due = [e.time for e in self.egress if e.time >= time - 2]
        due += [event[0] for event in self.queue if event[3] == self._replay and event[4][0] == self.epoch
                and event[4][5] is not None and event[0] <= time + 12]
        if due:
            raise ModelError(f"an egress cell is due at {min(due)}, within reach of the core reset at {time}")
        if self.t0 is not None:
            self._changed(("reg", NODE_TOP, REG_STATUS), time)
        self.in_reset = True
        self.reset_time = time
        self.epoch += 1
        self._clear_core()
        for node in NODES:
            self._changed(("node", node), time)

    def _release_reset(self, time):
        self.in_reset = False
        self.release_time = time
        for port in range(PORTS):
            self.slices[port] = Slice()
            self.calendar[port] = [[None] * SLOTS for _ in range(2)]

    def traffic_from(self):
        """First cycle at which ingress beats are taken."""
        if self.t0 is None:
            return None
        return self.t0 + PERIOD

    def _frame_ref(self, time):
        if self.in_reset or self.release_time is None:
            return
        if self.t0 is None:
            if time - self.release_time >= START_DELAY:
                self.t0 = time
                for key in [("reg", NODE_TOP, REG_STATUS), ("reg", NODE_TOP, TOP_PERIOD), ("period",)]:
                    self._changed(key, time)
                self._schedule_period(1)
            return
        if (time - self.t0) % FRAME:
            self.frame_error = True
            self.top_counters[TOP_FRAME_ERRORS] = (self.top_counters[TOP_FRAME_ERRORS] + 1) & COUNTER_MASK
            self._changed(("reg", NODE_TOP, TOP_FRAME_ERRORS), time)
            self._changed(("reg", NODE_TOP, REG_STATUS), time)

    def period_of(self, time):
        return (time - self.t0) // PERIOD

    def page_of_period(self, period):
        if self.switch and period >= self.switch.boundary:
            return self.switch.new
        if self.switch:
            return self.switch.old
        return self.page

    def _schedule_period(self, period):
        """Closings of every slot of a period, and the period's own boundary work."""
        epoch = self.epoch
        start = self.t0 + PERIOD * period
        self.schedule(start, ORDER_CONTROL, self._period_start, epoch, period)
        for slot in range(SLOTS):
            self.schedule(close_time(self.t0, period, slot), ORDER_CLOSE, self._close, epoch, period, slot)

    def _period_start(self, epoch, period):
        if epoch != self.epoch:
            return
        start = self.t0 + PERIOD * period
        self._changed(("period",), start)
        self._changed(("reg", NODE_TOP, TOP_PERIOD), start)
        self.schedule(start + PERIOD - 8, ORDER_CONTROL, self._schedule_next, epoch, period + 1)
        switch = self.switch
        if switch and period == switch.boundary - 1:
            self._changed(("pending",), start + LOCK_CYCLE, exact=True)
        if switch and period == switch.boundary:
            self.page = switch.new
            for key in [("reg", NODE_TOP, REG_STATUS), ("reg", NODE_FABRIC, REG_STATUS), ("page",)] + \
                    [("reg", slice_node(port), REG_STATUS) for port in range(PORTS)]:
                self._changed(key, start)
        if switch and period == switch.boundary + 1:
            self.schedule(start + PENDING_TAIL, ORDER_CONTROL, self._pending_end, epoch)

    def _schedule_next(self, epoch, period):
        if epoch == self.epoch:
            self._schedule_period(period)

    def _pending_end(self, epoch):
        if epoch != self.epoch:
            return
        self.pending = False
        self.switch = None
        self._changed(("pending",), self.now, exact=True)
        self._changed(("reg", NODE_TOP, REG_STATUS), self.now)

    # ---------------------------------------------------------------- ingress

    def beat(self, time, port, first, ctx, seq):
        self.schedule(time, ORDER_BEAT, self._beat, time, port, first, ctx, seq)

    def _beat(self, time, port, first, ctx, seq):
        start = self.traffic_from()
        if self.in_reset or start is None or time < start:
            return
        slice_ = self.slices[port]
        if ctx >= CONTEXTS:
            self._count(port, "CONTEXT_ERRORS", None, time)
            return
        if first:
            if slice_.staged[ctx] is not None:
                self._count(port, "BUS_ERRORS", None, time)
            slice_.staged[ctx] = seq
            self._changed(("reg", slice_node(port), context_address(ctx, "STAGED")), time)
            return
        consecutive = slice_.last_beat_cycle == time - 1
        slice_.last_beat_cycle = time
        if consecutive:
            self._count(port, "BUS_ERRORS", None, time)
            if slice_.staged[ctx] is not None:
                slice_.staged[ctx] = None
                self._changed(("reg", slice_node(port), context_address(ctx, "STAGED")), time)
            return
        if slice_.staged[ctx] is None:
            self._count(port, "BUS_ERRORS", None, time)
            return
        if slice_.staged[ctx] != seq:
            raise ModelError(f"port {port} context {ctx}: last beat {seq} pairs with first beat {slice_.staged[ctx]}")
        slice_.staged[ctx] = None
        self._changed(("reg", slice_node(port), context_address(ctx, "STAGED")), time)
        self._place(time, port, Cell(port, ctx, seq))

    def _place(self, time, port, cell):
        slice_ = self.slices[port]
        ctx = cell.ctx
        page = self.page
        switch = self.switch
        if switch and time >= switch.arm_time:
            page = self._switch_page(time, port, ctx, switch)
            if page is None:
                return
        slot = slice_.pointer[ctx][page]
        if slot is None or slice_.entry[slot] is not None:
            self._count(port, "OVERRUNS", ctx, time)
            return
        entry = slice_.slot_map[page][slot]
        if entry is None or entry.ctx != ctx:
            raise ModelError(f"port {port} context {ctx}: pointer {page} names slot {slot}, which it does not own")
        cell.page = page
        slice_.entry[slot] = cell
        slice_.pointer[ctx][page] = entry.next
        self._changed(("reg", slice_node(port), context_address(ctx, f"POINTER{page}")), time)
        self._count(port, "INGRESS_CELLS", ctx, time)

    def _switch_page(self, time, port, ctx, switch):
        """Page that places a cell while a switchover is armed, or None after an overrun."""
        slice_ = self.slices[port]
        old_slot = slice_.pointer[ctx][switch.old]
        if old_slot is None:
            # A cell that comes after the closing of slot 255 of B - 2 is decided in B - 1, with
            # the notice known, so it goes by the new page
            if time <= close_time(self.t0, switch.boundary - 2, SLOTS - 1):
                return switch.old
        elif self._target_period(time, old_slot) < switch.boundary:
            return switch.old
        new_slot = slice_.pointer[ctx][switch.new]
        if new_slot is None:
            return switch.new
        closed = close_time(self.t0, switch.boundary - 1, new_slot) < time
        unassigned = slice_.slot_map[switch.old][new_slot] is None
        if not (closed or unassigned):
            self._count(port, "OVERRUNS", ctx, time)
            return None
        return switch.new

    def _target_period(self, time, slot):
        period = self.period_of(time)
        while close_time(self.t0, period, slot) < time:
            period += 1
        while close_time(self.t0, period - 1, slot) >= time:
            period -= 1
        return period

    # ------------------------------------------------------- fabric and egress

    def _close(self, epoch, period, slot):
        if epoch != self.epoch or period < 1:
            return
        page = self.page_of_period(period)
        time = close_time(self.t0, period, slot)
        sent = {}
        for port in range(PORTS):
            out = self.calendar[port][page][slot]
            if out is None:
                continue
            slice_ = self.slices[port]
            cell = slice_.entry[slot]
            slice_.entry[slot] = None
            if cell is None:
                owner = slice_.slot_map[page][slot]
                if owner is not None and slice_.pointer[owner.ctx][page] == slot:
                    slice_.pointer[owner.ctx][page] = owner.next
                    self._changed(("reg", slice_node(port), context_address(owner.ctx, f"POINTER{page}")), time)
                    self._count(port, "UNDERRUNS", owner.ctx, time)
            elif cell.page != page:
                address = FABRIC_PAGE_ERRORS + port
                self.fabric_counters[address] = (self.fabric_counters[address] + 1) & COUNTER_MASK
                self._changed(("reg", NODE_FABRIC, address), time)
                cell = None
            sent.setdefault(out, []).append((port, cell))
        for out in range(PORTS):
            senders = sent.get(out, [])
            delivered = senders[0][1] if senders else None
            for _, cell in senders[1:]:
                if cell is not None:
                    address = FABRIC_COLLISIONS + out
                    self.fabric_counters[address] = (self.fabric_counters[address] + 1) & COUNTER_MASK
                    self._changed(("reg", NODE_FABRIC, address), time)
            replay = egress_time(self.t0, period, slot)
            self.schedule(replay, ORDER_REPLAY, self._replay, epoch, replay, out, page, slot, delivered)

    def _replay(self, epoch, time, port, page, slot, cell):
        if epoch != self.epoch:
            return
        tag = self.slices[port].slot_tag[page][slot]
        if cell is not None and tag is not None:
            self.egress.append(Egress(time, port, tag, cell))
            self._count(port, "EGRESS_CELLS", tag, time)
        elif cell is not None:
            self._count(port, "UNASSIGNED", None, time)
        elif tag is not None:
            self._count(port, "EMPTY_SLOTS", tag, time)

    # ------------------------------------------------------------------- ring

    def ring(self, time, request):
        """Execute a ring request at its nominal time; the outcome lands in request.result."""
        self.schedule(time, ORDER_RING, self._ring, time, request)

    def _ring(self, time, request):
        node = request.node
        key = (node, request.address)
        if self.in_reset:
            request.result = (ST_RETRY, request.data if request.op == OP_WRITE else 0)
            return
        if request.op == OP_READ:
            value = self.maybe.get(key) or self.read(node, request.address)
            request.result = (ST_DONE, value)
            return
        before = self.read(node, request.address) if request.uncertain else None
        self.maybe.pop(key, None)
        status = self.write(time, node, request.address, request.data, request)
        request.result = (status, request.data)
        if request.uncertain:
            self.maybe[key] = (before, self.read(node, request.address), request)

    def read(self, node, address):
        if address == REG_ID:
            level = {NODE_TOP: 1, NODE_FABRIC: 3}.get(node, 2)
            return (level << 12) | node
        if node == NODE_TOP:
            return self._read_top(address)
        if node == NODE_FABRIC:
            return self._read_fabric(address)
        return self._read_slice(node_port(node), address)

    def _read_top(self, address):
        if address == REG_STATUS:
            return (int(self.t0 is not None) | (self.page << 1) | (int(self.pending) << 2)
                    | (int(self.frame_error) << 3))
        if address == TOP_CONTROL:
            return 0
        if address == TOP_FRAME_ERRORS:
            return self.top_counters[TOP_FRAME_ERRORS]
        if address == TOP_PERIOD:
            return 0 if self.t0 is None else self.period_of(self.now) % 256
        raise ModelError(f"top register {address:#06x} is not specified")

    def _read_fabric(self, address):
        if address == REG_STATUS:
            return self.page << 1
        if address in self.fabric_counters:
            return self.fabric_counters[address]
        if FABRIC_CALENDAR <= address < FABRIC_CALENDAR + 0x800:
            offset = address - FABRIC_CALENDAR
            out = self.calendar[offset >> 9][(offset >> 8) & 1][offset & 0xFF]
            return 0 if out is None else 0x8000 | out
        raise ModelError(f"fabric register {address:#06x} is not specified")

    def port_active(self, port):
        """Some slot assigned in either page of the slot map or the slot tag."""
        slice_ = self.slices[port]
        return any(entry is not None for table in slice_.slot_map + slice_.slot_tag for entry in table)

    def _read_slice(self, port, address):
        slice_ = self.slices[port]
        if address == REG_STATUS:
            return (int(self.port_active(port)) << 1) | (self.page << 2)
        names = {SLICE_BUS_ERRORS: "BUS_ERRORS", SLICE_CONTEXT_ERRORS: "CONTEXT_ERRORS",
                 SLICE_PARITY_ERRORS: "PARITY_ERRORS", SLICE_UNASSIGNED: "UNASSIGNED"}
        if address in names:
            return self.counter(port, names[address])
        if SLICE_SLOT_MAP <= address < SLICE_SLOT_MAP + 0x200:
            entry = slice_.slot_map[(address >> 8) & 1][address & 0xFF]
            return 0 if entry is None else entry.word()
        if SLICE_SLOT_TAG <= address < SLICE_SLOT_TAG + 0x200:
            tag = slice_.slot_tag[(address >> 8) & 1][address & 0xFF]
            return 0 if tag is None else 0x8000 | (tag << 8)
        if SLICE_CONTEXT <= address < SLICE_CONTEXT + 16 * CONTEXTS and (address & 15) < 8:
            ctx, register = (address - SLICE_CONTEXT) >> 4, CONTEXT_REGISTERS[address & 15]
            if register.startswith("POINTER"):
                slot = slice_.pointer[ctx][int(register[-1])]
                return 0 if slot is None else 0x8000 | slot
            if register == "STAGED":
                return int(slice_.staged[ctx] is not None)
            return self.counter(port, register, ctx)
        raise ModelError(f"slice register {address:#06x} is not specified")

    def page_write_refused(self, page, time):
        """Writes to the active page are refused, and every page write from port cycle 4 of B-1 to the end of pending."""
        if page == self.page:
            return True
        if self.switch is None:
            return False
        return time >= self.t0 + PERIOD * (self.switch.boundary - 1) + LOCK_CYCLE

    def write(self, time, node, address, data, cause=None):
        """Execute a ring write; returns ST_DONE or ST_RETRY."""
        key = ("reg", node, address)
        if node == NODE_TOP:
            return self._write_top(time, address, data, cause)
        if node == NODE_FABRIC:
            if FABRIC_CALENDAR <= address < FABRIC_CALENDAR + 0x800:
                offset = address - FABRIC_CALENDAR
                page = (offset >> 8) & 1
                if self.page_write_refused(page, time):
                    return ST_RETRY
                self.calendar[offset >> 9][page][offset & 0xFF] = (data & 3) if data & 0x8000 else None
            elif address in self.fabric_counters:
                self.fabric_counters[address] = data
            elif address not in (REG_ID, REG_STATUS):
                raise ModelError(f"fabric register {address:#06x} is not specified")
            self._changed(key, time, cause)
            return ST_DONE
        port = node_port(node)
        slice_ = self.slices[port]
        active = self.port_active(port)
        names = {SLICE_BUS_ERRORS: "BUS_ERRORS", SLICE_CONTEXT_ERRORS: "CONTEXT_ERRORS",
                 SLICE_PARITY_ERRORS: "PARITY_ERRORS", SLICE_UNASSIGNED: "UNASSIGNED"}
        if address in names:
            slice_.counters[(names[address], None)] = data
        elif SLICE_SLOT_MAP <= address < SLICE_SLOT_MAP + 0x200:
            page = (address >> 8) & 1
            if self.page_write_refused(page, time):
                return ST_RETRY
            slice_.slot_map[page][address & 0xFF] = SlotMapEntry((data >> 8) & 0x3F, data & 0xFF) \
                if data & 0x8000 else None
        elif SLICE_SLOT_TAG <= address < SLICE_SLOT_TAG + 0x200:
            page = (address >> 8) & 1
            if self.page_write_refused(page, time):
                return ST_RETRY
            slice_.slot_tag[page][address & 0xFF] = (data >> 8) & 0x3F if data & 0x8000 else None
        elif SLICE_CONTEXT <= address < SLICE_CONTEXT + 16 * CONTEXTS and (address & 15) < 8:
            ctx, register = (address - SLICE_CONTEXT) >> 4, CONTEXT_REGISTERS[address & 15]
            if register.startswith("POINTER"):
                page = int(register[-1])
                if self.page_write_refused(page, time):
                    return ST_RETRY
                slice_.pointer[ctx][page] = (data & 0xFF) if data & 0x8000 else None
            elif register != "STAGED":
                slice_.counters[(register, ctx)] = data
        elif address not in (REG_ID, REG_STATUS):
            raise ModelError(f"slice register {address:#06x} is not specified")
        self._changed(key, time, cause)
        if self.port_active(port) != active:
            self._changed(("reg", node, REG_STATUS), time, cause)
        return ST_DONE

    def _write_top(self, time, address, data, cause):
        if address == TOP_CONTROL:
            if data & 1:
                if self.pending or self.t0 is None:
                    return ST_RETRY
                period = self.period_of(time)
                self.switch = Switch(time, period + 2, self.page, 1 - self.page)
                self.pending = True
                self._changed(("pending",), time, cause)
                self._changed(("reg", NODE_TOP, REG_STATUS), time, cause)
                self.notes.append(f"switchover armed at {time} (period {period}), boundary {period + 2}")
            if data & 2:
                self.frame_error = False
                self._changed(("reg", NODE_TOP, REG_STATUS), time, cause)
            return ST_DONE
        if address == TOP_FRAME_ERRORS:
            self.top_counters[TOP_FRAME_ERRORS] = data
            self._changed(("reg", NODE_TOP, address), time, cause)
        elif address not in (REG_ID, REG_STATUS, TOP_PERIOD):
            raise ModelError(f"top register {address:#06x} is not specified")
        return ST_DONE


@dataclass
class Request:
    """One ring request and, once executed, its result."""
    op: int
    node: int
    address: int
    data: int = 0
    tag: int = 0
    result: tuple = None
    window: tuple = None
    uncertain: bool = False
    index: int = 0

    def flit(self, status=ST_NEW):
        return ((self.op << 46) | (status << 44) | (self.node << 40) | (self.tag << 36)
                | (self.address << 16) | (self.data if self.op == OP_WRITE else 0))
