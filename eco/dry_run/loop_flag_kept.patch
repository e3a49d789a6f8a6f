deliberate test bug: a write of 1 to STATUS[11] leaves the loop flag set.

--- a/rtl/cfl_regs.sv
+++ b/rtl/cfl_regs.sv
@@ -172,7 +172,7 @@
       vertices_clear <= 1'b0;
     end else begin
       counter_clear <= write_counter;
-      flag_clear <= {FLAGS{write_status}} & wdata_q[11:8];
+      flag_clear <= {FLAGS{write_status}} & {1'b0, wdata_q[10:8]};
       vertices_clear <= write_vertices;
     end
   end
