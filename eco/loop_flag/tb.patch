diff --git a/tb/cfl_tb_pkg.sv b/tb/cfl_tb_pkg.sv
index 0de794f..8917c36 100644
--- a/tb/cfl_tb_pkg.sv
+++ b/tb/cfl_tb_pkg.sv
@@ -14,7 +14,7 @@ package cfl_tb_pkg;
     localparam logic [7:0] ADDRESS_ERR_SLOT = 8'h18;
     localparam logic [7:0] ADDRESS_LOOPS = 8'h1C;
     localparam logic [7:0] ADDRESS_VERTICES = 8'h20;
-    localparam logic [31:0] ID_VALUE = 32'h0CF1_0101;
+    localparam logic [31:0] ID_VALUE = 32'h0CF1_0102;
     localparam logic [1:0] OKAY = 2'b00;
     localparam logic [1:0] SLVERR = 2'b10;
     localparam longint ONE = longint'(1) <<< WEIGHT_FRACTION;
@@ -473,8 +473,8 @@ package cfl_tb_pkg;
       expect_read(ADDRESS_ERR_CLOSURE, model.closure_errors, 32'hFFFF_FFFF);
       expect_read(ADDRESS_ERR_STACK, 0, 32'hFFFF_FFFF);
       expect_read(ADDRESS_ERR_SLOT, model.slot_errors, 32'hFFFF_FFFF);
-      expect_read(ADDRESS_STATUS, {21'd0, model.slot_errors != 0, model.closure_errors != 0, 1'b0, 8'd0},
-                  32'hFFFF_FFFF);
+      expect_read(ADDRESS_STATUS, {20'd0, model.loop_flag, model.slot_errors != 0, model.closure_errors != 0, 1'b0,
+                                   8'd0}, 32'hFFFF_FFFF);
     endtask
 
     // VERTICES at the end of every run, and the bench's own count against the model's
@@ -1304,6 +1304,13 @@ package cfl_tb_pkg;
       check_counters();
       if (model.loops != 3 || model.closure_errors != 1)
         fail("the event shapes did not give 3 loops and 1 closure error");
+      expect_write(ADDRESS_STATUS, 32'h0000_0800, 4'b1101);
+      expect_read(ADDRESS_STATUS, 32'h0000_0A00);
+      expect_write(ADDRESS_STATUS, 32'h0000_0000, 4'b0010);
+      expect_read(ADDRESS_STATUS, 32'h0000_0A00);
+      expect_write(ADDRESS_STATUS, 32'h0000_0800, 4'b0010);
+      model.clear_loop_flag();
+      expect_read(ADDRESS_STATUS, 32'h0000_0200);
       expect_write(ADDRESS_STATUS, 32'h0000_FDFF);
       expect_read(ADDRESS_STATUS, 32'h0000_0200);
       expect_write(ADDRESS_STATUS, 32'h0000_0200, 4'b1101);
@@ -1320,6 +1327,16 @@ package cfl_tb_pkg;
       model.clear_counts();
       check_counters();
 
+      // the loop flag sets again on the next loop, and the counter keeps its count through the flag's clear
+      queue_polygon(0, px, py);
+      drain();
+      check_counters();
+      if (!model.loop_flag)
+        fail("the closed event shape removed no loop");
+      expect_write(ADDRESS_STATUS, 32'h0000_0800, 4'b0010);
+      model.clear_loop_flag();
+      check_counters();
+
       // a read and a write of one register accepted together: the read sees the old value
       expect_write(ADDRESS_TOLERANCE, 100);
       fork
@@ -1399,9 +1416,9 @@ package cfl_tb_pkg;
       repeat (300)
         @(negedge port.clk_core);
       cfg_wait();
-      expect_read(ADDRESS_STATUS, 32'h0000_0008 | (32'h1 << (CONTEXTS - 2)));
+      expect_read(ADDRESS_STATUS, 32'h0000_0008 | (32'h1 << (CONTEXTS - 2)) | (32'(model.loop_flag) << 11));
       drain();
-      expect_read(ADDRESS_STATUS, 0);
+      expect_read(ADDRESS_STATUS, 32'(model.loop_flag) << 11);
       check_counters();
     endtask
 
@@ -1543,6 +1560,7 @@ package cfl_tb_pkg;
       tolerance_now = 64;
       depth_now = 12;
       model.clear_counts();
+      model.clear_loop_flag();
       expect_read(ADDRESS_DEPTH_LIMIT, 12);
       expect_read(ADDRESS_ERR_CLOSURE, 0);
       expect_read(ADDRESS_STATUS, 0, 32'hFFFF_FF00);
@@ -2175,6 +2193,7 @@ package cfl_tb_pkg;
       if (data !== 3)
         fail($sformatf("VERTICES reads %0d after the cfg reset, expected 3", data));
       model.clear_counts();
+      model.clear_loop_flag();
       expect_read(ADDRESS_TOLERANCE, 64);
       stream_vertices();
       drain();
