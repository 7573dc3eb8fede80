diff --git a/model/rpm_model.py b/model/rpm_model.py
index cf58b7d..323e05a 100644
--- a/model/rpm_model.py
+++ b/model/rpm_model.py
@@ -7,7 +7,8 @@ PORTS = 8
 TAGS = 128
 PORT_BEATS = 256
 RX_BEATS = 256
-RX_BEAT_THRESHOLD = 66
+MAX_RX_BEATS = 66
+RX_BEAT_THRESHOLD = 2 * MAX_RX_BEATS
 RX_DESC_THRESHOLD = 2
 MAX_RX_WORDS = 264
 MAX_REQUEST_BEATS = 65
@@ -170,7 +171,7 @@ class Port:
         beats = sum(packet.beats for packet in self.rx_buffer)
         if self.partial is not None:
             descriptors += 1
-            beats += RX_BEAT_THRESHOLD
+            beats += MAX_RX_BEATS
         return descriptors, beats
 
 
diff --git a/rtl/common/rpm_pkg.sv b/rtl/common/rpm_pkg.sv
index e449ae1..bef30cc 100644
--- a/rtl/common/rpm_pkg.sv
+++ b/rtl/common/rpm_pkg.sv
@@ -19,8 +19,8 @@ package rpm_pkg;
   localparam int MAX_RX_WORDS = 264;
   localparam int BUFFER_BEATS = 256;
 
-  // Rx link credit beat threshold, one maximum-size packet
-  localparam int RX_CREDIT_BEATS = 66;
+  // Rx link credit beat threshold, two maximum-size packets
+  localparam int RX_CREDIT_BEATS = 132;
   localparam int RX_CREDIT_DESCS = 2;
 
   // Timeout prescaler in core cycles
diff --git a/tb/rpm_tb_runs.sv b/tb/rpm_tb_runs.sv
index 0090197..287f754 100644
--- a/tb/rpm_tb_runs.sv
+++ b/tb/rpm_tb_runs.sv
@@ -706,6 +706,40 @@ package rpm_tb_runs;
         fail($sformatf("short bursts: rx_credit of port 0 fell only with %0d beats in flight", beats_at_fall));
       note($sformatf("short bursts: rx_credit fell with %0d packets (%0d beats) in flight, low for %0d link cycles, none lost",
                      packets_at_fall, beats_at_fall, credit_low_cycles[0] - credit_low_before));
+      wait_idle(20000.0, "short bursts");
+      rx_credit_edge();
+    endtask
+
+    // Wait for a packet's last word, then judge rx_credit two link cycles later, while the packet is
+    // still in the Rx FIFO
+    task automatic credit_after(int packet, bit expected, string what);
+      real start;
+      start = now_ns();
+      while (rx_state[packet] != RX_SENT && now_ns() - start < 3000.0) core_cycles(1);
+      if (rx_state[packet] != RX_SENT) fail($sformatf("%s: packet %0d not sent", what, packet));
+      #(2.0 * LINK_PERIOD_NS);
+      if (rx_credit_seen[0] != expected)
+        fail($sformatf("%s: rx_credit of port 0 is %0d two link cycles after the last word", what, rx_credit_seen[0]));
+    endtask
+
+    // Fill port 0's Rx buffer behind a stalled m_axis with 66 and 58 beats, leaving 132 free, exactly two
+    // maximum-size packets, then one beat more
+    task automatic rx_credit_edge();
+      int edge_packet;
+      real start;
+      note("Rx credit edge: port 0 takes 264 and 232 words, then 4 more, behind a stalled m_axis");
+      stall_upstream();
+      void'(device_packet(0, 264, TYPE_DP, ADDRESS_BULK_DATA));
+      edge_packet = device_packet(0, 232, TYPE_DP, ADDRESS_BULK_DATA);
+      credit_after(edge_packet, 1'b1, "Rx credit edge with 132 beats free");
+      edge_packet = device_packet(0, 4, TYPE_DP, ADDRESS_BULK_DATA);
+      credit_after(edge_packet, 1'b0, "Rx credit edge with 131 beats free");
+      start = now_ns();
+      while (now_ns() - start < 300.0 && !rx_credit_seen[0]) core_cycles(4);
+      if (rx_credit_seen[0]) fail("Rx credit edge: rx_credit of port 0 rose with 131 beats free");
+      release_upstream();
+      wait_idle(20000.0, "Rx credit edge");
+      note("Rx credit edge: credit held at 131 beats free and given at 132");
     endtask
 
     task automatic test_timeouts();
@@ -1112,7 +1146,10 @@ package rpm_tb_runs;
       note("link cases: port 6's link resets inside an Rx packet while the switch reads four packets from its Rx buffer");
       upstream_always_ready = 1'b0;
       upstream_ready_mode = READY_HELD_LOW;
-      foreach (read_out[index]) read_out[index] = device_packet(6, (index == 3) ? 232 : 264, TYPE_DP, ADDRESS_BULK_DATA);
+
+      // Leave 124 beats behind the first packet, so that the fifth starts with two maximum-size packets free
+      foreach (read_out[index])
+        read_out[index] = device_packet(6, (index == 2) ? 228 : (index == 3) ? 4 : 264, TYPE_DP, ADDRESS_BULK_DATA);
       start = now_ns();
       while (rx_state[read_out[3]] != RX_SENT && now_ns() - start < 5000.0) core_cycles(8);
       cut_in_read = device_packet(6, 264, TYPE_DP, ADDRESS_BULK_DATA);
@@ -1493,6 +1530,7 @@ package rpm_tb_runs;
     task automatic run(string name);
       case (name)
         "workload": test_workload();
+        "rx_credit_edge": rx_credit_edge();
         "resets": test_resets();
         "reset_cases": test_reset_cases();
         "tags": test_tags();
diff --git a/tests/test_model.py b/tests/test_model.py
index 7f9cf9f..2c85f15 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -368,10 +368,10 @@ def test_matching_kinds():
 def test_rx_credit_thresholds():
     model = RpmModel()
     model.up_stall()
-    for _ in range(2):
-        model.rx_packet(0, 264)
-    assert model.rx_credit(0)
     model.rx_packet(0, 264)
+    model.rx_packet(0, 232)
+    assert model.rx_credit(0)
+    model.rx_packet(0, 1)
     assert not model.rx_credit(0)
     with pytest.raises(ProtocolError):
         model.rx_start(0, 4)
@@ -383,8 +383,7 @@ def test_rx_credit_thresholds():
     assert model.rx_credit(0)
     model.rx_packet(0, 1)
     assert not model.rx_credit(0)
-    for _ in range(2):
-        model.rx_packet(1, 264)
+    model.rx_packet(1, 264)
     model.rx_start(1, 4)
     assert not model.rx_credit(1)
     model.rx_end(1)
diff --git a/tb/slice/rpm_slice_tb.sv b/tb/slice/rpm_slice_tb.sv
--- a/tb/slice/rpm_slice_tb.sv
+++ b/tb/slice/rpm_slice_tb.sv
@@ -16,7 +16,8 @@
   localparam real LINK_PERIOD_NS = 3.2;
   localparam int LINK_RESET_CYCLES = 5;
   localparam int BUFFER_BEATS = 256;
-  localparam int RX_CREDIT_BEATS = 66;
+  // B0: rx_credit is withheld below two maximum-size packets of Rx space
+  localparam int RX_CREDIT_BEATS = 2 * RX_MAX_BEATS;
   localparam int RX_CREDIT_DESCS = 2;
 
   localparam logic [4:0] TYPE_TP = 5'h04;
@@ -1431,7 +1432,8 @@
     while (!txn_sent[id]) @(negedge core_clk);
 
     grant_paused[port] = 1'b1;
-    fill_rx(port, '{264, 264, 180});
+    // B0: 145 beats free, 13 over the two-packet credit threshold as A0 left 79
+    fill_rx(port, '{264, 180});
     #(300.0);
     bulk = new_request(port, 1024, 7'(70 + port), 4'(9), 1'b1, ANSWER_NONE, 0);
     dn_queue[port].push_back(bulk);
@@ -1549,14 +1551,14 @@
     quiet_port(port, 20000.0);
     grant_paused[port] = 1'b1;
 
-    // Leave exactly 66 beats free, then 65
-    fill_rx(port, '{264, 264, 232});
+    // Leave exactly 132 beats free, then 131
+    fill_rx(port, '{264, 232});
     repeat (2) @(negedge link_clk[port]);
-    expect_credit(port, 1'b1, 60, "with 66 beats free");
+    expect_credit(port, 1'b1, 60, "with 132 beats free");
     last = new_rx(port, 4, TYPE_DP, 4'd0, 7'(UNKNOWN_DEVICE + 4), 4'd0, 1'b0, $realtime);
     while (rx_state[last] != RX_SENT) @(negedge link_clk[port]);
     repeat (2) @(negedge link_clk[port]);
-    expect_credit(port, 1'b0, 120, "with 65 beats free");
+    expect_credit(port, 1'b0, 120, "with 131 beats free");
     grant_paused[port] = 1'b0;
     wait_credit(port, 1000.0, "after the buffer was read");
     quiet_port(port, 20000.0);
