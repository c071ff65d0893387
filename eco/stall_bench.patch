diff --git a/tb/thrift_bf_tb.sv b/tb/thrift_bf_tb.sv
index 01f7014..f783b1d 100644
--- a/tb/thrift_bf_tb.sv
+++ b/tb/thrift_bf_tb.sv
@@ -10,7 +10,7 @@
   // Constants
   // ===========================================================================
 
-  localparam logic [31:0] ID_VALUE       = 32'h5442_4601;
+  localparam logic [31:0] ID_VALUE       = 32'h5442_4602;
   localparam logic [31:0] ID_DEEP        = 32'h5442_4603;
   localparam logic [7:0]  ADDR_ID        = 8'h00;
   localparam logic [7:0]  ADDR_CONFIG    = 8'h01;
@@ -21,6 +21,7 @@
   localparam logic [31:0] STATUS_FRAMING = 32'h1;
   localparam logic [31:0] STATUS_RANGE   = 32'h2;
   localparam logic [31:0] STATUS_BUSY    = 32'h4;
+  localparam logic [31:0] STATUS_STALL   = 32'h8;
   localparam logic [31:0] COEF_DELAY_15  = 32'h000f_05dc;
   localparam logic [31:0] COEF_DELAY_16  = 32'h0010_05dc;
 
@@ -30,6 +31,7 @@
   localparam int  MAX_HISTORY    = 64;
   localparam int  BANK_CHANNELS  = 16;
   localparam longint WRITE_DELAY     = 5;
+  localparam real    STAVE_PERIOD_NS = 20000.0;
   localparam int  SET_RING       = 2 * MAX_HISTORY;
   localparam int  MAX_SETS       = 128;
   localparam int  MAX_EPOCHS     = 64;
@@ -176,6 +178,11 @@
   bit          dropping          = 1'b0;
   bit          expect_framing    = 1'b0;
   bit          expect_coef_range = 1'b0;
+  bit          expect_stall      = 1'b0;
+  bit          stall_either      = 1'b0;
+  longint      stall_edge        = 0;
+  longint      stall_rise_edge   = 0;
+  longint      set_end_edge      = 0;
 
   logic [21:0] epoch_table    [MAX_EPOCHS][COEFS];
   int          epoch_first    [MAX_EPOCHS];
@@ -553,6 +560,8 @@
     dropping = 1'b0;
     expect_framing = 1'b0;
     expect_coef_range = 1'b0;
+    expect_stall = 1'b0;
+    stall_either = 1'b0;
     epoch_count = 1;
     epoch_first[0] = 0;
     for (int i = 0; i < coef_total; i++)
@@ -590,6 +599,7 @@
     end else if (beat_index == BEATS - 1) begin
       set_ring[sets_total % SET_RING] = beat_buffer;
       sets_total++;
+      set_end_edge = cycle + 1;
       beat_index = 0;
     end else begin
       beat_index++;
@@ -703,6 +713,17 @@
     end else if (judge) begin
       stave_monitor();
       beam_monitor();
+
+      // A beat waiting on stave_tready low sets STALL at the next edge, once
+      // stave_tready has risen after rst_n
+      if (stave_tvalid && !stave_tready && tready_seen) begin
+        if (!expect_stall || stall_either)
+          stall_rise_edge = cycle + 1;
+        expect_stall = 1'b1;
+        stall_either = 1'b0;
+        stall_edge = cycle + 1;
+      end
+
       // rst_n is released at the drive point, so edge 1 is the first edge
       // counted after rst_release_cycle.
       if (stave_tready && !tready_seen) begin
@@ -934,6 +955,24 @@
     wait_staves();
   endtask
 
+  // One set per stave period, its beats spread evenly over the period
+  task automatic send_sets_paced(int first, int count);
+    longint start;
+    longint stave_cycles;
+    stave_cycles = longint'($floor(STAVE_PERIOD_NS / period_ns));
+    if (stave_cycles <= longint'(frame_length))
+      fail($sformatf("a stave period of %0d clk cycles is not longer than a frame of %0d", stave_cycles,
+                     frame_length));
+    start = cycle;
+    for (int index = first; index < first + count; index++) begin
+      for (int beat = 0; beat < set_beats; beat++) begin
+        wait_until_cycle(start + longint'(index - first) * stave_cycles + longint'(beat) * stave_cycles / BEATS);
+        queue_beats(index, beat, 1, BEATS - 1);
+        wait_staves();
+      end
+    end
+  endtask
+
   task automatic abort_staves();
     stave_abort = 1'b1;
     wait_staves();
@@ -1093,21 +1132,34 @@
       fail($sformatf("%s: address %h reads %h, expected %h (mask %h)", what, addr, data, expected, mask));
   endtask
 
-  // busy: 0 or 1, or -1 when it may be either
+  // busy: 0 or 1, or -1 when it may be either. STALL set while the read
+  // was under way may read either way.
   task automatic status_expect(string what, int busy);
     logic [31:0] expected;
     logic [31:0] mask;
+    logic [31:0] data;
     expected = {29'b0, busy == 1, expect_coef_range, expect_framing};
     mask = busy < 0 ? ~STATUS_BUSY : '1;
-    reg_expect(ADDR_STATUS, expected, mask, what);
+    reg_read(ADDR_STATUS, data);
+    expected[3] = expect_stall;
+    if (stall_either || stall_rise_edge >= reg_raise_cycle)
+      mask[3] = 1'b0;
+    if ((data & mask) !== (expected & mask))
+      fail($sformatf("%s: address %h reads %h, expected %h (mask %h)", what, ADDR_STATUS, data, expected, mask));
   endtask
 
+  // STALL set while the write was under way may end either way, unless it
+  // was set again after the acknowledge
   task automatic status_clear(logic [31:0] bits);
     reg_write(ADDR_STATUS, bits);
     if (bits[0])
       expect_framing = 1'b0;
     if (bits[1])
       expect_coef_range = 1'b0;
+    if (bits[3] && stall_edge < reg_raise_cycle)
+      expect_stall = 1'b0;
+    else if (bits[3] && stall_edge <= reg_ack_cycle)
+      stall_either = 1'b1;
   endtask
 
   // ===========================================================================
@@ -2597,6 +2649,8 @@
         stave_quiet();
         wait_cycles(10);
         previous = STATUS_FRAMING | STATUS_RANGE;
+        if (expect_stall)
+          previous |= STATUS_STALL;
       end
       reg_raise(1'b0, address, '0);
       @(posedge reg_clk);
@@ -2684,12 +2738,14 @@
   // Test: status_reset
   // ===========================================================================
 
-  // Raises a read that the compute side applies at clk edge apply_edge. The
-  // request is captured phase ns after edge apply_edge - 4, and the request
-  // synchronizer, the access copy and the read data register take one edge
-  // each. Called at a drive point, at least two reg_clk cycles before the
+  // Raises an access that the compute side applies at clk edge apply_edge.
+  // The request is captured phase ns after edge apply_edge - 4, and the
+  // request synchronizer, the access copy and the read data register take
+  // one edge each. A write applies at the edge where a read would load its
+  // data. Called at a drive point, at least two reg_clk cycles before the
   // capture.
-  task automatic raise_read_at(logic [7:0] addr, longint apply_edge, real phase);
+  task automatic raise_access_at(bit write, logic [7:0] addr, logic [31:0] data, longint apply_edge,
+                                 real phase);
     real capture_time;
     real rise;
 
@@ -2699,7 +2755,7 @@
       rise = $realtime;
     end while (rise + 2.0 * REG_PERIOD <= capture_time);
     if (rise + REG_PERIOD > capture_time) begin
-      fail($sformatf("read of %h for edge %0d raised too late", addr, apply_edge));
+      fail($sformatf("%s of %h for edge %0d raised too late", write ? "write" : "read", addr, apply_edge));
       finish_bench();
     end
     #(REG_DRIVE);
@@ -2708,13 +2764,17 @@
     placed_edge = apply_edge - 4;
     placed_armed = 1'b1;
     reg_addr = addr;
-    reg_we = 1'b0;
-    reg_wdata = '0;
+    reg_we = write;
+    reg_wdata = data;
     reg_req = 1'b1;
-    reg_reading = 1'b1;
+    reg_reading = !write;
     reg_raise_cycle = cycle;
   endtask
 
+  task automatic raise_read_at(logic [7:0] addr, longint apply_edge, real phase);
+    raise_access_at(1'b0, addr, '0, apply_edge, phase);
+  endtask
+
   task automatic finish_read(output logic [31:0] data);
     bit seen;
     reg_wait_ack(seen);
@@ -2724,11 +2784,12 @@
   endtask
 
   // A STATUS or FRAME_COUNT read is applied at edge T, some 80 edges into
-  // a frame, with both sticky bits set. rst_n falls lead ns before edge
-  // T + step, the first edge in reset. BUSY must read as before the reset
-  // for step 0 or later and 0 for step -1 or earlier. FRAMING and COEF_RANGE
-  // read both as before or both cleared, and so does FRAME_COUNT.
-  task automatic status_reset_trial(logic [7:0] addr, int step, real lead);
+  // a frame, with both sticky bits set, and STALL too when stall is set.
+  // rst_n falls lead ns before edge T + step, the first edge in reset. BUSY
+  // must read as before the reset for step 0 or later and 0 for step -1 or
+  // earlier. The sticky bits read all as before or all cleared, and so does
+  // FRAME_COUNT.
+  task automatic status_reset_trial(logic [7:0] addr, int step, real lead, bit stall = 1'b0);
     longint      apply_edge;
     real         fall_time;
     logic [31:0] previous;
@@ -2737,6 +2798,8 @@
 
     label = $sformatf("read of %h with rst_n %0.2f ns before edge T%s%0d", addr, lead,
                       step < 0 ? "-" : "+", step < 0 ? -step : step);
+    if (stall)
+      label = {label, ", STALL set"};
 
     // Both sticky bits, and a frame counted for FRAME_COUNT
     make_random_set(40);
@@ -2754,11 +2817,15 @@
     wait_staves();
     status_expect($sformatf("%s: STATUS with the set one beat short", label), 0);
     queue_beats(42, BEATS - 1, 1, BEATS - 1);
+
+    // A beat that waits while the frame starts sets STALL
+    if (stall)
+      queue_beats(42, 0, 1, BEATS - 1);
     wait_staves();
     status_expect($sformatf("%s: STATUS with the frame running", label), 1);
     // The running frame's set is already counted in sets_total
     if (addr == ADDR_STATUS)
-      previous = {29'b0, 1'b1, expect_coef_range, expect_framing};
+      previous = {28'b0, expect_stall, 1'b1, expect_coef_range, expect_framing};
     else
       previous = 32'(sets_total - 1);
 
@@ -2784,11 +2851,11 @@
     if (addr == ADDR_STATUS) begin
       if (data[2] !== (step >= 0))
         fail($sformatf("%s: BUSY reads %b, expected %b", label, data[2], step >= 0));
-      if (data[1:0] !== previous[1:0] && data[1:0] !== 2'b00)
-        fail($sformatf("%s: FRAMING and COEF_RANGE read %b, neither %b nor cleared",
-                       label, data[1:0], previous[1:0]));
-      if (data[31:3] !== '0)
-        fail($sformatf("%s: bits 31 to 3 read %h", label, data[31:3]));
+      if ({data[3], data[1:0]} !== {previous[3], previous[1:0]} && {data[3], data[1:0]} !== 3'b000)
+        fail($sformatf("%s: STALL, COEF_RANGE and FRAMING read %b, neither %b nor cleared",
+                       label, {data[3], data[1:0]}, {previous[3], previous[1:0]}));
+      if (data[31:4] !== '0)
+        fail($sformatf("%s: bits 31 to 4 read %h", label, data[31:4]));
     end else if (data !== previous && data !== 32'h0) begin
       fail($sformatf("%s: FRAME_COUNT reads %h, neither %h nor zero", label, data, previous));
     end
@@ -2814,15 +2881,16 @@
     raise_read_at(ADDR_STATUS, end_edge + longint'(step), 0.4 * period_ns);
     finish_read(data);
     note($sformatf("%s: %h", label, data));
-    if (data !== {29'b0, step <= 1, expect_coef_range, expect_framing})
+    if (data !== {28'b0, expect_stall, step <= 1, expect_coef_range, expect_framing})
       fail($sformatf("%s: %h, expected BUSY %b", label, data, step <= 1));
     wait_idle();
   endtask
 
   task automatic test_status_reset();
-    real leads [5];
-    int  steps [4];
-    real near;
+    real         leads [5];
+    int          steps [4];
+    real         near;
+    logic [31:0] data;
 
     // An earlier test of the same run may leave test mode on
     if (test_mode) begin
@@ -2856,6 +2924,33 @@
       frame_end_trial(step);
     status_expect("STATUS after the frame end reads", 0);
     check_frame_count("FRAME_COUNT after the frame end reads");
+
+    // STALL read across rst_n with the other sticky bits
+    foreach (steps[i]) begin
+      status_reset_trial(ADDR_STATUS, steps[i], near, 1'b1);
+      status_reset_trial(ADDR_STATUS, steps[i], 0.5 * period_ns, 1'b1);
+    end
+
+    // rst_n with STALL set, then a set offered from within the reset on, so
+    // that a beat waits through the bank clear. A read raised during rst_n
+    // is served after the bank clear.
+    queue_sets(42, 1);
+    queue_beats(42, 0, 1, BEATS - 1);
+    wait_staves();
+    wait_idle();
+    reg_expect(ADDR_STATUS, STATUS_STALL, STATUS_STALL, "STALL with a beat that waited for a frame");
+    rst_n = 1'b0;
+    queue_beats(42, 0, BEATS, BEATS - 1);
+    reg_post(1'b0, ADDR_STATUS, 32'h0);
+    wait_cycles(20);
+    release_rst_n();
+    reg_finish(data);
+    if (data !== 32'h0)
+      fail($sformatf("STATUS reads %h after rst_n with a beat offered through the bank clear", data));
+    wait_staves();
+    wait_idle();
+    status_expect("STATUS after a set offered through rst_n and the bank clear", 0);
+    check_frame_count("FRAME_COUNT after the STALL trials");
   endtask
 
   // ===========================================================================
@@ -2959,11 +3054,48 @@
   // Test: registers
   // ===========================================================================
 
+  // Beat 0 of set index was taken before. Beats 1 to 63 follow, and beat 0
+  // of the next set waits from the edge after beat 63 to the edge R at which
+  // stave_tready rises, lag edges after beat 63. COEF_RANGE is set, and a
+  // write of 1 to it and to STALL applies at edge R + offset. STALL set at
+  // the edge of that write stays set, so it ends set for offsets up to 0.
+  task automatic stall_clear_trial(int index, int offset, longint lag);
+    longint rise;
+    int     taken;
+    bit     seen;
+    string  label;
+
+    label = $sformatf("write of 1 to STALL and COEF_RANGE applied at edge R%s%0d", offset < 0 ? "-" : "+",
+                      offset < 0 ? -offset : offset);
+    coef_write(9, coef_word(max_delay, 2, 9), sets_total);
+    taken = sets_total;
+    queue_beats(index, 1, BEATS - 1, BEATS - 1);
+    queue_beats(index + 1, 0, 1, BEATS - 1);
+    wait (sets_total > taken);
+    drive_edge();
+    rise = set_end_edge + lag;
+    raise_access_at(1'b1, ADDR_STATUS, STATUS_STALL | STATUS_RANGE, rise + longint'(offset), 0.4 * period_ns);
+    reg_wait_ack(seen);
+    reg_lower();
+    reg_wait_ack_low();
+    wait_staves();
+    if (tready_rise_cycle != rise)
+      fail($sformatf("%s: stave_tready rose at edge %0d, expected %0d", label, tready_rise_cycle, rise));
+
+    expect_coef_range = 1'b0;
+    expect_stall = offset <= 0;
+    stall_either = 1'b0;
+    status_expect(label, -1);
+    if (expect_stall)
+      status_clear(STATUS_STALL);
+    wait_idle();
+  endtask
+
   function automatic logic [31:0] register_value(logic [7:0] addr);
     case (addr)
       ADDR_ID:     return id_value;
       ADDR_CONFIG: return config_value;
-      ADDR_STATUS: return {30'b0, expect_coef_range, expect_framing};
+      ADDR_STATUS: return {28'b0, expect_stall, 1'b0, expect_coef_range, expect_framing};
       ADDR_FRAMES: return 32'(sets_total);
       default:     return 32'h0;
     endcase
@@ -3174,6 +3306,64 @@
     // Coefficients still read as 0
     for (int i = 0; i < coef_total; i += 9)
       reg_expect(ADDR_COEF + 8'(i), 32'h0, '1, "COEF read after frames");
+
+    // STALL stays clear with one set per stave period
+    for (int i = 4; i < 15; i++)
+      make_random_set(i);
+    send_sets_paced(4, 3);
+    wait_idle();
+    reg_expect(ADDR_STATUS, 32'h0, STATUS_STALL, "STALL after sets at the stave rate");
+    status_expect("STATUS after sets at the stave rate", 0);
+
+    // Sets back to back set STALL, which only a write of 1 to bit 3 clears
+    send_sets(4, 2);
+    wait_idle();
+    reg_expect(ADDR_STATUS, STATUS_STALL, STATUS_STALL, "STALL after sets back to back");
+    coef_write(9, coef_word(max_delay, 2, 9), sets_total);
+    send_set(0, 20, 21);
+    stave_quiet();
+    wait_cycles(10);
+    status_expect("STALL and both sticky bits set", 0);
+    for (int bit_index = 0; bit_index < 8; bit_index++) begin
+      addr = ADDR_STATUS ^ (8'h1 << bit_index);
+      if (addr[7:6] != 2'b01)
+        reg_write(addr, STATUS_STALL | STATUS_FRAMING | STATUS_RANGE);
+    end
+    status_expect("STALL after writes near STATUS", 0);
+    status_clear(32'h0);
+    status_expect("STALL after writing 0", 0);
+    status_clear(~STATUS_STALL);
+    status_expect("STALL after writing 1 to every other bit", 0);
+    reg_expect(ADDR_STATUS, STATUS_STALL, '1, "STALL alone");
+    status_clear(STATUS_STALL);
+    status_expect("STALL cleared", 0);
+    reg_expect(ADDR_STATUS, 32'h0, '1, "STATUS after STALL cleared");
+    send_sets(6, 2);
+    wait_idle();
+    coef_write(9, coef_word(max_delay, 2, 9), sets_total);
+    status_clear(STATUS_STALL);
+    status_expect("STALL cleared alone", 0);
+    reg_expect(ADDR_STATUS, STATUS_RANGE, '1, "COEF_RANGE left by the STALL clear");
+    status_clear(STATUS_RANGE);
+
+    // A write of 1 at the edges around the last one at which STALL is set
+    begin
+      longint rise;
+      longint lag;
+      send_set_marked(8, rise);
+      lag = rise - set_end_edge;
+      note($sformatf("stave_tready rises %0d edges after beat 63 of a lone set", lag));
+      wait_idle();
+      queue_beats(9, 0, 1, BEATS - 1);
+      wait_staves();
+      for (int offset = -2; offset <= 2; offset++)
+        stall_clear_trial(9 + offset + 2, offset, lag);
+      queue_beats(14, 1, BEATS - 1, BEATS - 1);
+      wait_staves();
+      wait_idle();
+    end
+    status_expect("STATUS after the STALL trials", 0);
+    check_frame_count("FRAME_COUNT after the STALL trials");
   endtask
 
   // ===========================================================================
