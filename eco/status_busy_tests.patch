--- a/design.json
+++ b/design.json
@@ -39,7 +39,7 @@
       "+test=reg_phase",
       "+test=reg_reset",
       "+test=reg_reset_edge",
-      "+test=rst_reset",
+      "+test=rst_reset,status_reset",
       "+test=limits",
       "+test=registers"
     ]
--- a/tb/thrift_bf_tb.sv
+++ b/tb/thrift_bf_tb.sv
@@ -2341,6 +2341,176 @@
   endtask
 
   // ===========================================================================
+  // Test: status_reset
+  // ===========================================================================
+
+  // Raises a read that the compute side applies at clk edge apply_edge. The
+  // request is captured phase ns after edge apply_edge - 4, and the request
+  // synchronizer, the access copy and the read data register take one edge
+  // each. Called at a drive point, at least two reg_clk cycles before the
+  // capture.
+  task automatic raise_read_at(logic [7:0] addr, longint apply_edge, real phase);
+    real capture_time;
+    real rise;
+
+    capture_time = edge_time(apply_edge - 4) + phase;
+    do begin
+      @(posedge reg_clk);
+      rise = $realtime;
+    end while (rise + 2.0 * REG_PERIOD <= capture_time);
+    if (rise + REG_PERIOD > capture_time) begin
+      fail($sformatf("read of %h for edge %0d raised too late", addr, apply_edge));
+      finish_bench();
+    end
+    #(REG_DRIVE);
+    reg_stretch = capture_time - rise - REG_PERIOD;
+    reg_addr = addr;
+    reg_we = 1'b0;
+    reg_wdata = '0;
+    reg_req = 1'b1;
+    reg_reading = 1'b1;
+    reg_raise_cycle = cycle;
+  endtask
+
+  task automatic finish_read(output logic [31:0] data);
+    bit seen;
+    reg_wait_ack(seen);
+    data = reg_rdata;
+    reg_lower();
+    reg_wait_ack_low();
+  endtask
+
+  // A STATUS or FRAME_COUNT read is applied at edge T, some 80 edges into
+  // a frame, with both sticky bits set. rst_n falls lead ns before edge
+  // T + step, the first edge in reset. BUSY must read as before the reset
+  // for step 0 or later and 0 for step -1 or earlier. FRAMING and COEF_RANGE
+  // read both as before or both cleared, and so does FRAME_COUNT.
+  task automatic status_reset_trial(logic [7:0] addr, int step, real lead);
+    longint      apply_edge;
+    real         fall_time;
+    logic [31:0] previous;
+    logic [31:0] data;
+    string       label;
+
+    label = $sformatf("read of %h with rst_n %0.2f ns before edge T%s%0d", addr, lead,
+                      step < 0 ? "-" : "+", step < 0 ? -step : step);
+
+    // Both sticky bits, and a frame counted for FRAME_COUNT
+    make_random_set(40);
+    send_set(40, 5, 6);
+    coef_write(9, coef_word(31, 5, 9), 0);
+    if (addr == ADDR_FRAMES) begin
+      make_random_set(41);
+      send_sets(41, 1);
+      wait_idle();
+    end
+
+    // BUSY stays low until the set is complete
+    make_random_set(42);
+    queue_beats(42, 0, BEATS - 1, BEATS - 1);
+    wait_staves();
+    status_expect($sformatf("%s: STATUS with the set one beat short", label), 0);
+    queue_beats(42, BEATS - 1, 1, BEATS - 1);
+    wait_staves();
+    status_expect($sformatf("%s: STATUS with the frame running", label), 1);
+    // The running frame's set is already counted in sets_total
+    if (addr == ADDR_STATUS)
+      previous = {29'b0, 1'b1, expect_coef_range, expect_framing};
+    else
+      previous = 32'(sets_total - 1);
+
+    // The read and the reset
+    drive_edge();
+    apply_edge = cycle + 40;
+    fall_time = edge_time(apply_edge + longint'(step)) - lead;
+    raise_read_at(addr, apply_edge, 0.4 * period_ns);
+    fork
+      finish_read(data);
+      begin
+        #(fall_time - $realtime);
+        rst_n = 1'b0;
+        wait_cycles(8);
+        release_rst_n();
+      end
+    join
+    note($sformatf("%s: %h, %h before the reset", label, data, previous));
+
+    if (addr == ADDR_STATUS) begin
+      if (data[2] !== (step >= 0))
+        fail($sformatf("%s: BUSY reads %b, expected %b", label, data[2], step >= 0));
+      if (data[1:0] !== previous[1:0] && data[1:0] !== 2'b00)
+        fail($sformatf("%s: FRAMING and COEF_RANGE read %b, neither %b nor cleared",
+                       label, data[1:0], previous[1:0]));
+      if (data[31:3] !== '0)
+        fail($sformatf("%s: bits 31 to 3 read %h", label, data[31:3]));
+    end else if (data !== previous && data !== 32'h0) begin
+      fail($sformatf("%s: FRAME_COUNT reads %h, neither %h nor zero", label, data, previous));
+    end
+    wait_bank_clear();
+    status_expect($sformatf("%s: STATUS after the reset", label), 0);
+  endtask
+
+  // A read applied at edge F + step, where the frame state falls at edge F,
+  // the end of a lone frame. STATUS follows the frame state one clk edge
+  // later, so a read applied at F + 1 still returns BUSY high.
+  task automatic frame_end_trial(int step);
+    longint      rise;
+    longint      end_edge;
+    logic [31:0] data;
+    string       label;
+
+    label = $sformatf("STATUS read applied at edge F%s%0d of a frame end", step < 0 ? "-" : "+",
+                      step < 0 ? -step : step);
+    make_random_set(43);
+    send_set_marked(43, rise);
+    end_edge = rise - 16 + longint'(frame_length);
+    wait_until_cycle(end_edge - 40);
+    raise_read_at(ADDR_STATUS, end_edge + longint'(step), 0.4 * period_ns);
+    finish_read(data);
+    note($sformatf("%s: %h", label, data));
+    if (data !== {29'b0, step <= 1, expect_coef_range, expect_framing})
+      fail($sformatf("%s: %h, expected BUSY %b", label, data, step <= 1));
+    wait_idle();
+  endtask
+
+  task automatic test_status_reset();
+    real leads [5];
+    int  steps [4];
+
+    // An earlier test of the same run may leave test mode on
+    if (test_mode) begin
+      rst_n = 1'b0;
+      reg_rst_n = 1'b0;
+      reg_drop();
+      reg_reading = 1'b0;
+      wait_cycles(4);
+      test_mode = 1'b0;
+      wait_cycles(4);
+      release_rst_n();
+      reg_edge();
+      reg_rst_n = 1'b1;
+      wait_bank_clear();
+    end
+
+    // rst_n at five phases in each of the four cycles around the apply edge
+    leads = '{0.05, 0.25 * period_ns, 0.5 * period_ns, 0.75 * period_ns, period_ns - 0.05};
+    steps = '{-2, -1, 0, 1};
+    foreach (steps[i])
+      foreach (leads[j])
+        status_reset_trial(ADDR_STATUS, steps[i], leads[j]);
+    foreach (steps[i]) begin
+      status_reset_trial(ADDR_FRAMES, steps[i], 0.05);
+      status_reset_trial(ADDR_FRAMES, steps[i], 0.5 * period_ns);
+    end
+
+    // BUSY one edge behind the frame state
+    for (int step = -1; step <= 2; step++)
+      frame_end_trial(step);
+    status_expect("STATUS after the frame end reads", 0);
+    check_frame_count("FRAME_COUNT after the frame end reads");
+  endtask
+
+  // ===========================================================================
   // Test: limits
   // ===========================================================================
 
@@ -2662,12 +2832,42 @@
   // Run selection
   // ===========================================================================
 
-  // Each run has its own process, started once the bench is up.
+  // Each test has its own process, started once the bench is up. A run
+  // may name several tests, separated by commas, which follow each other.
   bit bench_ready = 1'b0;
   int run_id      = 0;
+  int run_ids [$];
+
+  task automatic next_test();
+    void'(run_ids.pop_front());
+    if (run_ids.size() == 0)
+      finish_bench();
+    run_id = run_ids[0];
+  endtask
+
+  function automatic int test_id(string name);
+    case (name)
+      "workload":       return 1;
+      "vectors":        return 2;
+      "random":         return 3;
+      "backpressure":   return 4;
+      "tlast_reset":    return 5;
+      "coef_timing":    return 6;
+      "reg_phase":      return 7;
+      "reg_reset":      return 8;
+      "rst_reset":      return 9;
+      "limits":         return 10;
+      "registers":      return 11;
+      "reg_reset_edge": return 12;
+      "status_reset":   return 13;
+      default:          return 0;
+    endcase
+  endfunction
 
   initial begin
-    int seed;
+    int    seed;
+    int    first;
+    string name;
     for (int i = 0; i < BEAMS; i++) begin
       beam_checks[i] = 0;
       beam_faults[i] = 0;
@@ -2679,39 +2879,35 @@
     seed_random(seed);
     model_reset();
     $display("RUN test=%s seed=%0d", test_name, seed);
-    case (test_name)
-      "workload":       run_id = 1;
-      "vectors":        run_id = 2;
-      "random":         run_id = 3;
-      "backpressure":   run_id = 4;
-      "tlast_reset":    run_id = 5;
-      "coef_timing":    run_id = 6;
-      "reg_phase":      run_id = 7;
-      "reg_reset":      run_id = 8;
-      "rst_reset":      run_id = 9;
-      "limits":         run_id = 10;
-      "registers":      run_id = 11;
-      "reg_reset_edge": run_id = 12;
-      default: begin
-        fail($sformatf("unknown run '%s'", test_name));
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++) begin
+      if (i < test_name.len() && test_name[i] != ",")
+        continue;
+      name = test_name.substr(first, i - 1);
+      first = i + 1;
+      if (test_id(name) == 0 || test_id(name) inside {run_ids}) begin
+        fail($sformatf("unknown or repeated test '%s' in run '%s'", name, test_name));
         finish_bench();
       end
-    endcase
+      run_ids.push_back(test_id(name));
+    end
     bench_start();
+    run_id = run_ids[0];
     bench_ready = 1'b1;
   end
 
-  initial begin wait (bench_ready && run_id == 1);  test_workload(); finish_bench(); end
-  initial begin wait (bench_ready && run_id == 2);  test_vectors(); finish_bench(); end
-  initial begin wait (bench_ready && run_id == 3);  test_random(); finish_bench(); end
-  initial begin wait (bench_ready && run_id == 4);  test_backpressure(); finish_bench(); end
-  initial begin wait (bench_ready && run_id == 5);  test_tlast_reset(); finish_bench(); end
-  initial begin wait (bench_ready && run_id == 6);  test_coef_timing(); finish_bench(); end
-  initial begin wait (bench_ready && run_id == 7);  test_reg_phase(); finish_bench(); end
-  initial begin wait (bench_ready && run_id == 8);  test_reg_reset(); finish_bench(); end
-  initial begin wait (bench_ready && run_id == 9);  test_rst_reset(); finish_bench(); end
-  initial begin wait (bench_ready && run_id == 10); test_limits(); finish_bench(); end
-  initial begin wait (bench_ready && run_id == 11); test_registers(); finish_bench(); end
-  initial begin wait (bench_ready && run_id == 12); test_reg_reset_edge(); finish_bench(); end
+  initial begin wait (bench_ready && run_id == 1);  test_workload(); next_test(); end
+  initial begin wait (bench_ready && run_id == 2);  test_vectors(); next_test(); end
+  initial begin wait (bench_ready && run_id == 3);  test_random(); next_test(); end
+  initial begin wait (bench_ready && run_id == 4);  test_backpressure(); next_test(); end
+  initial begin wait (bench_ready && run_id == 5);  test_tlast_reset(); next_test(); end
+  initial begin wait (bench_ready && run_id == 6);  test_coef_timing(); next_test(); end
+  initial begin wait (bench_ready && run_id == 7);  test_reg_phase(); next_test(); end
+  initial begin wait (bench_ready && run_id == 8);  test_reg_reset(); next_test(); end
+  initial begin wait (bench_ready && run_id == 9);  test_rst_reset(); next_test(); end
+  initial begin wait (bench_ready && run_id == 10); test_limits(); next_test(); end
+  initial begin wait (bench_ready && run_id == 11); test_registers(); next_test(); end
+  initial begin wait (bench_ready && run_id == 12); test_reg_reset_edge(); next_test(); end
+  initial begin wait (bench_ready && run_id == 13); test_status_reset(); next_test(); end
 
 endmodule
--- a/tests/reset_edge/reset_edge_checks.sv
+++ b/tests/reset_edge/reset_edge_checks.sv
@@ -14,10 +14,12 @@
   localparam int MAX_PRINTED = 4;
 
   // Index 1 to 6 stands for P1 to P6. A window counts a reset that met the
-  // state in which its property can be broken.
+  // state in which its property can be broken. busy_windows counts the P4
+  // windows in which the read data register's input showed BUSY high.
   int checked    [PROPERTIES + 1];
   int violations [PROPERTIES + 1];
   int windows    [PROPERTIES + 1];
+  int busy_windows;
 
   // Falls of the sequencer's frame state (BUSY), the last one at busy_fall_at
   int      busy_falls   = 0;
@@ -156,6 +158,8 @@
   input logic        coef_pending,
   input logic        access_write,
   input logic        read_enable,
+  input logic [7:0]  access_address,
+  input logic [31:0] read_value,
   input logic        framing_q,
   input logic        coef_range_q,
   input logic [31:0] frame_count_q
@@ -183,6 +187,9 @@
   // Read value sources (P4)
   // ---------------------------------------------------------------------------
 
+  // BUSY is judged where the read data register takes it, while STATUS is
+  // addressed, because its source is named differently across releases.
+  reset_edge_watch #(4, 1,  "read_value[2] (BUSY)") u_busy (clk, access_address == 8'h02, read_value[2]);
   reset_edge_watch #(4, 1,  "framing_q")     u_framing     (clk, 1'b1, framing_q);
   reset_edge_watch #(4, 1,  "coef_range_q")  u_coef_range  (clk, 1'b1, coef_range_q);
   reset_edge_watch #(4, 32, "frame_count_q") u_frame_count (clk, 1'b1, frame_count_q);
@@ -293,13 +300,15 @@
   logic settled_busy;
   logic settled_read;
   logic settled_status;
+  logic settled_status_busy;
 
   always @(posedge clk) begin
     #1ps;
-    settled_write  = coef_pending === 1'b1;
-    settled_busy   = (pending_q | ack_level_q | request_seen) === 1'b1;
-    settled_read   = (apply & ~access_write) === 1'b1;
-    settled_status = (framing_q | coef_range_q | (|frame_count_q)) === 1'b1;
+    settled_write       = coef_pending === 1'b1;
+    settled_busy        = (pending_q | ack_level_q | request_seen) === 1'b1;
+    settled_read        = (apply & ~access_write) === 1'b1;
+    settled_status      = (framing_q | coef_range_q | (|frame_count_q)) === 1'b1;
+    settled_status_busy = (access_address == 8'h02 && read_value[2]) === 1'b1;
   end
 
   always @(negedge reg_rst_n) begin
@@ -312,8 +321,9 @@
 
   always @(negedge rst_n) begin
     if ($realtime > 0) begin
-      windows[3] += settled_read;
-      windows[4] += settled_status;
+      windows[3]   += settled_read;
+      windows[4]   += settled_status | settled_status_busy;
+      busy_windows += settled_status_busy;
     end
   end
 
@@ -331,28 +341,30 @@
 );
 
 bind reg_port reset_edge_port_check u_reset_edge_check (
-  .clk           (clk),
-  .rst_n         (rst_n),
-  .reg_clk       (reg_clk),
-  .reg_rst_n     (reg_rst_n),
-  .reg_we        (reg_we),
-  .reg_addr      (reg_addr),
-  .reg_wdata     (reg_wdata),
-  .request_q     (request_q),
-  .hold_enable   (u_hold_gate.enable),
-  .address_q     (address_q),
-  .write_q       (write_q),
-  .data_q        (data_q),
-  .take_clk      (take_clk),
-  .busy          (busy),
-  .request_seen  (request_seen),
-  .pending_q     (pending_q),
-  .ack_level_q   (ack_level_q),
-  .apply         (apply),
-  .coef_pending  (coef_pending),
-  .access_write  (access_write),
-  .read_enable   (u_read_data_gate.enable),
-  .framing_q     (framing_q),
-  .coef_range_q  (coef_range_q),
-  .frame_count_q (frame_count_q)
+  .clk            (clk),
+  .rst_n          (rst_n),
+  .reg_clk        (reg_clk),
+  .reg_rst_n      (reg_rst_n),
+  .reg_we         (reg_we),
+  .reg_addr       (reg_addr),
+  .reg_wdata      (reg_wdata),
+  .request_q      (request_q),
+  .hold_enable    (u_hold_gate.enable),
+  .address_q      (address_q),
+  .write_q        (write_q),
+  .data_q         (data_q),
+  .take_clk       (take_clk),
+  .busy           (busy),
+  .request_seen   (request_seen),
+  .pending_q      (pending_q),
+  .ack_level_q    (ack_level_q),
+  .apply          (apply),
+  .coef_pending   (coef_pending),
+  .access_write   (access_write),
+  .read_enable    (u_read_data_gate.enable),
+  .access_address (access_address),
+  .read_value     (read_value),
+  .framing_q      (framing_q),
+  .coef_range_q   (coef_range_q),
+  .frame_count_q  (frame_count_q)
 );
--- a/tests/reset_edge/reset_edge_tb.sv
+++ b/tests/reset_edge/reset_edge_tb.sv
@@ -47,6 +47,11 @@
   localparam int          TRIAL_EDGE [TRIALS] = '{-1, 0, 0, 0, 1, 1, 1, 2};
   localparam real         TRIAL_LEAD [TRIALS] = '{0.3, 0.1, 0.3, 0.6, 0.1, 0.3, 0.6, 0.3};
 
+  // rst_n trials in mid-frame with STATUS addressed: lead in ns before a
+  // clk edge
+  localparam int          BUSY_TRIALS = 2;
+  localparam real         BUSY_LEAD [BUSY_TRIALS] = '{0.3, 4.0};
+
   // reg_rst_n trials with reg_req high: lead in ns before the reg_clk edge
   // that follows a capture, negative after it
   localparam int          BUS_TRIALS = 4;
@@ -323,16 +328,19 @@
   // Sequence
   // ---------------------------------------------------------------------------
 
-  function automatic void report(int number, string checked_text, string window_text);
+  // A count of windows in more_windows must also be above zero
+  function automatic void report(int number, string checked_text, string window_text,
+                                 int more_windows = -1, string more_text = "");
     string verdict;
     if (violations[number] > 0)
       verdict = $sformatf("FAIL (%0d events)", violations[number]);
-    else if (windows[number] == 0)
+    else if (windows[number] == 0 || more_windows == 0)
       verdict = "FAIL (no reset met its window)";
     else
       verdict = "ok";
-    $display("reset edge P%0d %s  %0d %s, %0d %s", number, verdict,
-             checked[number], checked_text, windows[number], window_text);
+    $display("reset edge P%0d %s  %0d %s, %0d %s%s", number, verdict,
+             checked[number], checked_text, windows[number], window_text,
+             more_windows < 0 ? "" : $sformatf(", %0d %s", more_windows, more_text));
     if (verdict != "ok")
       problems.push_back($sformatf("P%0d", number));
   endfunction
@@ -478,6 +486,18 @@
       join
     end
 
+    // rst_n alone in mid-frame after a STATUS read, so that the read data
+    // register's input shows BUSY when the reset stops the frame
+    for (int trial = 0; trial < BUSY_TRIALS; trial++) begin
+      start_frame(frame_end);
+      reg_access(1'b0, ADDR_STATUS, '0, "STATUS read during a frame");
+      before_edge(ready_edge + WRITE_AFTER, BUSY_LEAD[trial], "rst_n trial in mid-frame");
+      $display("trial rst_n %0.1f ns before a clk edge in mid-frame, STATUS read last, at %0.3f ns",
+               BUSY_LEAD[trial], $realtime);
+      compute_reset();
+      wait_clear("rst_n in mid-frame");
+    end
+
     // rst_n alone while a COEF write waits for the frame end
     reg_access(1'b1, ADDR_COEF, COEF_OLD, "COEF write of delay 15");
     start_frame(frame_end);
@@ -513,7 +533,8 @@
     report(1, "enable changes checked", "request resets during a coefficient write");
     report(2, "handshake changes checked", "request resets during an access");
     report(3, "read enable changes checked", "resets during a read");
-    report(4, "status and count changes checked", "compute resets with a source set");
+    report(4, "status and count changes checked", "compute resets with a source set",
+           busy_windows, "with BUSY high under a STATUS read");
     report(5, "copies checked", "copies after a request reset");
     report(6, "reg_clk edges in request reset checked", "with other values on the port");
     if (problems.size() == 0) begin
