deliberate test bug: the set term of STATUS.STALL is dropped, so a stave
beat that waits on stave_tready low never sets the bit and STALL always
reads 0.

--- a/build/eco/src/rtl/reg_port.sv
+++ b/build/eco/src/rtl/reg_port.sv
@@ -231,7 +231,7 @@
     end else begin
       framing_q     <= (framing_q & ~(status_write & access_data[0])) | framing_error;
       coef_range_q  <= (coef_range_q & ~(status_write & access_data[1])) | (apply & coef_access & coef_refused);
-      stall_q       <= (stall_q & ~(status_write & access_data[3])) | stave_held;
+      stall_q       <= stall_q & ~(status_write & access_data[3]);
       frame_done_q  <= frame_end;
       frame_count_q <= frame_count_q + {31'd0, frame_done_q};
     end
