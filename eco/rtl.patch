--- a/rtl/cfl.sv
+++ b/rtl/cfl.sv
@@ -160,7 +160,9 @@
     .closure_error  (closure_error),
     .slot_error     (slot_error),
     .loop_removed   (loop_removed),
-    .context_busy   (context_busy)
+    .context_busy   (context_busy),
+    .vtx_valid      (vtx_valid),
+    .vtx_ready      (vtx_ready)
   );
 
   cfl_ingest u_ingest (
--- a/rtl/cfl_regs.sv
+++ b/rtl/cfl_regs.sv
@@ -34,10 +34,12 @@
   input  logic                      closure_error,
   input  logic                      slot_error,
   input  logic                      loop_removed,
-  input  logic [CONTEXTS-1:0]       context_busy
+  input  logic [CONTEXTS-1:0]       context_busy,
+  input  logic                      vtx_valid,
+  input  logic                      vtx_ready
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h0CF1_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0CF1_0101;
   localparam logic [TOLERANCE_BITS-1:0] TOLERANCE_RESET = 28'd64;
   localparam logic [LEVEL_BITS-1:0] DEPTH_LIMIT_RESET = 6'd12;
 
@@ -50,6 +52,7 @@
   localparam logic [5:0] ADDRESS_ERR_CLOSURE = 6'h05;
   localparam logic [5:0] ADDRESS_ERR_SLOT = 6'h06;
   localparam logic [5:0] ADDRESS_LOOPS = 6'h07;
+  localparam logic [5:0] ADDRESS_VERTICES = 6'h08;
 
   localparam int COUNTERS = 4;       // stack, closure, slot, loops
   localparam int FLAGS = 3;          // stack, closure, slot
@@ -106,8 +109,9 @@
   logic write_depth_limit;
   logic write_status;
   logic [COUNTERS-1:0] write_counter;
+  logic write_vertices;
 
-  assign write_known = awaddr_q <= ADDRESS_LOOPS;
+  assign write_known = awaddr_q <= ADDRESS_VERTICES;
   assign write_tolerance = write_accept && awaddr_q == ADDRESS_TOLERANCE;
   assign write_depth_limit = write_accept && awaddr_q == ADDRESS_DEPTH_LIMIT;
   assign write_status = write_accept && awaddr_q == ADDRESS_STATUS && wstrb_q[1];
@@ -115,6 +119,7 @@
   assign write_counter[1] = write_accept && awaddr_q == ADDRESS_ERR_CLOSURE;
   assign write_counter[2] = write_accept && awaddr_q == ADDRESS_ERR_SLOT;
   assign write_counter[3] = write_accept && awaddr_q == ADDRESS_LOOPS;
+  assign write_vertices = write_accept && awaddr_q == ADDRESS_VERTICES;
 
   always_ff @(posedge clk_cfg) begin
     if (cfg_reset) begin
@@ -158,14 +163,17 @@
   // Each strobe is high for one clk_cfg cycle, which is two clk_core cycles.
   logic [COUNTERS-1:0] counter_clear;
   logic [FLAGS-1:0]    flag_clear;
+  logic                vertices_clear;
 
   always_ff @(posedge clk_cfg) begin
     if (cfg_reset) begin
       counter_clear <= '0;
       flag_clear <= '0;
+      vertices_clear <= 1'b0;
     end else begin
       counter_clear <= write_counter;
       flag_clear <= {FLAGS{write_status}} & wdata_q[10:8];
+      vertices_clear <= write_vertices;
     end
   end
 
@@ -206,6 +214,27 @@
     end
   end
 
+  // VERTEX COUNT
+  // The vertex port's valid and ready are registered first, as every input of the block is, so a transfer
+  // counts one clk_core cycle after the edge that takes it. The count wraps, unlike the error counters, because
+  // software compares it with the rasterizer's modulo 2^32.
+  logic        vertex_valid_q;
+  logic        vertex_ready_q;
+  logic [31:0] vertices;
+
+  always_ff @(posedge clk_core) begin
+    vertex_valid_q <= vtx_valid;
+    vertex_ready_q <= vtx_ready;
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (cfg_reset) begin
+      vertices <= '0;
+    end else begin
+      vertices <= (vertices_clear && cfg_phase ? 32'd0 : vertices) + 32'(vertex_valid_q && vertex_ready_q);
+    end
+  end
+
   // READ CHANNEL
   logic read_ready;
   logic read_accept;
@@ -244,6 +273,7 @@
       ADDRESS_ERR_CLOSURE: read_value = {16'd0, counter[1]};
       ADDRESS_ERR_SLOT:    read_value = {16'd0, counter[2]};
       ADDRESS_LOOPS:       read_value = {16'd0, counter[3]};
+      ADDRESS_VERTICES:    read_value = vertices;
       default:             read_value = 32'd0;
     endcase
   end
@@ -269,7 +299,7 @@
     if (cfg_reset) begin
       s_axi_rresp[1] <= 1'b0;
     end else if (read_accept) begin
-      s_axi_rresp[1] <= araddr_q > ADDRESS_LOOPS;
+      s_axi_rresp[1] <= araddr_q > ADDRESS_VERTICES;
     end
   end
 
