diff --git a/model/test_model.py b/model/test_model.py
index 5c910e7..4a48edb 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -7,8 +7,9 @@ import unittest
 
 from thrift_bf_model import (ADDR_CONFIG, ADDR_FRAME_COUNT, ADDR_ID,
                              ADDR_STATUS, BEAMS, ID_DEEP_HISTORY, ID_VALUE,
-                             RESET, SET_BEATS, ThriftBfModel, coefficient_word,
-                             round_half_away, split_sets, stave_word)
+                             RESET, SET_BEATS, STATUS_STALL, ThriftBfModel,
+                             coefficient_word, round_half_away, split_sets,
+                             stave_word)
 
 
 def single_stave_set(stave, row0, row1=0):
@@ -202,6 +203,7 @@ class Registers(unittest.TestCase):
 
     def test_values_after_reset(self):
         model = ThriftBfModel(lanes=4)
+        self.assertEqual(ID_VALUE, 0x54424602)
         self.assertEqual(model.read_register(ADDR_ID), ID_VALUE)
         self.assertEqual(model.read_register(ADDR_CONFIG), 4)
         self.assertEqual(model.read_register(ADDR_STATUS), 0)
@@ -253,6 +255,29 @@ class Registers(unittest.TestCase):
         model.write_register(ADDR_STATUS, 3, framing_error=True)
         self.assertEqual(model.read_register(ADDR_STATUS), 1)
 
+    # STALL is bit 3 and clears only on a write of 1 to that bit
+    def test_stall_write_one_to_clear(self):
+        model = ThriftBfModel()
+        model.flag_stall()
+        self.assertEqual(STATUS_STALL, 0x8)
+        self.assertEqual(model.read_register(ADDR_STATUS), 8)
+        for data in (0, 3, 4, 0xFFFFFFF7):
+            model.write_register(ADDR_STATUS, data)
+            self.assertEqual(model.read_register(ADDR_STATUS), 8)
+        for address in (0x00, 0x03, 0x06, 0x82):
+            model.write_register(address, 8)
+        self.assertEqual(model.read_register(ADDR_STATUS), 8)
+        model.flag_framing()
+        model.write_register(ADDR_STATUS, 8)
+        self.assertEqual(model.read_register(ADDR_STATUS), 1)
+
+    def test_stall_set_while_cleared(self):
+        model = ThriftBfModel()
+        model.flag_stall()
+        model.write_register(coefficient_address(0, 0), coefficient_word(31, 1, 0))
+        model.write_register(ADDR_STATUS, 0xA, stall=True)
+        self.assertEqual(model.read_register(ADDR_STATUS), 8)
+
     def test_frame_count_wraps(self):
         model = ThriftBfModel()
         model.frame_count = 0xFFFFFFFF
@@ -264,6 +289,7 @@ class Registers(unittest.TestCase):
     def test_reset_clears_registers(self):
         model = ThriftBfModel()
         model.flag_framing()
+        model.flag_stall()
         model.write_register(coefficient_address(0, 3), coefficient_word(5, 0, 99))
         model.frame([0] * SET_BEATS)
         model.reset()
diff --git a/model/thrift_bf_model.py b/model/thrift_bf_model.py
index 1484a93..e81cb9f 100644
--- a/model/thrift_bf_model.py
+++ b/model/thrift_bf_model.py
@@ -19,10 +19,11 @@ ADDR_ID = 0x00
 ADDR_CONFIG = 0x01
 ADDR_STATUS = 0x02
 ADDR_FRAME_COUNT = 0x03
-ID_VALUE = 0x54424601
+ID_VALUE = 0x54424602
 ID_DEEP_HISTORY = 0x54424603
 STATUS_FRAMING = 0x1
 STATUS_COEF_RANGE = 0x2
+STATUS_STALL = 0x8
 CONFIG_HISTORY_SHIFT = 8
 
 BEAM_MAX = (1 << 23) - 1
@@ -73,6 +74,7 @@ class ThriftBfModel:
         self.newest = self.depth - 1
         self.coef_range = False
         self.framing = False
+        self.stall = False
         self.frame_count = 0
         self.saturated = False
 
@@ -108,13 +110,15 @@ class ThriftBfModel:
         if address == ADDR_CONFIG:
             return self.lanes | self.history_field << CONFIG_HISTORY_SHIFT
         if address == ADDR_STATUS:
-            return (STATUS_FRAMING if self.framing else 0) | (STATUS_COEF_RANGE if self.coef_range else 0)
+            return ((STATUS_FRAMING if self.framing else 0) | (STATUS_COEF_RANGE if self.coef_range else 0)
+                    | (STATUS_STALL if self.stall else 0))
         if address == ADDR_FRAME_COUNT:
             return self.frame_count
         return 0
 
-    # A framing error in the same cycle as a STATUS write leaves FRAMING set
-    def write_register(self, address, data, framing_error=False):
+    # A framing error or a waiting beat in the same cycle as a STATUS write
+    # leaves FRAMING or STALL set
+    def write_register(self, address, data, framing_error=False, stall=False):
         if COEF_BASE <= address < COEF_BASE + COEF_WORDS:
             self.write_coefficient(address, data)
         elif address == ADDR_STATUS:
@@ -122,12 +126,20 @@ class ThriftBfModel:
                 self.framing = False
             if data & STATUS_COEF_RANGE:
                 self.coef_range = False
+            if data & STATUS_STALL:
+                self.stall = False
         if framing_error:
             self.framing = True
+        if stall:
+            self.stall = True
 
     def flag_framing(self):
         self.framing = True
 
+    # A stave beat waited on stave_tready low after the bank clear
+    def flag_stall(self):
+        self.stall = True
+
     # Delay banks
 
     @property
diff --git a/tests/reset_edge/reset_edge_checks.sv b/tests/reset_edge/reset_edge_checks.sv
index 117f425..424d285 100644
--- a/tests/reset_edge/reset_edge_checks.sv
+++ b/tests/reset_edge/reset_edge_checks.sv
@@ -14,12 +14,14 @@ package reset_edge_results;
   localparam int MAX_PRINTED = 4;
 
   // Index 1 to 7 stands for P1 to P7. A window counts a reset that met the
-  // state in which its property can be broken. busy_windows counts the P4
-  // windows in which the read data register's input showed BUSY high.
+  // state in which its property can be broken. busy_windows and
+  // stall_windows count the P4 windows in which the read data register's
+  // input showed BUSY or STALL high.
   int checked    [PROPERTIES + 1];
   int violations [PROPERTIES + 1];
   int windows    [PROPERTIES + 1];
   int busy_windows;
+  int stall_windows;
 
   // Falls of the sequencer's frame state (BUSY), the last one at busy_fall_at
   int      busy_falls   = 0;
@@ -209,9 +211,11 @@ module reset_edge_port_check #(
   // Read value sources (P4)
   // ---------------------------------------------------------------------------
 
-  // BUSY is judged where the read data register takes it, while STATUS is
-  // addressed, because its source is named differently across releases.
-  reset_edge_watch #(4, 1,  "read_value[2] (BUSY)") u_busy (clk, access_address == 8'h02, read_value[2]);
+  // BUSY and STALL are judged where the read data register takes them,
+  // while STATUS is addressed, because their sources are named differently
+  // across releases.
+  reset_edge_watch #(4, 1,  "read_value[2] (BUSY)")  u_busy  (clk, access_address == 8'h02, read_value[2]);
+  reset_edge_watch #(4, 1,  "read_value[3] (STALL)") u_stall (clk, access_address == 8'h02, read_value[3]);
   reset_edge_watch #(4, 1,  "framing_q")     u_framing     (clk, 1'b1, framing_q);
   reset_edge_watch #(4, 1,  "coef_range_q")  u_coef_range  (clk, 1'b1, coef_range_q);
   reset_edge_watch #(4, 32, "frame_count_q") u_frame_count (clk, 1'b1, frame_count_q);
@@ -351,6 +355,7 @@ module reset_edge_port_check #(
   logic settled_read;
   logic settled_status;
   logic settled_status_busy;
+  logic settled_status_stall;
 
   always @(posedge clk) begin
     #1ps;
@@ -359,6 +364,7 @@ module reset_edge_port_check #(
     settled_read        = (apply & ~access_write) === 1'b1;
     settled_status      = (framing_q | coef_range_q | (|frame_count_q)) === 1'b1;
     settled_status_busy = (access_address == 8'h02 && read_value[2]) === 1'b1;
+    settled_status_stall = (access_address == 8'h02 && read_value[3]) === 1'b1;
   end
 
   always @(negedge reg_rst_n) begin
@@ -372,8 +378,9 @@ module reset_edge_port_check #(
   always @(negedge rst_n) begin
     if ($realtime > 0) begin
       windows[3]   += settled_read;
-      windows[4]   += settled_status | settled_status_busy;
-      busy_windows += settled_status_busy;
+      windows[4]    += settled_status | settled_status_busy | settled_status_stall;
+      busy_windows  += settled_status_busy;
+      stall_windows += settled_status_stall;
     end
   end
 
diff --git a/tests/reset_edge/reset_edge_tb.sv b/tests/reset_edge/reset_edge_tb.sv
index 976d1d9..9214861 100644
--- a/tests/reset_edge/reset_edge_tb.sv
+++ b/tests/reset_edge/reset_edge_tb.sv
@@ -794,19 +794,22 @@ module reset_edge_tb;
   // Sequence
   // ---------------------------------------------------------------------------
 
-  // A count of windows in more_windows must also be above zero
+  // Counts of windows in more_windows and other_windows must also be above
+  // zero
   function automatic void report(int number, string checked_text, string window_text,
-                                 int more_windows = -1, string more_text = "");
+                                 int more_windows = -1, string more_text = "",
+                                 int other_windows = -1, string other_text = "");
     string verdict;
     if (violations[number] > 0)
       verdict = $sformatf("FAIL (%0d events)", violations[number]);
-    else if (windows[number] == 0 || more_windows == 0)
+    else if (windows[number] == 0 || more_windows == 0 || other_windows == 0)
       verdict = "FAIL (no reset met its window)";
     else
       verdict = "ok";
-    $display("reset edge P%0d %s  %0d %s, %0d %s%s", number, verdict,
+    $display("reset edge P%0d %s  %0d %s, %0d %s%s%s", number, verdict,
              checked[number], checked_text, windows[number], window_text,
-             more_windows < 0 ? "" : $sformatf(", %0d %s", more_windows, more_text));
+             more_windows < 0 ? "" : $sformatf(", %0d %s", more_windows, more_text),
+             other_windows < 0 ? "" : $sformatf(", %0d %s", other_windows, other_text));
     if (verdict != "ok")
       problems.push_back($sformatf("P%0d", number));
   endfunction
@@ -1057,6 +1060,22 @@ module reset_edge_tb;
       wait_clear("rst_n in mid-frame");
     end
 
+    // rst_n alone in mid-frame with STALL set, after a STATUS read. Beat 0
+    // of the next set follows the set with no idle cycle and waits while
+    // the frame starts.
+    for (int trial = 0; trial < BUSY_TRIALS; trial++) begin
+      send_set(BEATS);
+      send_beat(32'h0, 1'b0);
+      reg_access(1'b0, ADDR_STATUS, '0, "STATUS read with STALL set");
+      if (read_data[3] !== 1'b1)
+        problems.push_back($sformatf("STALL reads %b after a beat waited for the frame", read_data[3]));
+      before_edge(ready_edge + WRITE_AFTER, BUSY_LEAD[trial], "rst_n trial with STALL set");
+      $display("trial rst_n %0.1f ns before a clk edge in mid-frame, STALL set and STATUS read last, at %0.3f ns",
+               BUSY_LEAD[trial], $realtime);
+      compute_reset();
+      wait_clear("rst_n with STALL set");
+    end
+
     // rst_n alone while a COEF write waits for the frame end
     reg_access(1'b1, ADDR_COEF, coef_old, "COEF write of the old delay");
     start_frame(frame_end);
@@ -1100,7 +1119,8 @@ module reset_edge_tb;
     report(2, "handshake changes checked", "request resets during an access");
     report(3, "read enable changes checked", "resets during a read");
     report(4, "status and count changes checked", "compute resets with a source set",
-           busy_windows, "with BUSY high under a STATUS read");
+           busy_windows, "with BUSY high under a STATUS read",
+           stall_windows, "with STALL high under a STATUS read");
     report(5, "copies checked", "copies after a request reset");
     report(6, "reg_clk edges in request reset checked", "with other values on the port");
     report(7, "STATUS reads checked", "resets while a beat is taken",
diff --git a/tests/xcheck/xcheck_tb.sv b/tests/xcheck/xcheck_tb.sv
index 5662712..591fbf1 100644
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -19,7 +19,7 @@ module xcheck_tb;
   localparam int          SECTOR_OFFSET = 8;
   localparam int          MAX_PRINTED   = 10;
   localparam real         SETUP_NS      = 40000.0;
-  localparam logic [31:0] ID_VALUE      = 32'h5442_4601;
+  localparam logic [31:0] ID_VALUE      = 32'h5442_4602;
   localparam logic [31:0] ID_DEEP       = 32'h5442_4603;
   localparam logic [7:0]  ADDR_ID       = 8'h00;
   localparam logic [7:0]  ADDR_CONFIG   = 8'h01;
