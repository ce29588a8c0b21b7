--- a/rtl/dof_output_slice.sv
+++ b/rtl/dof_output_slice.sv
@@ -102,11 +102,11 @@
     end
     else if (head_from_spare) begin
       m_axis_tlast <= spare_eol;
-      m_axis_tuser <= {spare_rowerr, spare_sof};
+      m_axis_tuser <= {spare_rowerr & ~spare_sof, spare_sof};
     end
     else if (head_from_input) begin
       m_axis_tlast <= in_eol;
-      m_axis_tuser <= {in_rowerr, in_sof};
+      m_axis_tuser <= {in_rowerr & ~in_sof, in_sof};
     end
   end
 
