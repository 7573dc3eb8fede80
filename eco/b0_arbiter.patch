diff --git a/model/grant_pipeline.py b/model/grant_pipeline.py
index 84baa71..7edde22 100644
--- a/model/grant_pipeline.py
+++ b/model/grant_pipeline.py
@@ -34,6 +34,7 @@ class GrantPipeline:
         self.table = {}
         self.stages = [None] * RETURN_CYCLE
         self.heads = [0] * ports
+        self.periodic = [False] * ports
         self.last_port = ports - 1
         self.cycle = 0
         self.outstanding = set()
@@ -42,11 +43,12 @@ class GrantPipeline:
     def free_tags(self):
         return self.tags - len(self.outstanding)
 
-    def present(self, port, beats):
+    def present(self, port, beats, periodic=False):
         """A request of this many beats is at the head of the port's partition"""
         if self.heads[port]:
             raise PipelineError(f"port {port} already presents a request")
         self.heads[port] = beats
+        self.periodic[port] = periodic
 
     def eligible(self, port):
         beats = self.heads[port]
@@ -59,19 +61,19 @@ class GrantPipeline:
             if complete not in self.outstanding or complete in self._in_flight():
                 raise PipelineError(f"tag {complete} is not waiting for its completion")
 
-        # Grant from a candidate register, round-robin over eligible ports
+        # Grant from a candidate register, periodic requests first, round-robin over eligible ports
         grant = None
         held = [c for c in self.candidates if c is not None]
-        if held:
-            for step in range(1, self.ports + 1):
-                port = (self.last_port + step) % self.ports
-                if self.eligible(port):
-                    slot = 0 if self.candidates[0] is not None else 1
-                    tag = self.candidates[slot]
-                    if tag in self.outstanding or not self.free[tag]:
-                        raise PipelineError(f"tag {tag} granted while outstanding")
-                    grant = Grant(self.cycle, port, tag, self.heads[port])
-                    break
+        order = [(self.last_port + step) % self.ports for step in range(1, self.ports + 1)]
+        eligible = [port for port in order if self.eligible(port)]
+        periodic = [port for port in eligible if self.periodic[port]]
+        if held and eligible:
+            port = (periodic or eligible)[0]
+            slot = 0 if self.candidates[0] is not None else 1
+            tag = self.candidates[slot]
+            if tag in self.outstanding or not self.free[tag]:
+                raise PipelineError(f"tag {tag} granted while outstanding")
+            grant = Grant(self.cycle, port, tag, self.heads[port])
         found = self._search()
         returned = self.stages[-1]
 
diff --git a/model/rpm_model.py b/model/rpm_model.py
index cf58b7d..636fbcf 100644
--- a/model/rpm_model.py
+++ b/model/rpm_model.py
@@ -402,37 +402,40 @@ class RpmModel:
             moved = True
         return moved
 
+    def _eligible(self, slot):
+        if not slot.staging or not slot.enabled:
+            return False
+        request = slot.staging[0]
+        return slot.credit_requests >= 1 and slot.credit_beats >= request.beats
+
     def _grant(self):
         moved = False
-        granted = True
-        while granted:
-            granted = False
-            for step in range(PORTS):
-                slot = self.ports[(self.next_port + step) % PORTS]
-                if not slot.staging or not slot.enabled or not self.free:
-                    continue
-                request = slot.staging[0]
-                if slot.credit_requests < 1 or slot.credit_beats < request.beats:
-                    continue
-                slot.staging.pop(0)
-                tag = self.free.pop(0)
-                self.table[tag] = request
-                slot.credit_requests -= 1
-                slot.credit_beats -= request.beats
-                slot.counters["dn_requests"] += 1
-                if request.klass in (2, 3):
-                    slot.counters["periodic_requests"] += 1
-                if request.length_error:
-                    slot.counters["length_errors"] += 1
-                transaction = Transaction(tag, request)
-                slot.outstanding.append(transaction)
-                if slot.link_up:
-                    slot.tx_queue.append(transaction)
-                else:
-                    self._end(slot, transaction, STATUS_LINK_RESET)
-                self.next_port = (slot.number + 1) % PORTS
-                granted = moved = True
+        while self.free:
+            # Grant periodic requests with credit first, each kind in round-robin order
+            order = [self.ports[(self.next_port + step) % PORTS] for step in range(PORTS)]
+            eligible = [slot for slot in order if self._eligible(slot)]
+            periodic = [slot for slot in eligible if slot.staging[0].klass in (2, 3)]
+            if not eligible:
                 break
+            slot = (periodic or eligible)[0]
+            request = slot.staging.pop(0)
+            tag = self.free.pop(0)
+            self.table[tag] = request
+            slot.credit_requests -= 1
+            slot.credit_beats -= request.beats
+            slot.counters["dn_requests"] += 1
+            if request.klass in (2, 3):
+                slot.counters["periodic_requests"] += 1
+            if request.length_error:
+                slot.counters["length_errors"] += 1
+            transaction = Transaction(tag, request)
+            slot.outstanding.append(transaction)
+            if slot.link_up:
+                slot.tx_queue.append(transaction)
+            else:
+                self._end(slot, transaction, STATUS_LINK_RESET)
+            self.next_port = (slot.number + 1) % PORTS
+            moved = True
         return moved
 
     def _end(self, slot, transaction, status):
diff --git a/rtl/top/rpm_txn_arbiter.sv b/rtl/top/rpm_txn_arbiter.sv
index 57672bb..75d21d2 100644
--- a/rtl/top/rpm_txn_arbiter.sv
+++ b/rtl/top/rpm_txn_arbiter.sv
@@ -84,11 +84,23 @@ module rpm_txn_arbiter (
     return bits & ~below;
   endfunction
 
-  // Pick the first eligible port after the last one granted, else the first one
+  // Let eligible periodic requests contend alone while there is one
+  logic [PORTS-1:0] periodic;
+  logic [PORTS-1:0] periodic_eligible;
+  logic [PORTS-1:0] contending;
+
+  for (genvar p = 0; p < PORTS; p++) begin : g_periodic
+    assign periodic[p] = head_class[p][1];
+  end
+
+  assign periodic_eligible = eligible_q & periodic;
+  assign contending = (|periodic_eligible) ? periodic_eligible : eligible_q;
+
+  // Pick the first contending port after the last one granted, else the first one
   always_comb begin
     logic [PORTS-1:0] masked;
-    masked = eligible_q & after_last;
-    pick = (|masked) ? first_set(masked) : first_set(eligible_q);
+    masked = contending & after_last;
+    pick = (|masked) ? first_set(masked) : first_set(contending);
   end
 
   // Free-tag candidates
diff --git a/tb/rpm_tb_runs.sv b/tb/rpm_tb_runs.sv
index 0090197..c6e23d7 100644
--- a/tb/rpm_tb_runs.sv
+++ b/tb/rpm_tb_runs.sv
@@ -825,9 +825,103 @@ package rpm_tb_runs;
         rx_gap_percent[port] = 0;
         tx_ready_mode[port] = READY_ALWAYS;
       end
+      periodic_first();
+      periodic_ties();
+      periodic_without_credit();
       note("classes: PERIODIC_REQUESTS is read back with the other counters");
     endtask
 
+    // Requests released together. Each is 12 beats long, so that grants one place apart reach their links
+    // about 14 ns apart, since the downstream switch streams them in grant order.
+    localparam int ORDER_LENGTH = 176;
+
+    task automatic hold_ports(int ports [$]);
+      foreach (ports[index]) write_register(port_register(REG_PORT_CONTROL, ports[index]), 32'd0);
+    endtask
+
+    // Wait until the requests are in their partitions, grant one request to last_port, then enable every
+    // port in one core cycle with a register reset, which sets each PORT_CONTROL to 1
+    task automatic release_after(int last_port, int ids [$], string what);
+      int pointer;
+      foreach (ids[index])
+        while (request_state[ids[index]] == REQUEST_QUEUED || request_state[ids[index]] == REQUEST_STARTED)
+          core_cycles(4);
+      pointer = request(last_port, 0, CLASS_CONTROL);
+      wait_complete(pointer, 3000.0, what);
+      foreach (ids[index])
+        if (request_transmitted[ids[index]])
+          fail($sformatf("%s: request %0d to port %0d sent before the release", what, ids[index], request_port[ids[index]]));
+      axil_reset(10);
+    endtask
+
+    // Check that the requests reach their links in the order given, which is their grant order
+    task automatic expect_link_order(int ids [$], string what);
+      string seen;
+      int sorted [$];
+      foreach (ids[index]) wait_transmitted(ids[index], 3000.0, what);
+      sorted = ids;
+      sorted.sort() with (request_tx_start_ns[item]);
+      seen = "";
+      foreach (sorted[index])
+        seen = {seen, $sformatf(" %0d (%0.1f ns)", request_port[sorted[index]], request_tx_start_ns[sorted[index]])};
+      note($sformatf("%s: ports in link order%s", what, seen));
+      foreach (ids[index])
+        if (ids[index] != sorted[index]) begin
+          fail($sformatf("%s: port %0d's request is number %0d on the links, expected port %0d's", what,
+                         request_port[sorted[index]], index + 1, request_port[ids[index]]));
+          break;
+        end
+    endtask
+
+    task automatic periodic_first();
+      int ids [$];
+      note("periodic first: bulk, isochronous, control and interrupt requests to ports 1 to 4, enabled together");
+      hold_ports('{1, 2, 3, 4});
+      ids.push_back(request(1, ORDER_LENGTH, CLASS_BULK));
+      ids.push_back(request(2, ORDER_LENGTH, CLASS_ISOCHRONOUS, 1'b1));
+      ids.push_back(request(3, ORDER_LENGTH, CLASS_CONTROL));
+      ids.push_back(request(4, ORDER_LENGTH, CLASS_INTERRUPT));
+      release_after(0, ids, "periodic first");
+      expect_link_order('{ids[1], ids[3], ids[0], ids[2]}, "periodic first");
+      wait_idle(5000.0, "periodic first");
+    endtask
+
+    // After a grant to port 4 the periodic requests go 6, 2 and the others 3, 5, 7, 1
+    task automatic periodic_ties();
+      int ids [$];
+      note("periodic ties: interrupt and isochronous requests to ports 2 and 6 among four others, enabled together");
+      hold_ports('{1, 2, 3, 5, 6, 7});
+      ids.push_back(request(1, ORDER_LENGTH, CLASS_BULK));
+      ids.push_back(request(2, ORDER_LENGTH, CLASS_INTERRUPT));
+      ids.push_back(request(3, ORDER_LENGTH, CLASS_CONTROL));
+      ids.push_back(request(5, ORDER_LENGTH, CLASS_BULK));
+      ids.push_back(request(6, ORDER_LENGTH, CLASS_ISOCHRONOUS, 1'b1));
+      ids.push_back(request(7, ORDER_LENGTH, CLASS_BULK));
+      release_after(4, ids, "periodic ties");
+      expect_link_order('{ids[4], ids[1], ids[2], ids[3], ids[5], ids[0]}, "periodic ties");
+      wait_idle(5000.0, "periodic ties");
+    endtask
+
+    // Port 1's isochronous request waits for credit, which its held answers keep, and must not hold the
+    // bulk request to port 2
+    task automatic periodic_without_credit();
+      int ids [$];
+      note("periodic without credit: port 1's isochronous request beyond credit, bulk to port 2 and interrupt to port 3");
+      for (int index = 0; index < DESC_DEPTH; index++)
+        void'(request(1, 0, CLASS_BULK, 1'b0, 1'b1, ANSWER_HOLD, 4));
+      while (held_answers[1].size() < DESC_DEPTH) core_cycles(8);
+      hold_ports('{2, 3});
+      ids.push_back(request(1, ORDER_LENGTH, CLASS_ISOCHRONOUS, 1'b1, 1'b0, ANSWER_FINAL, 4, 0, 40.0, 0, 1'b1));
+      ids.push_back(request(2, ORDER_LENGTH, CLASS_BULK));
+      ids.push_back(request(3, ORDER_LENGTH, CLASS_INTERRUPT));
+      release_after(0, ids, "periodic without credit");
+      expect_link_order('{ids[2], ids[1]}, "periodic without credit");
+      if (request_transmitted[ids[0]]) fail("periodic without credit: port 1's request sent without credit");
+      release_held(1);
+      wait_complete(ids[0], 3000.0, "periodic without credit");
+      wait_idle(5000.0, "periodic without credit");
+    endtask
+
     task automatic test_registers();
       logic [31:0] value;
       logic [1:0] response;
@@ -1503,6 +1597,9 @@ package rpm_tb_runs;
         "registers": test_registers();
         "link_cases": test_link_cases();
       "scenarios": test_scenarios();
+        "periodic_first": periodic_first();
+        "periodic_ties": periodic_ties();
+        "periodic_without_credit": periodic_without_credit();
         default: begin
           fail($sformatf("unknown test %s", name));
           end_run();
diff --git a/tests/test_model.py b/tests/test_model.py
index 7f9cf9f..a89fb4a 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -329,6 +329,28 @@ def test_arbiter_round_robin():
     assert [pipeline.step().port for _ in range(3)] == [2, 5, 6]
 
 
+def test_arbiter_periodic_first():
+    pipeline = GrantPipeline()
+    for port, periodic in ((1, False), (2, True), (3, True), (5, False), (6, True)):
+        pipeline.present(port, 1, periodic)
+    pipeline.present(4, 300, True)
+    assert [pipeline.step().port for _ in range(5)] == [2, 3, 6, 1, 5]
+    assert pipeline.step() is None
+
+
+def test_periodic_requests_released_together():
+    model = RpmModel()
+    model.request(4, 1, 0)
+    for port in (1, 2, 3, 5, 6, 7):
+        model.write_register(0x100 + 0x40 * port, 0)
+    for port, klass in ((1, 1), (2, 2), (3, 0), (5, 1), (6, 3), (7, 1)):
+        model.request(port, 10 + port, 0, klass=klass)
+    for slot in model.ports:
+        slot.enabled = True
+    model.settle()
+    assert [model.table[tag].port for tag in range(1, 7)] == [6, 2, 3, 5, 7, 1]
+
+
 def test_no_response_as_link_resets():
     model = RpmModel()
     model.request(2, 8, 0, no_response=True)
