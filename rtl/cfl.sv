// Contour flattener top level.
module cfl
  import cfl_pkg::*;
(
  input  logic         clk_core,
  input  logic         cfg_sync,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  // SEGMENT PORT
  input  logic         seg_valid,
  output logic         seg_ready,
  output logic [7:0]   seg_slot_ready,
  input  logic [255:0] seg_data,

  // VERTEX PORT
  output logic         vtx_valid,
  input  logic         vtx_ready,
  output logic [63:0]  vtx_data,

  // REGISTER PORT
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // CLOCKS AND RESETS
  logic clk_cfg;
  logic cfg_phase;
  logic core_reset;
  logic core_port_reset;
  logic cfg_reset;
  logic cfg_port_reset;

  // REGISTERS
  logic [TOLERANCE_BITS-1:0] tolerance;
  logic [LEVEL_BITS-1:0]     depth_limit;
  logic                      stack_overflow;
  logic                      closure_error;
  logic                      slot_error;
  logic                      loop_removed;
  logic [CONTEXTS-1:0]       context_busy;

  // LOAD
  logic                             load_valid;
  logic [CONTEXT_BITS-1:0]          load_context;
  logic                             load_kind;
  logic                             load_last;
  logic [SCALED_TOLERANCE_BITS-1:0] load_tolerance;
  logic [LEVEL_BITS-1:0]            load_depth_limit;
  logic [OFFSET_BITS-1:0]           load_offset_x;
  logic [OFFSET_BITS-1:0]           load_offset_y;
  logic [PIECE_BITS-1:0]            load_values;
  logic [CONTEXTS-1:0]              context_idle;

  // REGISTER FILE
  logic [CONTEXT_BITS-1:0] read_a_context;
  logic [PIECE_BITS-1:0]   read_a_values;
  logic [CONTEXT_BITS-1:0] read_b_context;
  logic [PIECE_BITS-1:0]   read_b_values;
  logic                    write_valid;
  logic [CONTEXT_BITS-1:0] write_context;
  logic [PIECE_BITS-1:0]   write_values;

  // STACK
  logic                        pop_valid;
  logic [CONTEXT_BITS-1:0]     pop_context;
  logic [STACK_ENTRY_BITS-1:0] pop_entry;
  logic                        push_valid;
  logic [CONTEXT_BITS-1:0]     push_context;
  logic [STACK_ENTRY_BITS-1:0] push_entry;
  logic [CONTEXTS-1:0]         stack_empty;
  logic [CONTEXTS-1:0]         stack_full;

  // POINTS
  logic                    point_valid;
  logic [CONTEXT_BITS-1:0] point_context;
  logic [1:0]              point_source;
  logic                    point_last;
  logic [VALUE_BITS-1:0]   point_x;
  logic [VALUE_BITS-1:0]   point_y;
  logic [WEIGHT_BITS-1:0]  point_weight;
  logic [OFFSET_BITS-1:0]  point_offset_x;
  logic [OFFSET_BITS-1:0]  point_offset_y;

  // VERTICES
  logic                    vertex_valid;
  logic [CONTEXT_BITS-1:0] vertex_context;
  logic [1:0]              vertex_source;
  logic                    vertex_last;
  logic [GRID_BITS-1:0]    vertex_x;
  logic [GRID_BITS-1:0]    vertex_y;

  // RING WRITES AND CREDITS
  logic [BANKS-1:0]                  ring_write_valid;
  logic [BANKS-1:0]                  ring_write_half;
  logic [BANKS-1:0][VERTEX_BITS-1:0] ring_write_data;
  logic [CONTEXTS-1:0]               credit_return;
  logic [CONTEXTS-1:0]               credit_return_two;
  logic [CONTEXTS-1:0]               credit_take;
  logic [CONTEXTS-1:0]               credit_available;

  // Chains are stitched by the flow after synthesis.
  assign scan_out = '0;

  cfl_clock_reset u_clock_reset (
    .clk_core        (clk_core),
    .cfg_sync        (cfg_sync),
    .rst_core_n      (rst_core_n),
    .rst_cfg_n       (rst_cfg_n),
    .clk_cfg         (clk_cfg),
    .cfg_phase       (cfg_phase),
    .core_reset      (core_reset),
    .core_port_reset (core_port_reset),
    .cfg_reset       (cfg_reset),
    .cfg_port_reset  (cfg_port_reset)
  );

  cfl_regs u_regs (
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .reset          (core_reset),
    .cfg_reset      (cfg_reset),
    .cfg_port_reset (cfg_port_reset),
    .cfg_phase      (cfg_phase),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .tolerance      (tolerance),
    .depth_limit    (depth_limit),
    .stack_overflow (stack_overflow),
    .closure_error  (closure_error),
    .slot_error     (slot_error),
    .loop_removed   (loop_removed),
    .context_busy   (context_busy),
    .vtx_valid      (vtx_valid),
    .vtx_ready      (vtx_ready)
  );

  cfl_ingest u_ingest (
    .clk_core         (clk_core),
    .reset            (core_reset),
    .port_reset       (core_port_reset),
    .scan_en          (scan_en),
    .seg_valid        (seg_valid),
    .seg_ready        (seg_ready),
    .seg_slot_ready   (seg_slot_ready),
    .seg_data         (seg_data),
    .tolerance        (tolerance),
    .depth_limit      (depth_limit),
    .context_idle     (context_idle),
    .load_valid       (load_valid),
    .load_context     (load_context),
    .load_kind        (load_kind),
    .load_last        (load_last),
    .load_tolerance   (load_tolerance),
    .load_depth_limit (load_depth_limit),
    .load_offset_x    (load_offset_x),
    .load_offset_y    (load_offset_y),
    .load_values      (load_values),
    .slot_error       (slot_error)
  );

  cfl_context_rf u_context_rf (
    .clk_core       (clk_core),
    .scan_en        (scan_en),
    .read_a_context (read_a_context),
    .read_a_values  (read_a_values),
    .read_b_context (read_b_context),
    .read_b_values  (read_b_values),
    .write_valid    (write_valid),
    .write_context  (write_context),
    .write_values   (write_values),
    .load_valid     (load_valid),
    .load_context   (load_context),
    .load_values    (load_values)
  );

  cfl_subdivide u_subdivide (
    .clk_core         (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .load_valid       (load_valid),
    .load_context     (load_context),
    .load_kind        (load_kind),
    .load_last        (load_last),
    .load_tolerance   (load_tolerance),
    .load_depth_limit (load_depth_limit),
    .load_offset_x    (load_offset_x),
    .load_offset_y    (load_offset_y),
    .context_idle     (context_idle),
    .context_busy     (context_busy),
    .read_a_context   (read_a_context),
    .read_a_values    (read_a_values),
    .read_b_context   (read_b_context),
    .read_b_values    (read_b_values),
    .write_valid      (write_valid),
    .write_context    (write_context),
    .write_values     (write_values),
    .pop_valid        (pop_valid),
    .pop_context      (pop_context),
    .pop_entry        (pop_entry),
    .push_valid       (push_valid),
    .push_context     (push_context),
    .push_entry       (push_entry),
    .stack_empty      (stack_empty),
    .stack_full       (stack_full),
    .stack_overflow   (stack_overflow),
    .point_valid      (point_valid),
    .point_context    (point_context),
    .point_source     (point_source),
    .point_last       (point_last),
    .point_x          (point_x),
    .point_y          (point_y),
    .point_weight     (point_weight),
    .point_offset_x   (point_offset_x),
    .point_offset_y   (point_offset_y),
    .credit_take      (credit_take),
    .credit_available (credit_available)
  );

  cfl_stack u_stack (
    .clk_core     (clk_core),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .pop_valid    (pop_valid),
    .pop_context  (pop_context),
    .pop_entry    (pop_entry),
    .push_valid   (push_valid),
    .push_context (push_context),
    .push_entry   (push_entry),
    .stack_empty  (stack_empty),
    .stack_full   (stack_full)
  );

  cfl_divide_snap u_divide_snap (
    .clk_core       (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .point_valid    (point_valid),
    .point_context  (point_context),
    .point_source   (point_source),
    .point_last     (point_last),
    .point_x        (point_x),
    .point_y        (point_y),
    .point_weight   (point_weight),
    .point_offset_x (point_offset_x),
    .point_offset_y (point_offset_y),
    .vertex_valid   (vertex_valid),
    .vertex_context (vertex_context),
    .vertex_source  (vertex_source),
    .vertex_last    (vertex_last),
    .vertex_x       (vertex_x),
    .vertex_y       (vertex_y)
  );

  cfl_repair u_repair (
    .clk_core          (clk_core),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .vertex_valid      (vertex_valid),
    .vertex_context    (vertex_context),
    .vertex_source     (vertex_source),
    .vertex_last       (vertex_last),
    .vertex_x          (vertex_x),
    .vertex_y          (vertex_y),
    .ring_write_valid  (ring_write_valid),
    .ring_write_half   (ring_write_half),
    .ring_write_data   (ring_write_data),
    .credit_return     (credit_return),
    .credit_return_two (credit_return_two),
    .closure_error     (closure_error),
    .loop_removed      (loop_removed)
  );

  cfl_ring u_ring (
    .clk_core          (clk_core),
    .reset             (core_reset),
    .port_reset        (core_port_reset),
    .scan_en           (scan_en),
    .ring_write_valid  (ring_write_valid),
    .ring_write_half   (ring_write_half),
    .ring_write_data   (ring_write_data),
    .credit_take       (credit_take),
    .credit_return     (credit_return),
    .credit_return_two (credit_return_two),
    .credit_available  (credit_available),
    .vtx_valid         (vtx_valid),
    .vtx_ready         (vtx_ready),
    .vtx_data          (vtx_data)
  );

endmodule
