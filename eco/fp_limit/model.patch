diff -ruN a/model/essexite_iq_model.py b/model/essexite_iq_model.py
--- a/model/essexite_iq_model.py
+++ b/model/essexite_iq_model.py
@@ -15,13 +15,14 @@
 LANES = 4
 BANK_LANES = 2
 MODE_RESET = 0x1
-MODE_MASK = 0x7
+MODE_MASK = 0xF
 COUNTER_MAX = 0xFFFF
 
 MODE = 0
 OVERFLOW = 1
 CONFLICT = 2
 STALL = 3
+FPHOLD = 4
 
 
 class ModelError(Exception):
@@ -127,7 +128,7 @@
         self.cam = []
         self.relink = []
         self.relink_pause_now = False
-        self.counters = {OVERFLOW: 0, CONFLICT: 0, STALL: 0}
+        self.counters = {OVERFLOW: 0, CONFLICT: 0, STALL: 0, FPHOLD: 0}
         self.events = {}
         self.clear_cycle = {}
         self.tag_queue = {}
@@ -138,6 +139,9 @@
         self.recovering = set()
         self.d1_took = set()
         self.walks = {}
+        self.fp_hold = False
+        self.fp_hold_next = False
+        self.killed_now = []
 
     # stimulus
     def present(self, cycle, uops):
@@ -165,6 +169,7 @@
     # flush pins of cycle - 1, seen in cycle (F+1)
     def _flush(self, cycle, rob):
         killed = [u for u in self.held if younger(u.rob, rob)]
+        self.killed_now = killed
         for u in killed:
             self.held.remove(u)
             u.removed = True
@@ -213,10 +218,10 @@
             events = self.events.setdefault(self.cycle, {})
             events[counter] = events.get(counter, 0) + amount
 
-    # events of the previous cycle are added now, unless this cycle clears the counter
+    # events of the previous cycle are added now, unless this cycle or the previous one cleared the counter
     def _count(self):
         for counter, amount in self.events.get(self.cycle - 1, {}).items():
-            if self.mode & 0x4 or self.clear_cycle.get(counter) == self.cycle:
+            if self.mode & 0x4 or self.clear_cycle.get(counter) in (self.cycle, self.cycle - 1):
                 continue
             self.counters[counter] = min(COUNTER_MAX, self.counters[counter] + amount)
 
@@ -394,15 +399,25 @@
         lane = state[1].lane if state[1] is not None else None
         return lane is not None and lane + 2 <= cycle
 
+    def _ready(self, u, port, cycle):
+        return (u.port == port and u.written <= cycle - 1
+                and self._source_allows(u, 0, cycle) and self._source_allows(u, 1, cycle))
+
     def _pick(self, cycle):
         for port in range(4):
-            ready = [u for u in self.held
-                     if u.port == port and u.written <= cycle - 1
-                     and self._source_allows(u, 0, cycle) and self._source_allows(u, 1, cycle)]
+            ready = [u for u in self.held if self._ready(u, port, cycle)]
+
+            # fp/simd issue limit: entries that the flush seen in this cycle removes still request
+            if port == 3 and self.fp_hold:
+                if ready or any(self._ready(u, port, cycle) for u in self.killed_now):
+                    self._event(FPHOLD, 1)
+                continue
             if not ready:
                 continue
             u = min(ready, key=lambda x: x.order)
             u.pick = cycle
+            if port == 3 and self.mode & 0x8:
+                self.fp_hold_next = True
             self.held.remove(u)
             if u.cls == ALU and u.single and u.dst is not None:
                 self._lane(cycle + 1, u.dst)
@@ -444,6 +459,9 @@
             if self.mode_next is not None:
                 self.mode = self.mode_next
                 self.mode_next = None
+            self.fp_hold = self.fp_hold_next
+            self.fp_hold_next = False
+            self.killed_now = []
             self._count()
             for access in self.accesses.get(cycle, []):
                 self._register_access(access)
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -5,7 +5,7 @@
 from pathlib import Path
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
-from essexite_iq_model import ALU, LS, FP, MODE, OVERFLOW, CONFLICT, STALL, Access, IssueQueueModel, Uop  # noqa: E402
+from essexite_iq_model import ALU, LS, FP, MODE, OVERFLOW, CONFLICT, STALL, FPHOLD, Access, IssueQueueModel, Uop  # noqa: E402
 
 GENERATOR = "model/make_cases.py"
 NO_CYCLE = 0xFFFF
@@ -526,6 +526,130 @@
     return program, end, "regport: register map, clearing writes, freeze and counted events"
 
 
+def fp_limit_program(seed):
+    program = Program(seed)
+    rng = program.rng
+    registers = Registers()
+    at = 4
+
+    def access(write, address, data=0):
+        nonlocal at
+        made = program.access(at, write, address, data)
+        at += 110
+        return made
+
+    def traffic(body):
+        nonlocal at
+        at += 200
+        end = body(at)
+        program.simulate(end + 400)
+        at = max(end, program.last_activity()) + 100
+
+    def fp(src=(None, None)):
+        return program.uop(FP, src=src)
+
+    # a burst of ready FP/SIMD uops beside full ALU and load/store traffic
+    def burst(start):
+        program.group(start, [fp() for _ in range(4)])
+        for k in range(1, 3):
+            program.group(start + k, [program.uop(ALU, single=1), program.uop(ALU, single=1), program.uop(LS), fp()])
+        program.group(start + 3, [program.uop(ALU, single=1), program.uop(ALU, single=1), program.uop(LS),
+                                  program.uop(LS)])
+        return start + 30
+
+    # an older uop that waits on a load comes ready while younger ones are held, and goes first
+    def oldest_first(start):
+        r = registers.take(2)
+        program.group(start, [program.uop(LS, dst=r, latency=6), fp((r, None))])
+        program.group(start + 1, [fp((ready_source(rng), None)) for _ in range(4)])
+        program.group(start + 2, [fp((None, ready_source(rng))) for _ in range(4)])
+        return start + 40
+
+    # consumers of a single-cycle producer and of a load, granted while port 3 holds
+    def consumers(start):
+        r = registers.take(3)
+        program.group(start, [program.uop(ALU, single=1, dst=r), fp((r, None)), fp(), fp()])
+        s = registers.take(4)
+        program.group(start + 20, [program.uop(LS, dst=s, latency=3), fp(), fp((None, s)), fp()])
+        t = registers.take(5)
+        program.group(start + 40, [program.uop(ALU, single=1, dst=t), fp(), fp()])
+        program.group(start + 41, [fp((t, t)), fp()])
+        return start + 70
+
+    # held cycles in which the only FP/SIMD uops have one source waiting, or only other ports have ready uops
+    def half_ready(start):
+        slow = registers.take(6)
+        other = registers.take(7)
+        program.group(start, [program.uop(LS, dst=slow, latency=30), program.uop(LS, dst=other, latency=34)])
+        program.group(start + 1, [fp(), fp((ready_source(rng), slow)), fp((other, ready_source(rng))),
+                                  program.uop(LS)])
+        program.group(start + 2, [program.uop(ALU), program.uop(LS), program.uop(ALU, single=1)])
+        program.group(start + 12, [fp(), program.uop(LS), program.uop(LS)])
+        return start + 80
+
+    traffic_blocks = (burst, oldest_first, consumers, half_ready)
+
+    # A flush in G-1, G or G+1 around the grant in G of a younger uop Y, while an older uop O comes ready in G+1.
+    # Both are written well before the flush, and single-cycle producers set their ready cycles.
+    def flushes(start):
+        at_start = start
+        for offset in (-1, 0, 1, -1, 0, 1):
+            r = registers.take(1)
+            q = registers.take(0)
+            program.group(at_start - 1, [program.uop(ALU, single=1, dst=q, src=(ready_source(rng), None))])
+            keep = [program.uop(ALU, single=1, dst=r, src=(ready_source(rng), None)), fp((r, None))]
+            program.group(at_start, keep + [fp((None, q)), program.uop(LS)])
+            grant = at_start + 5
+            program.flush(grant + offset, keep[1])
+            program.group(grant + offset + 2, [fp(), program.uop(ALU, single=1)])
+            program.simulate(grant + 400)
+            at_start = max(grant + offset + 2, program.last_activity()) + 20
+        return at_start
+
+    # reset values and the register map of release 1.1
+    access(False, MODE)
+    access(False, FPHOLD)
+    for value in (0x9, 0xF, 0xFFFFFFF9, 0xFFFFFFF0):
+        access(True, MODE, value)
+        access(False, MODE)
+    access(True, FPHOLD, 0xFFFFFFFF)
+    access(False, FPHOLD)
+
+    # limit set
+    access(True, MODE, 0x9)
+    for block in traffic_blocks:
+        traffic(block)
+        access(False, FPHOLD)
+    traffic(flushes)
+    access(False, FPHOLD)
+    access(True, FPHOLD, 0x0)
+    access(False, FPHOLD)
+
+    # frozen, a clearing write while frozen, and counting again
+    access(True, MODE, 0xD)
+    traffic(burst)
+    access(False, FPHOLD)
+    traffic(oldest_first)
+    access(False, FPHOLD)
+    access(True, FPHOLD, rng.randrange(1 << 32))
+    access(False, FPHOLD)
+    access(True, MODE, 0x9)
+    traffic(burst)
+    access(False, FPHOLD)
+
+    # limit clear: back-to-back issue again, and nothing counted
+    access(True, MODE, 0x1)
+    for block in traffic_blocks:
+        traffic(block)
+    traffic(flushes)
+    access(False, FPHOLD)
+    access(False, MODE)
+    end = at + 100
+    program.simulate(end)
+    program.check_registers()
+    return program, end, "fp_limit: MODE bit 3 and FPHOLD, port 3 under the issue limit, flushes around its grants"
+
+
 def main():
     parser = argparse.ArgumentParser(description="writes the directed cases of the testbench")
     parser.add_argument("--out", default="tests/cases")
@@ -534,7 +658,7 @@
     out = Path(arguments.out)
     out.mkdir(parents=True, exist_ok=True)
     for name, build in (("latency", latency_program), ("rows", rows_program), ("flush", flush_program),
-                        ("regport", regport_program)):
+                        ("regport", regport_program), ("fp_limit", fp_limit_program)):
         program, end, title = build(arguments.seed)
         exact = program.write(out / f"{name}.hex", title, end)
         uops = sum(len(g) for g in program.groups.values())
@@ -542,9 +666,9 @@
               f"{len(program.flushes)} flushes, {end} cycles")
         for cycle in sorted(program.flushes):
             print(f"  flush in cycle {cycle}: walk of {program.model.walks[cycle]} cycles")
-        if name == "regport":
+        if name in ("regport", "fp_limit"):
             for access in program.accesses:
-                if not access.write and access.address in (OVERFLOW, CONFLICT, STALL):
+                if not access.write and access.address in (OVERFLOW, CONFLICT, STALL, FPHOLD):
                     print(f"  cycle {access.cycle}: register {access.address} reads {access.result}"
                           f"{' (nonzero)' if access.nonzero else ''}")
 
