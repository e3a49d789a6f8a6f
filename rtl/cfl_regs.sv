// AXI4-Lite register slave with its error counters and flags.
module cfl_regs
  import cfl_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      clk_cfg,
  input  logic                      reset,          // core
  input  logic                      cfg_reset,
  input  logic                      cfg_port_reset, // reset of the port handshake flops
  input  logic                      cfg_phase,

  // REGISTER PORT
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [7:0]                s_axi_awaddr,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [7:0]                s_axi_araddr,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,

  // CORE SIDE
  output logic [TOLERANCE_BITS-1:0] tolerance,
  output logic [LEVEL_BITS-1:0]     depth_limit,
  input  logic                      stack_overflow,
  input  logic                      closure_error,
  input  logic                      slot_error,
  input  logic                      loop_removed,
  input  logic [CONTEXTS-1:0]       context_busy,
  input  logic                      vtx_valid,
  input  logic                      vtx_ready
);

  localparam logic [31:0] ID_VALUE = 32'h0CF1_0102;
  localparam logic [TOLERANCE_BITS-1:0] TOLERANCE_RESET = 28'd64;
  localparam logic [LEVEL_BITS-1:0] DEPTH_LIMIT_RESET = 6'd12;

  // Word addresses
  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_STATUS = 6'h01;
  localparam logic [5:0] ADDRESS_TOLERANCE = 6'h02;
  localparam logic [5:0] ADDRESS_DEPTH_LIMIT = 6'h03;
  localparam logic [5:0] ADDRESS_ERR_STACK = 6'h04;
  localparam logic [5:0] ADDRESS_ERR_CLOSURE = 6'h05;
  localparam logic [5:0] ADDRESS_ERR_SLOT = 6'h06;
  localparam logic [5:0] ADDRESS_LOOPS = 6'h07;
  localparam logic [5:0] ADDRESS_VERTICES = 6'h08;

  localparam int COUNTERS = 4;       // stack, closure, slot, loops
  localparam int FLAGS = 4;          // stack, closure, slot, loop

  // INPUT PORT REGISTERS
  logic        awvalid_q;
  logic [5:0]  awaddr_q;
  logic        wvalid_q;
  logic [27:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        arvalid_q;
  logic [5:0]  araddr_q;

  // Address bits [1:0] and data bits [31:28] are never used, so they have no register.
  always_ff @(posedge clk_cfg) begin
    awvalid_q <= s_axi_awvalid;
    awaddr_q <= s_axi_awaddr[7:2];
    wvalid_q <= s_axi_wvalid;
    wdata_q <= s_axi_wdata[27:0];
    wstrb_q <= s_axi_wstrb;
    arvalid_q <= s_axi_arvalid;
    araddr_q <= s_axi_araddr[7:2];
  end

  // WRITE CHANNELS
  // The valid inputs are seen a cycle late, so a ready is raised for one cycle only, and the address and
  // data sit in the input registers in the cycle after the handshake. The handshake took place only if both
  // valids were still high at the edge that ended the ready cycle, which the input registers hold in the
  // cycle after it: a master in reset drops them without a transfer. bready acts on bvalid directly, so a
  // response is never offered twice. The handshake flops and bvalid fall one edge before the rest of the
  // register reset, so they are low in every cycle of it.
  logic write_ready;
  logic write_taken;     // the cycle after a ready cycle
  logic write_accept;    // a write takes place in this cycle

  always_ff @(posedge clk_cfg) begin
    if (cfg_port_reset) begin
      write_ready <= 1'b0;
      write_taken <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end else begin
      write_ready <= awvalid_q && wvalid_q && !write_ready && !write_taken && !s_axi_bvalid;
      write_taken <= write_ready;
      if (write_accept) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  assign write_accept = write_taken && awvalid_q && wvalid_q;
  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;

  // write decode
  logic write_known;
  logic write_tolerance;
  logic write_depth_limit;
  logic write_status;
  logic [COUNTERS-1:0] write_counter;
  logic write_vertices;

  assign write_known = awaddr_q <= ADDRESS_VERTICES;
  assign write_tolerance = write_accept && awaddr_q == ADDRESS_TOLERANCE;
  assign write_depth_limit = write_accept && awaddr_q == ADDRESS_DEPTH_LIMIT;
  assign write_status = write_accept && awaddr_q == ADDRESS_STATUS && wstrb_q[1];
  assign write_counter[0] = write_accept && awaddr_q == ADDRESS_ERR_STACK;
  assign write_counter[1] = write_accept && awaddr_q == ADDRESS_ERR_CLOSURE;
  assign write_counter[2] = write_accept && awaddr_q == ADDRESS_ERR_SLOT;
  assign write_counter[3] = write_accept && awaddr_q == ADDRESS_LOOPS;
  assign write_vertices = write_accept && awaddr_q == ADDRESS_VERTICES;

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      s_axi_bresp[1] <= 1'b0;
    end else if (write_accept) begin
      s_axi_bresp[1] <= !write_known;
    end
  end

  assign s_axi_bresp[0] = 1'b0;

  // TOLERANCE AND DEPTH LIMIT
  logic [LEVEL_BITS-1:0] depth_written;

  assign depth_written = wdata_q[5:0] > 6'(MAX_LEVEL) ? 6'(MAX_LEVEL) : wdata_q[5:0];

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      tolerance <= TOLERANCE_RESET;
      depth_limit <= DEPTH_LIMIT_RESET;
    end else begin
      if (write_tolerance && wstrb_q[0]) begin
        tolerance[7:0] <= wdata_q[7:0];
      end
      if (write_tolerance && wstrb_q[1]) begin
        tolerance[15:8] <= wdata_q[15:8];
      end
      if (write_tolerance && wstrb_q[2]) begin
        tolerance[23:16] <= wdata_q[23:16];
      end
      if (write_tolerance && wstrb_q[3]) begin
        tolerance[27:24] <= wdata_q[27:24];
      end
      if (write_depth_limit && wstrb_q[0]) begin
        depth_limit <= depth_written;
      end
    end
  end

  // CLEAR STROBES
  // Each strobe is high for one clk_cfg cycle, which is two clk_core cycles.
  logic [COUNTERS-1:0] counter_clear;
  logic [FLAGS-1:0]    flag_clear;
  logic                vertices_clear;

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      counter_clear <= '0;
      flag_clear <= '0;
      vertices_clear <= 1'b0;
    end else begin
      counter_clear <= write_counter;
      flag_clear <= {FLAGS{write_status}} & wdata_q[11:8];
      vertices_clear <= write_vertices;
    end
  end

  // COUNTERS AND FLAGS
  // These are clk_core flops. A strobe acts only in the first clk_core cycle of its clk_cfg cycle, and the
  // clear comes before the count of the same cycle.
  logic [COUNTERS-1:0] counter_event;
  logic [COUNTERS-1:0] counter_clear_once;
  logic [FLAGS-1:0]    flag_clear_once;
  logic [15:0]         counter [COUNTERS];
  logic [FLAGS-1:0]    flag;

  assign counter_event = {loop_removed, slot_error, closure_error, stack_overflow};
  assign counter_clear_once = counter_clear & {COUNTERS{cfg_phase}};
  assign flag_clear_once = flag_clear & {FLAGS{cfg_phase}};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [15:0] base;

    assign base = counter_clear_once[i] ? 16'd0 : counter[i];

    always_ff @(posedge clk_core) begin
      if (cfg_reset) begin
        counter[i] <= '0;
      end else if (counter_event[i] && base != 16'hFFFF) begin
        counter[i] <= base + 16'd1;
      end else begin
        counter[i] <= base;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (cfg_reset) begin
      flag <= '0;
    end else begin
      flag <= (flag & ~flag_clear_once) | counter_event[FLAGS-1:0];
    end
  end

  // VERTEX COUNT
  // The vertex port's valid and ready are registered first, as every input of the block is, so a transfer
  // counts one clk_core cycle after the edge that takes it. The count wraps, unlike the error counters, because
  // software compares it with the rasterizer's modulo 2^32.
  logic        vertex_valid_q;
  logic        vertex_ready_q;
  logic [31:0] vertices;

  always_ff @(posedge clk_core) begin
    vertex_valid_q <= vtx_valid;
    vertex_ready_q <= vtx_ready;
  end

  always_ff @(posedge clk_core) begin
    if (cfg_reset) begin
      vertices <= '0;
    end else begin
      vertices <= (vertices_clear && cfg_phase ? 32'd0 : vertices) + 32'(vertex_valid_q && vertex_ready_q);
    end
  end

  // READ CHANNEL
  // As the write channels: a read takes place only if arvalid was still high at the edge that ended the ready
  // cycle.
  logic read_ready;
  logic read_taken;      // the cycle after a ready cycle
  logic read_accept;     // a read takes place in this cycle

  always_ff @(posedge clk_cfg) begin
    if (cfg_port_reset) begin
      read_ready <= 1'b0;
      read_taken <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      read_ready <= arvalid_q && !read_ready && !read_taken && !s_axi_rvalid;
      read_taken <= read_ready;
      if (read_accept) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  assign read_accept = read_taken && arvalid_q;
  assign s_axi_arready = read_ready;

  // read data
  logic [7:0]  busy;
  logic [31:0] read_value;

  assign busy = reset ? 8'd0 : 8'(context_busy);

  always_comb begin
    case (araddr_q)
      ADDRESS_ID:          read_value = ID_VALUE;
      ADDRESS_STATUS:      read_value = {20'd0, flag, busy};
      ADDRESS_TOLERANCE:   read_value = {4'd0, tolerance};
      ADDRESS_DEPTH_LIMIT: read_value = {26'd0, depth_limit};
      ADDRESS_ERR_STACK:   read_value = {16'd0, counter[0]};
      ADDRESS_ERR_CLOSURE: read_value = {16'd0, counter[1]};
      ADDRESS_ERR_SLOT:    read_value = {16'd0, counter[2]};
      ADDRESS_LOOPS:       read_value = {16'd0, counter[3]};
      ADDRESS_VERTICES:    read_value = vertices;
      default:             read_value = 32'd0;
    endcase
  end

  // The read value is taken into clk_core flops in the middle of the clk_cfg cycle, at an edge where clk_cfg
  // does not rise. The read data register then never samples a clk_core register that changes at its own
  // edge, where simulation would take the new value and the cells the old one.
  logic [31:0] read_snapshot;

  always_ff @(posedge clk_core) begin
    if (cfg_phase) begin
      read_snapshot <= read_value;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (read_accept) begin
      s_axi_rdata <= read_snapshot;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      s_axi_rresp[1] <= 1'b0;
    end else if (read_accept) begin
      s_axi_rresp[1] <= araddr_q > ADDRESS_VERTICES;
    end
  end

  assign s_axi_rresp[0] = 1'b0;

endmodule
