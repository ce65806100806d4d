--- a/model/murphi/messages.m
+++ b/model/murphi/messages.m
@@ -318,11 +318,14 @@
   flush := EMPTY;
 end;
 
+-- Every credit must be home as well, because L2 gives the last one back only once it has freed a
+-- slot for every request of this link
 rule "flush done"
-  !core_reset & flush = EMPTY & (forall b: bank_t do used[b] = 0 end)
+  !core_reset & flush = EMPTY & (forall b: bank_t do used[b] = 0 end) & credits = CREDITS
 ==>
   assert !fifo.valid "flush done with a beat left in ingress";
   assert all_sent() "flush done before every accepted beat reached L2";
+  assert queue = 0 "flush done while L2 still holds a request of this link";
   if flush_again then
     flush := DRAIN;
     flush_again := false;
--- a/model/rcb_model.py
+++ b/model/rcb_model.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Reference model of the rcb core domain: bit-exact FP32 add and cycle-level acceptance order."""
+"""Reference model of the rcb core domain: bit-exact FP32 add, cycle-level acceptance order and flush."""
 
 import argparse
 import sys
@@ -180,6 +180,17 @@
         self.credit_returned = False
         self.prefer_bank1 = False
         self.credit_due = {}
+        self.l2_held = 0
+
+        self.flush_state = "IDLE"
+        self.flush_rise = False
+        self.phase_cycles = 0
+        self.walk_start = False
+        self.walk_busy = [False] * BANKS
+        self.walk_phase = ["READ"] * BANKS
+        self.walk_index = [0] * BANKS
+        self.flush_started = None
+        self.flush_lengths = []
 
         self.grants = []
         self.requests = []
@@ -277,8 +288,56 @@
         line.touched = touched | (beat.mask << shift)
         return evicted
 
+    # Flush sequence
+
+    def drained(self):
+        return not any(self.line_buffer) and self.transfer is None and self.egress is None
+
+    def flush_next(self):
+        state = self.flush_state
+        settled = self.phase_cycles == 3
+        if state == "IDLE" and self.flush_rise:
+            return "DRAIN"
+        if state == "DRAIN" and settled and not any(self.fifo):
+            return "SETTLE"
+        if state == "SETTLE" and settled and not any(any(bank) for bank in self.stage) and not any(self.pending):
+            return "WALK"
+        if state == "WALK" and settled and not any(self.walk_busy):
+            return "EMPTY"
+        # EMPTY also waits for every credit, so that L2 then holds no request of this link
+        if state == "EMPTY" and settled and self.drained() and self.credits == L2_CREDITS:
+            return "IDLE"
+        return state
+
+    def walk(self, t, allocated):
+        # Tag and first half read, second half read, tag cleared
+        for bank in range(BANKS):
+            if self.walk_start:
+                self.walk_busy[bank] = True
+                self.walk_phase[bank] = "READ"
+                self.walk_index[bank] = 0
+                continue
+            if not self.walk_busy[bank]:
+                continue
+            index = self.walk_index[bank]
+            phase = self.walk_phase[bank]
+            if phase == "READ" and self.free[bank] > 0:
+                self.walk_phase[bank] = "HIGH"
+            elif phase == "HIGH":
+                line = self.lines[bank][index]
+                if line.valid:
+                    self.line_buffer[bank].append(LineEntry(line.tag, index, line.touched, list(line.data), False, t + 2))
+                    allocated[bank] = 1
+                self.walk_phase[bank] = "CLEAR"
+            elif phase == "CLEAR":
+                self.lines[bank][index] = Line()
+                self.walk_phase[bank] = "READ"
+                self.walk_index[bank] = index + 1
+                self.walk_busy[bank] = index + 1 < LINES
+
     def step(self):
         t = self.cycle
+        flush_next = self.flush_next()
 
         # Ingress handshakes
         pushes = [None] * PORTS
@@ -320,6 +379,8 @@
             self.line_buffer[bank].append(entry)
             allocated[bank] = 1
 
+        self.walk(t, allocated)
+
         # Second-half reads take a cycle with S0 empty
         for bank in range(BANKS):
             if self.pending[bank] and self.stage[bank][0] is None:
@@ -342,7 +403,9 @@
         if self.egress is not None:
             self.requests.append(Request(t, *self.egress))
             self.credit_due[t + self.credit_delay] = True
+            self.l2_held += 1
         l2_credit = self.credit_due.pop(t, False)
+        self.l2_held -= l2_credit
 
         egress = None
         if send_transfer:
@@ -388,6 +451,20 @@
                 self.offered[port] += 1
             self.ready[port] = len(self.fifo[port]) < FIFO_DEPTH
 
+        # Flush state and phase length
+        if self.flush_state == "IDLE" and flush_next == "DRAIN":
+            self.flush_rise = False
+            self.flush_started = t + 1
+        if self.flush_state == "EMPTY" and flush_next == "IDLE":
+            assert self.l2_held == 0, "flush done while L2 holds a request of this link"
+            self.flush_lengths.append(t + 1 - self.flush_started)
+        self.walk_start = self.flush_state == "SETTLE" and flush_next == "WALK"
+        if flush_next != self.flush_state:
+            self.phase_cycles = 0
+        elif self.phase_cycles < 3:
+            self.phase_cycles += 1
+        self.flush_state = flush_next
+
         self.cycle += 1
 
     def busy(self):
@@ -402,6 +479,22 @@
                 raise RuntimeError("no progress after %d cycles" % limit)
         return self
 
+    def start_flush(self):
+        # Ingress closing is not modelled, so a flush starts only once the traffic is done
+        if self.busy():
+            raise RuntimeError("flush started with traffic in the core")
+        self.flush_rise = True
+
+    def run_flush(self, limit=100000):
+        done = len(self.flush_lengths)
+        self.start_flush()
+        end = self.cycle + limit
+        while len(self.flush_lengths) == done:
+            self.step()
+            if self.cycle > end:
+                raise RuntimeError("flush not done after %d cycles" % limit)
+        return self.flush_lengths[-1]
+
     def flush(self):
         # Lines left after traffic, in walk order: each bank's lines 0 to 63
         flushed = []
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -8,8 +8,10 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
+import make_cases
 import rcb_model
-from rcb_model import fp32_add, Beat, Core
+from make_cases import address_of
+from rcb_model import fp32_add, Beat, Core, L2_CREDITS
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 VECTORS = os.path.join(ROOT, "tests", "cases", "fp32_add.hex")
@@ -150,6 +152,66 @@
     assert sum(request.data) == 0x40000000 + 0x40400000
 
 
+def quiet_core(addresses, credit_delay):
+    stream = [Beat(0, number, address, 0xF, (0x3F800000,) * 4) for number, address in enumerate(addresses)]
+    return Core([stream, [], [], []], credit_delay=credit_delay).run()
+
+
+def test_idle_flush_length():
+    core = Core([[]] * 4)
+    assert [core.run_flush(), core.run_flush()] == [206, 206]
+
+
+def test_flush_waits_for_the_credit_of_the_last_walked_line():
+    # A prompt L2 raises the credit in the cycle after the request, and the count takes two more.
+    # Bank 0's line at index 63 leaves last, through the transfer register.
+    lines = [address_of(0x8800, index, bank, 0) for index in (0, 63) for bank in range(2)]
+    core = quiet_core(lines, credit_delay=1)
+    assert core.run_flush() == 207
+    last = core.requests[-1]
+    assert last.address == (0x8800 << 7) | (63 << 1) and last.cycle - core.flush_started == 203
+
+
+def test_flush_with_a_slow_l2_ends_after_the_last_credit():
+    delay = 40
+    lines = [address_of(0x8800, index, bank, 0) for index in range(60, 64) for bank in range(2)]
+    core = quiet_core(lines, credit_delay=delay)
+    sent = len(core.requests)
+    core.start_flush()
+    drained = None
+    while not core.flush_lengths:
+        if drained is None and core.flush_state == "EMPTY" and core.phase_cycles == 3 and core.drained():
+            drained = core.cycle
+            held = core.l2_held
+        core.step()
+    last = core.requests[-1].cycle
+    assert len(core.requests) - sent == len(lines)
+    assert drained == last + 1 and held == L2_CREDITS
+    assert core.flush_lengths == [last + delay + 3 - core.flush_started]
+    assert core.credits == L2_CREDITS and core.l2_held == 0
+
+
+def test_flush_without_credits_does_not_end():
+    core = quiet_core([address_of(0x8800, 5, 0, 0)], credit_delay=10 ** 9)
+    try:
+        core.run_flush(limit=5000)
+    except RuntimeError:
+        return
+    raise AssertionError("flush ended with a credit still out")
+
+
+def test_flush_sends_the_lines_of_the_port_case():
+    streams, _, expected = make_cases.port_case()
+    core = Core(streams, credit_delay=make_cases.CREDIT_DELAY).run()
+    sent = len(core.requests)
+    core.run_flush()
+    flushed = core.requests[sent:]
+    for bank in range(rcb_model.BANKS):
+        order = [(request.address, request.mask, request.data) for request in flushed if request.address & 1 == bank]
+        wanted = [(request.address, request.mask, request.data) for request in expected if request.address & 1 == bank]
+        assert order == wanted
+
+
 if __name__ == "__main__":
     failed = 0
     tests = [name for name in dir() if name.startswith("test_")]
