diff --git a/model/cfl_model.sv b/model/cfl_model.sv
index 38a5107..8674890 100644
--- a/model/cfl_model.sv
+++ b/model/cfl_model.sv
@@ -124,6 +124,7 @@ package cfl_model;
     bit contour_open[CONTEXTS];
 
     int unsigned loops;
+    bit loop_flag;                                   // STATUS[11], sticky
     int unsigned closure_errors;
     int unsigned stack_errors;
     int unsigned slot_errors;
@@ -150,6 +151,11 @@ package cfl_model;
       end
     endfunction
 
+    // on a cfg reset or a write of 1 to STATUS[11]
+    function void clear_loop_flag();
+      loop_flag = 0;
+    endfunction
+
     function void clear_counts();
       loops = 0;
       closure_errors = 0;
@@ -192,6 +198,7 @@ package cfl_model;
         void'(window[slot].pop_back());
         window[slot].push_back(v);
         loops++;
+        loop_flag = 1;
       end
       else begin
         if (size == 3)
