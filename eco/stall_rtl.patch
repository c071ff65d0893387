--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -22,6 +22,7 @@
 
   // Block status
   input  logic        clear_done,
+  input  logic        stave_held,
   input  logic        busy,
   input  logic        coef_done,
   input  logic        frame_end,
@@ -203,6 +204,7 @@
 
   logic        framing_q;
   logic        coef_range_q;
+  logic        stall_q;
   logic        frame_done_q;
   logic [31:0] frame_count_q;
 
@@ -223,11 +225,13 @@
     if (!status_rst_n) begin
       framing_q     <= 1'b0;
       coef_range_q  <= 1'b0;
+      stall_q       <= 1'b0;
       frame_done_q  <= 1'b0;
       frame_count_q <= '0;
     end else begin
       framing_q     <= (framing_q & ~(status_write & access_data[0])) | framing_error;
       coef_range_q  <= (coef_range_q & ~(status_write & access_data[1])) | (apply & coef_access & coef_refused);
+      stall_q       <= (stall_q & ~(status_write & access_data[3])) | stave_held;
       frame_done_q  <= frame_end;
       frame_count_q <= frame_count_q + {31'd0, frame_done_q};
     end
@@ -251,9 +255,9 @@
 
   always_comb begin
     case (access_address)
-      8'h00:   read_value = 32'h5442_4601;
+      8'h00:   read_value = 32'h5442_4602;
       8'h01:   read_value = 32'(LANES);
-      8'h02:   read_value = {29'd0, busy_q, coef_range_q, framing_q};
+      8'h02:   read_value = {28'd0, stall_q, busy_q, coef_range_q, framing_q};
       8'h03:   read_value = frame_count_q;
       default: read_value = '0;
     endcase
--- a/rtl/stave_writer.sv
+++ b/rtl/stave_writer.sv
@@ -17,6 +17,7 @@
   output logic             framing_error,
   output logic             set_ready,
   output logic             clear_done,
+  output logic             stave_held,
 
   // Bank clear
   output logic             clearing,
@@ -67,6 +68,13 @@
   assign misplaced      = store & ((beat_q == 6'd63) ^ stave_tlast);
   assign set_ready_next = (set_ready & ~write_last) | complete;
 
+  // A beat waits while ready is low after the bank clear. After the bank
+  // clear, ready is low exactly while set_ready is high, as both flops load
+  // from set_ready_next at every edge, so the term is taken from set_ready.
+  // An AND of flops that rst_n clears, it can only fall while their clears
+  // land, so STALL never takes a pulse at the assertion of rst_n.
+  assign stave_held = stave_tvalid & set_ready & clear_done;
+
   // FRAMING is set from a flop that rst_n clears. The misplaced-tlast term
   // is computed from flops that rst_n clears asynchronously, and their
   // clears do not land at one instant, so the term can pulse at the
--- a/rtl/thrift_bf.sv
+++ b/rtl/thrift_bf.sv
@@ -75,6 +75,7 @@
   // ---------------------------------------------------------------------------
 
   logic        clear_done;
+  logic        stave_held;
   logic        busy;
   logic        coef_done;
   logic        frame_end;
@@ -99,6 +100,7 @@
     .rst_n           (compute_rst_n),
     .scan_en         (scan_en),
     .clear_done      (clear_done),
+    .stave_held      (stave_held),
     .busy            (busy),
     .coef_done       (coef_done),
     .frame_end       (frame_end),
@@ -130,6 +132,7 @@
     .framing_error   (framing_error),
     .set_ready       (set_ready),
     .clear_done      (clear_done),
+    .stave_held      (stave_held),
     .clearing        (clearing),
     .clear_address   (clear_address),
     .write_last      (write_last),
