interface cfl_tb_if;

  // PORTS
  logic clk_core;
  logic cfg_sync;
  logic rst_core_n;
  logic rst_cfg_n;
  logic seg_valid;
  logic seg_ready;
  logic [7:0] seg_slot_ready;
  logic [255:0] seg_data;
  logic vtx_valid;
  logic vtx_ready;
  logic [63:0] vtx_data;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // CYCLE COUNT
  longint cycle = 0;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // CLK_CFG PHASE
  // The bench keeps its own copy of the divider so that its register port master drives and samples in the
  // middle of each clk_cfg cycle, away from both clock edges.
  logic cfg_sync_copy;
  logic cfg_clock_copy;
  logic cfg_clock_before;
  logic cfg_rose;
  logic cfg_high;
  longint cfg_cycle_count = 0;

  always @(posedge clk_core) begin
    cfg_sync_copy <= cfg_sync;
    cfg_clock_before <= cfg_clock_copy;
    cfg_clock_copy <= cfg_sync_copy ? 1'b1 : ~cfg_clock_copy;
  end

  assign cfg_rose = cfg_clock_copy === 1'b1 && cfg_clock_before === 1'b0;
  assign cfg_high = cfg_clock_copy === 1'b1;

  always @(negedge clk_core)
    if (cfg_rose)
      cfg_cycle_count <= cfg_cycle_count + 1;

endinterface
