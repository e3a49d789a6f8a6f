diff --git a/rtl/cfl_regs.sv b/rtl/cfl_regs.sv
index d92dee4..bc92fd2 100644
--- a/rtl/cfl_regs.sv
+++ b/rtl/cfl_regs.sv
@@ -39,7 +39,7 @@ module cfl_regs
   input  logic                      vtx_ready
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h0CF1_0101;
+  localparam logic [31:0] ID_VALUE = 32'h0CF1_0102;
   localparam logic [TOLERANCE_BITS-1:0] TOLERANCE_RESET = 28'd64;
   localparam logic [LEVEL_BITS-1:0] DEPTH_LIMIT_RESET = 6'd12;
 
@@ -55,7 +55,7 @@ module cfl_regs
   localparam logic [5:0] ADDRESS_VERTICES = 6'h08;
 
   localparam int COUNTERS = 4;       // stack, closure, slot, loops
-  localparam int FLAGS = 3;          // stack, closure, slot
+  localparam int FLAGS = 4;          // stack, closure, slot, loop
 
   // INPUT PORT REGISTERS
   logic        awvalid_q;
@@ -172,7 +172,7 @@ module cfl_regs
       vertices_clear <= 1'b0;
     end else begin
       counter_clear <= write_counter;
-      flag_clear <= {FLAGS{write_status}} & wdata_q[10:8];
+      flag_clear <= {FLAGS{write_status}} & wdata_q[11:8];
       vertices_clear <= write_vertices;
     end
   end
@@ -266,7 +266,7 @@ module cfl_regs
   always_comb begin
     case (araddr_q)
       ADDRESS_ID:          read_value = ID_VALUE;
-      ADDRESS_STATUS:      read_value = {21'd0, flag, busy};
+      ADDRESS_STATUS:      read_value = {20'd0, flag, busy};
       ADDRESS_TOLERANCE:   read_value = {4'd0, tolerance};
       ADDRESS_DEPTH_LIMIT: read_value = {26'd0, depth_limit};
       ADDRESS_ERR_STACK:   read_value = {16'd0, counter[0]};
