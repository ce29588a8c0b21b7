--- a/rtl/dof_linebuf.sv
+++ b/rtl/dof_linebuf.sv
@@ -234,6 +234,7 @@
   logic            sof1;
   logic            eol1;
   logic            rowerr1;
+  logic            frame_rowerr;
   logic            frame_start1;
 
   always_ff @(posedge clk) begin
@@ -261,7 +262,8 @@
     write_slot1 <= write_slot;
     sof1        <= first_pending;
     eol1        <= eol0;
-    rowerr1     <= eol0 & |(center_slot(write_slot) & slot_rowerr);
+    rowerr1     <= eol0 & (|(center_slot(write_slot) & slot_rowerr) | frame_rowerr);
+    frame_rowerr <= (frame_rowerr & ~first_pending) | (eol0 & |(center_slot(write_slot) & slot_rowerr));
   end
 
   // vertical ramp, switched once the previous frame's beats have left l2
