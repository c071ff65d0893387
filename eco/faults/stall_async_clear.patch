deliberate test bug: STATUS.STALL is cleared by the compute reset
asynchronously, in a flip-flop of its own, instead of through the status
reset on a clk edge, so it can fall between clk edges and a read across
rst_n can return it cleared while FRAMING and COEF_RANGE still read set.

--- a/build/eco/src/rtl/reg_port.sv
+++ b/build/eco/src/rtl/reg_port.sv
@@ -225,18 +225,23 @@
     if (!status_rst_n) begin
       framing_q     <= 1'b0;
       coef_range_q  <= 1'b0;
-      stall_q       <= 1'b0;
       frame_done_q  <= 1'b0;
       frame_count_q <= '0;
     end else begin
       framing_q     <= (framing_q & ~(status_write & access_data[0])) | framing_error;
       coef_range_q  <= (coef_range_q & ~(status_write & access_data[1])) | (apply & coef_access & coef_refused);
-      stall_q       <= (stall_q & ~(status_write & access_data[3])) | stave_held;
       frame_done_q  <= frame_end;
       frame_count_q <= frame_count_q + {31'd0, frame_done_q};
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      stall_q <= 1'b0;
+    else
+      stall_q <= (stall_q & ~(status_write & access_data[3])) | stave_held;
+  end
+
   // ---------------------------------------------------------------------------
   // Read data
   // ---------------------------------------------------------------------------
