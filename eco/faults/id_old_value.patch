deliberate test bug: the ID register reads the identifier of release 2.0,
0x5442_4601, instead of 0x5442_4602.

--- a/build/eco/src/rtl/reg_port.sv
+++ b/build/eco/src/rtl/reg_port.sv
@@ -255,7 +255,7 @@
 
   always_comb begin
     case (access_address)
-      8'h00:   read_value = 32'h5442_4602;
+      8'h00:   read_value = 32'h5442_4601;
       8'h01:   read_value = 32'(LANES);
       8'h02:   read_value = {28'd0, stall_q, busy_q, coef_range_q, framing_q};
       8'h03:   read_value = frame_count_q;
