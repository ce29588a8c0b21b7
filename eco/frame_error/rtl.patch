--- a/rtl/dof_linebuf.sv
+++ b/rtl/dof_linebuf.sv
@@ -234,16 +234,21 @@
   logic            sof1;
   logic            eol1;
   logic            rowerr1;
+  logic            frame_rowerr;
   logic            frame_start1;
 
+  // the row errors of the frame so far, state that is reset and cleared on the frame's first beat
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       valid1       <= 1'b0;
       frame_start1 <= 1'b0;
+      frame_rowerr <= 1'b0;
     end
     else if (advance) begin
       valid1       <= beat0;
       frame_start1 <= valid0 & sof0;
+      if (beat0)
+        frame_rowerr <= (frame_rowerr & ~first_pending) | (eol0 & |(center_slot(write_slot) & slot_rowerr));
     end
   end
 
@@ -261,7 +266,7 @@
     write_slot1 <= write_slot;
     sof1        <= first_pending;
     eol1        <= eol0;
-    rowerr1     <= eol0 & |(center_slot(write_slot) & slot_rowerr);
+    rowerr1     <= eol0 & (|(center_slot(write_slot) & slot_rowerr) | frame_rowerr);
   end
 
   // vertical ramp, switched once the previous frame's beats have left l2
