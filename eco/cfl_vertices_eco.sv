// Logic that release 1.1 adds to the routed register unit of release 1.0.
module cfl_vertices_eco (
  input  logic        clk_core,
  input  logic        clk_cfg,

  // EXISTING SIGNALS
  // Every flop of the routed block is a scan flop with an inverted output only. The vertex port's valid and
  // ready are taken at their port buffers.
  input  logic        cfg_reset_n,
  input  logic        cfg_phase_n,
  input  logic        write_accept_n,
  input  logic        read_accept_n,
  input  logic [5:0]  awaddr_q_n,
  input  logic [5:0]  araddr_q_n,
  input  logic        vtx_valid,
  input  logic        vtx_ready,

  // OLD AND NEW D INPUTS
  input  logic [31:0] read_snapshot_d,
  input  logic        rresp_d,
  input  logic        bresp_d,
  output logic [31:0] read_snapshot_eco,
  output logic        rresp_eco,
  output logic        bresp_eco
);

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_VERTICES = 6'h08;

  logic       cfg_reset;
  logic       cfg_phase;
  logic       write_vertices;
  logic       read_vertices;

  assign cfg_reset = !cfg_reset_n;
  assign cfg_phase = !cfg_phase_n;
  assign write_vertices = !write_accept_n && ~awaddr_q_n == ADDRESS_VERTICES;
  assign read_vertices = !read_accept_n && ~araddr_q_n == ADDRESS_VERTICES;

  // VERTEX COUNT
  logic        vertex_valid_q;
  logic        vertex_ready_q;
  logic        vertices_clear;
  logic [31:0] vertices;

  always_ff @(posedge clk_core) begin
    vertex_valid_q <= vtx_valid;
    vertex_ready_q <= vtx_ready;
  end

  always_ff @(posedge clk_cfg) begin
    vertices_clear <= !cfg_reset && write_vertices;
  end

  always_ff @(posedge clk_core) begin
    if (cfg_reset) begin
      vertices <= '0;
    end else begin
      vertices <= (vertices_clear && cfg_phase ? 32'd0 : vertices) + 32'(vertex_valid_q && vertex_ready_q);
    end
  end

  // READ VALUE AND RESPONSES
  // The old read value is 0 at offset 0x20 and lacks bit 0 of the new ID.
  logic snapshot_vertices;
  logic snapshot_id;

  assign snapshot_vertices = cfg_phase && ~araddr_q_n == ADDRESS_VERTICES;
  assign snapshot_id = cfg_phase && ~araddr_q_n == ADDRESS_ID;
  assign read_snapshot_eco[31:1] = snapshot_vertices ? vertices[31:1] : read_snapshot_d[31:1];
  assign read_snapshot_eco[0] = snapshot_vertices ? vertices[0] : snapshot_id || read_snapshot_d[0];
  assign rresp_eco = rresp_d && !read_vertices;
  assign bresp_eco = bresp_d && !write_vertices;

endmodule
