deliberate test bug: STATUS.BUSY is read from the sequencer's frame state
again instead of its clk edge copy busy_q, as in release 1.0, so a read
applied at the first clk edge after rst_n is asserted returns BUSY = 0.

--- a/build/eco/src/rtl/reg_port.sv
+++ b/build/eco/src/rtl/reg_port.sv
@@ -257,7 +257,7 @@
     case (access_address)
       8'h00:   read_value = 32'h5442_4602;
       8'h01:   read_value = 32'(LANES);
-      8'h02:   read_value = {28'd0, stall_q, busy_q, coef_range_q, framing_q};
+      8'h02:   read_value = {28'd0, stall_q, busy, coef_range_q, framing_q};
       8'h03:   read_value = frame_count_q;
       default: read_value = '0;
     endcase
