--- a/model/tsf_model.py
+++ b/model/tsf_model.py
@@ -20,7 +20,8 @@
 
 CONTEXTS = _package_contexts()
 PORTS = 4
-FRAME = 256 * PERIOD
+FRAME_PERIODS = 256
+FRAME = FRAME_PERIODS * PERIOD
 CLOSE_LEAD = 4
 EGRESS_OFFSET = 18
 START_DELAY = 512
@@ -96,6 +97,11 @@
     return FABRIC_CALENDAR + 0x200 * port + 0x100 * page + slot
 
 
+def switch_boundary(period):
+    """Boundary B of an arm executed in the given period: the first frame boundary from period + 2 on."""
+    return -(-(period + 2) // FRAME_PERIODS) * FRAME_PERIODS
+
+
 def close_time(t0, period, slot):
     return t0 + PERIOD * period + 2 * slot - CLOSE_LEAD
 
@@ -131,6 +137,7 @@
     staged: list = field(default_factory=lambda: [None] * CONTEXTS)
     counters: dict = field(default_factory=dict)
     last_beat_cycle: int = -10
+    replay_missed: bool = False
 
 
 @dataclass
@@ -201,6 +208,7 @@
             slice_.staged = [None] * CONTEXTS
             slice_.counters = {}
             slice_.last_beat_cycle = -10
+            slice_.replay_missed = False
 
     def counter(self, port, name, ctx=None):
         key = (name, ctx)
@@ -484,6 +492,13 @@
             self._count(port, "UNASSIGNED", None, time)
         elif tag is not None:
             self._count(port, "EMPTY_SLOTS", tag, time)
+            self._set_replay_missed(port, time)
+
+    def _set_replay_missed(self, port, time):
+        slice_ = self.slices[port]
+        if not slice_.replay_missed:
+            slice_.replay_missed = True
+            self._changed(("reg", slice_node(port), REG_STATUS), time)
 
     # ------------------------------------------------------------------- ring
 
@@ -549,7 +564,7 @@
     def _read_slice(self, port, address):
         slice_ = self.slices[port]
         if address == REG_STATUS:
-            return (int(self.port_active(port)) << 1) | (self.page << 2)
+            return (int(slice_.replay_missed) << 15) | (int(self.port_active(port)) << 1) | (self.page << 2)
         names = {SLICE_BUS_ERRORS: "BUS_ERRORS", SLICE_CONTEXT_ERRORS: "CONTEXT_ERRORS",
                  SLICE_PARITY_ERRORS: "PARITY_ERRORS", SLICE_UNASSIGNED: "UNASSIGNED"}
         if address in names:
@@ -623,7 +638,10 @@
                 slice_.pointer[ctx][page] = (data & 0xFF) if data & 0x8000 else None
             elif register != "STAGED":
                 slice_.counters[(register, ctx)] = data
-        elif address not in (REG_ID, REG_STATUS):
+        elif address == REG_STATUS:
+            if data & 0x8000:
+                slice_.replay_missed = False
+        elif address != REG_ID:
             raise ModelError(f"slice register {address:#06x} is not specified")
         self._changed(key, time, cause)
         if self.port_active(port) != active:
@@ -636,11 +654,12 @@
                 if self.pending or self.t0 is None:
                     return ST_RETRY
                 period = self.period_of(time)
-                self.switch = Switch(time, period + 2, self.page, 1 - self.page)
+                boundary = switch_boundary(period)
+                self.switch = Switch(time, boundary, self.page, 1 - self.page)
                 self.pending = True
                 self._changed(("pending",), time, cause)
                 self._changed(("reg", NODE_TOP, REG_STATUS), time, cause)
-                self.notes.append(f"switchover armed at {time} (period {period}), boundary {period + 2}")
+                self.notes.append(f"switchover armed at {time} (period {period}), boundary {boundary}")
             if data & 2:
                 self.frame_error = False
                 self._changed(("reg", NODE_TOP, REG_STATUS), time, cause)
--- /dev/null
+++ b/model/respin_vectors.py
@@ -0,0 +1,195 @@
+#!/usr/bin/env python3
+"""Writes the respin's vectors: the base's generator, with the switchover on a frame boundary."""
+
+import copy
+import re
+import sys
+from pathlib import Path
+
+import gen_vectors as gv
+import tsf_model as m
+
+PERIOD_WORD = re.compile(r"(?:(\d+)@)?(\d+)(?::(\d+))?")
+TIME_KEYS = ("at", "arrive", "from", "to", "assert", "release", "end")
+TIME_LISTS = ("sparse", "extra")
+PERIOD_LISTS = ("skip", "late")
+
+
+class ArmMove:
+    """Moves every arm that a base scenario executes to period 254 of a frame.
+
+    The base switches two periods after the arm and the respin at the next frame boundary, so
+    whole periods are inserted in front of each such arm's period, and every later time word moves
+    with them. Each switchover then keeps its distance from the scenario's other events. Clients
+    send nothing in the inserted periods.
+    """
+
+    def __init__(self, text):
+        self.shifts = {}
+        self.inserted = {}
+        arms = {}
+        for item in text.get("arm", []):
+            epoch, period, cycle = self.split(item["at"])
+            arms.setdefault(epoch, []).append((period, cycle))
+        for epoch, times in arms.items():
+            shift = 0
+            pending_until = None
+            for period, cycle in sorted(times):
+                # The base refuses an arm while its last switchover is pending, so that arm stays put
+                if pending_until is not None and (period, cycle) < pending_until:
+                    continue
+                added = (m.FRAME_PERIODS - 2 - period - shift) % m.FRAME_PERIODS
+                if added:
+                    self.inserted.setdefault(epoch, []).append((period + shift, period + shift + added))
+                shift += added
+                self.shifts.setdefault(epoch, []).append((period, shift))
+                pending_until = (period + 3, m.PENDING_TAIL)
+
+    @staticmethod
+    def split(word):
+        found = PERIOD_WORD.fullmatch(str(word).strip())
+        if not found:
+            raise gv.ScenarioError(f"the arm at {word} names no period")
+        epoch, period, cycle = found.groups()
+        return int(epoch or 1), int(period), int(cycle or 0)
+
+    def period(self, epoch, period):
+        shift = 0
+        for first, total in self.shifts.get(epoch, []):
+            if period >= first:
+                shift = total
+        return period + shift
+
+    def word(self, word):
+        found = PERIOD_WORD.fullmatch(str(word).strip())
+        if not found:
+            return word
+        epoch, period, cycle = found.groups()
+        moved = f"{self.period(int(epoch or 1), int(period))}:{int(cycle or 0)}"
+        return f"{epoch}@{moved}" if epoch else moved
+
+    def apply(self, text):
+        text = copy.deepcopy(text)
+        self.walk(text)
+        self.clip_measure(text)
+        return text
+
+    def clip_measure(self, text):
+        """A measure window that holds an arm would take in the periods inserted ahead of it,
+        where clients send nothing. It ends where the first of them begins instead."""
+        window = text.get("measure")
+        if not window or "from" not in window or "to" not in window:
+            return
+        epoch, low, _ = self.split(window["from"])
+        _, high, high_cycle = self.split(window["to"])
+        for start, _ in sorted(self.inserted.get(epoch, [])):
+            if low < start and (start < high or (start == high and high_cycle > 0)):
+                prefix = str(window["to"]).split("@")[0] + "@" if "@" in str(window["to"]) else ""
+                window["to"] = f"{prefix}{start}:0"
+                return
+
+    def walk(self, node):
+        if isinstance(node, list):
+            for item in node:
+                self.walk(item)
+            return
+        if not isinstance(node, dict):
+            return
+        epoch = self.split(node["from"])[0] if PERIOD_WORD.fullmatch(str(node.get("from", "")).strip()) else 1
+        for key, value in node.items():
+            if key in TIME_KEYS and isinstance(value, (str, int)):
+                node[key] = self.word(value)
+            elif key in TIME_LISTS and isinstance(value, list):
+                node[key] = [self.word(word) for word in value]
+            elif key in PERIOD_LISTS and isinstance(value, list):
+                node[key] = [[self.period(epoch, entry[0])] + list(entry[1:]) for entry in value]
+            else:
+                self.walk(value)
+
+
+def respin_expectations(text):
+    """A respin scenario keeps its claims under keys that the base's generator does not read,
+    so that the base's vectors target can still read every file of tests/cases."""
+    text = copy.deepcopy(text)
+    for item in text.get("arm", []) + text.get("ring", []):
+        if "respin_expect" in item:
+            item["expect"] = item.pop("respin_expect")
+    if "delivered" in text["respin"]:
+        text.setdefault("expect", {})["delivered"] = text["respin"]["delivered"]
+    return text
+
+
+class RespinBuilder(gv.Builder):
+    """The base's builder on a respin scenario, or on a base scenario with its arms moved."""
+
+    def __init__(self, name, text):
+        self.respin_error = None
+        self.inserted = {}
+        if "respin" in text:
+            text = respin_expectations(text)
+        else:
+            try:
+                move = ArmMove(text)
+                text = move.apply(text)
+                self.inserted = move.inserted
+            except gv.ScenarioError as error:
+                self.respin_error = error
+        super().__init__(name, text)
+
+    def build(self):
+        if self.respin_error is not None:
+            raise self.respin_error
+        return super().build()
+
+    def cell_time(self, client, period, slot):
+        epoch = max(1, self.time.epoch_of(self.time(client["from"])))
+        if any(low <= period < high for low, high in self.inserted.get(epoch, [])):
+            return None
+        return super().cell_time(client, period, slot)
+
+    def plan_switches(self):
+        """The base's plan, with B on the first frame boundary from two periods after the arm."""
+        self.switches = []
+        pending_until = {}
+        page = {}
+        for op in self.scenario.ops:
+            if not self.is_arm(op):
+                continue
+            epoch = self.time.epoch_of(op.send)
+            t0 = self.time.start[epoch - 1]
+            low, high = op.request.window
+            if (low - t0) // m.PERIOD != (high - t0) // m.PERIOD:
+                raise gv.ScenarioError(f"arm at {op.send} may be executed in either of two periods")
+            if low < pending_until.get(epoch, -1):
+                continue
+            boundary = m.switch_boundary((low - t0) // m.PERIOD)
+            current = page.get(epoch, 0)
+            self.switches.append(((epoch, boundary), 1 - current))
+            page[epoch] = 1 - current
+            pending_until[epoch] = t0 + m.PERIOD * (boundary + 1) + m.PENDING_TAIL
+
+
+def write_vectors(*args):
+    """The base's writer, with this script named in the files' first line."""
+    args = list(args)
+    args[-1] = args[-1].replace("model/gen_vectors.py", "model/respin_vectors.py")
+    base_write_vectors(*args)
+
+
+# The base's command line, cases and output, with the respin's builder. Each case is a run of
+# its own: a case that the base plays after another run's case fixes the phase of ring_clk
+# against clk by its start cycle, which the inserted periods would move, so it is left out.
+base_write_vectors = gv.write_vectors
+gv.Builder = RespinBuilder
+gv.write_vectors = write_vectors
+gv.run_of = lambda path: path.stem
+
+if __name__ == "__main__":
+    # The respin's cases stand in a folder of their own, which the base's main reads the run's
+    # cases from in place of tests/cases
+    named = [Path(arg) for arg in sys.argv[1:] if arg.endswith(".toml")]
+    if len({path.resolve().parent for path in named}) > 1:
+        sys.exit("respin_vectors.py: give cases of one folder at a time")
+    if named:
+        gv.CASES = named[0].resolve().parent
+    sys.exit(gv.main())
