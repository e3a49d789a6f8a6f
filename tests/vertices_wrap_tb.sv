// Wrap of the VERTICES count from 0xFFFFFFFF to 0, read through the register port.
`timescale 1ns / 1ps

module vertices_wrap_tb;

  import cfl_pkg::*;

  localparam real PERIOD_NS = 1.176;
  localparam int SYNC_CYCLE = 4;             // cfg_sync pulse
  localparam int RELEASE_CYCLE = 32;         // both resets released in this cycle
  localparam int LIMIT_CYCLES = 20000;
  localparam logic [7:0] ADDRESS_VERTICES = 8'h20;
  localparam logic [1:0] OKAY = 2'b00;

  // PORTS
  logic                      clk_core = 1'b0;
  logic                      cfg_sync = 1'b0;
  logic                      rst_core_n = 1'b0;
  logic                      rst_cfg_n = 1'b0;
  logic                      vtx_valid = 1'b0;
  logic                      vtx_ready = 1'b0;
  logic                      s_axi_awvalid = 1'b0;
  logic [7:0]                s_axi_awaddr = 8'd0;
  logic                      s_axi_wvalid = 1'b0;
  logic [31:0]               s_axi_wdata = 32'd0;
  logic [3:0]                s_axi_wstrb = 4'd0;
  logic                      s_axi_bready = 1'b0;
  logic                      s_axi_arvalid = 1'b0;
  logic [7:0]                s_axi_araddr = 8'd0;
  logic                      s_axi_rready = 1'b0;
  wire                       s_axi_awready;
  wire                       s_axi_wready;
  wire                       s_axi_bvalid;
  wire  [1:0]                s_axi_bresp;
  wire                       s_axi_arready;
  wire                       s_axi_rvalid;
  wire  [31:0]               s_axi_rdata;
  wire  [1:0]                s_axi_rresp;
  wire                       clk_cfg;
  wire                       cfg_phase;
  wire                       core_reset;
  wire                       core_port_reset;
  wire                       cfg_reset;
  wire                       cfg_port_reset;
  wire  [TOLERANCE_BITS-1:0] tolerance;
  wire  [LEVEL_BITS-1:0]     depth_limit;

  // The register unit sees vtx_valid and vtx_ready exactly as the block's ports carry them, so the testbench
  // stands for both the output buffer and the rasterizer.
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
    .stack_overflow (1'b0),
    .closure_error  (1'b0),
    .slot_error     (1'b0),
    .loop_removed   (1'b0),
    .context_busy   ({CONTEXTS{1'b0}}),
    .vtx_valid      (vtx_valid),
    .vtx_ready      (vtx_ready)
  );

  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  // EDGES AND TRANSFERS
  // Stimulus changes only at falling edges, so what a rising edge samples here is what the block takes.
  int edge_count = 0;
  int taken_edges [$];

  always @(posedge clk_core) begin
    edge_count++;
    if (vtx_valid === 1'b1 && vtx_ready === 1'b1) begin
      taken_edges.push_back(edge_count);
    end
  end

  // FABRIC CLOCK
  // The register port master keeps its own copy of the divider, taken from cfg_sync as the fabric does, and
  // drives and samples in the first clk_core cycle of each clk_cfg cycle.
  logic sync_copy = 1'b0;
  logic fabric_clock = 1'b0;
  logic fabric_clock_before = 1'b0;

  always @(posedge clk_core) begin
    sync_copy <= cfg_sync;
    fabric_clock_before <= fabric_clock;
    fabric_clock <= sync_copy || !fabric_clock;
  end

  task automatic fabric_cycle();
    do begin
      @(negedge clk_core);
    end while (!(fabric_clock && !fabric_clock_before));
  endtask

  // CHECKS
  int faults = 0;

  task automatic fault(string text);
    $display("FAULT %s", text);
    faults++;
  endtask

  // REFERENCE COUNT
  // A vertex taken at edge t counts from edge t + 1, and a read whose s_axi_rvalid rises at edge E returns
  // the vertices taken up to edge E - 3. A clear at edge C keeps those taken from edge C - 1 on.
  logic [31:0] count_base = 32'd0;
  int          count_from = 0;

  function automatic logic [31:0] count_at_read(int valid_edge);
    logic [31:0] count;
    count = count_base;
    foreach (taken_edges[index]) begin
      if (taken_edges[index] >= count_from && taken_edges[index] <= valid_edge - 3) begin
        count++;
      end
    end
    return count;
  endfunction

  // The count register is forced over one rising edge, and only after an edge that took no vertex, because
  // the count of such a vertex is lost under the force. It holds the value after the release.
  logic [31:0] preload_value;

  task automatic preload(logic [31:0] value);
    if (taken_edges.size() > 0 && taken_edges[$] >= edge_count) begin
      fault($sformatf("preload at edge %0d follows a transfer at edge %0d", edge_count, taken_edges[$]));
    end
    count_base = value;
    count_from = edge_count + 1;
    preload_value = value;
    force u_regs.vertices = preload_value;
    @(negedge clk_core);
    release u_regs.vertices;
    $display("VERTICES preloaded with %08h at edge %0d", value, count_from);
  endtask

  // REGISTER PORT MASTER
  task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
    bit ready_seen;
    bit response_seen;
    int wait_cycles;
    logic [1:0] response;

    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    wait_cycles = 0;
    do begin
      ready_seen = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      fabric_cycle();
      wait_cycles++;
    end while (!ready_seen && wait_cycles < 100);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;

    s_axi_bready = 1'b1;
    wait_cycles = 0;
    do begin
      response_seen = s_axi_bvalid === 1'b1;
      response = s_axi_bresp;
      if (response_seen) begin
        count_base = 32'd0;
        count_from = edge_count;
      end
      fabric_cycle();
      wait_cycles++;
    end while (!response_seen && wait_cycles < 100);
    s_axi_bready = 1'b0;

    if (!response_seen) begin
      fault($sformatf("no write response for %02h", address));
    end else if (response !== OKAY) begin
      fault($sformatf("write to %02h answered %b", address, response));
    end
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data, output int valid_edge);
    bit ready_seen;
    bit data_seen;
    int wait_cycles;
    logic [1:0] response;

    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    wait_cycles = 0;
    do begin
      ready_seen = s_axi_arready === 1'b1;
      fabric_cycle();
      wait_cycles++;
    end while (!ready_seen && wait_cycles < 100);
    s_axi_arvalid = 1'b0;

    s_axi_rready = 1'b1;
    wait_cycles = 0;
    valid_edge = -1;
    do begin
      data_seen = s_axi_rvalid === 1'b1;
      data = s_axi_rdata;
      response = s_axi_rresp;
      if (data_seen) begin
        valid_edge = edge_count;
      end
      fabric_cycle();
      wait_cycles++;
    end while (!data_seen && wait_cycles < 100);
    s_axi_rready = 1'b0;

    if (!data_seen) begin
      fault($sformatf("no read data for %02h", address));
    end else if (response !== OKAY) begin
      fault($sformatf("read of %02h answered %b", address, response));
    end
  endtask

  // read with the vertex port idle since before the read
  task automatic expect_vertices(logic [31:0] want, string after);
    logic [31:0] data;
    int valid_edge;
    axi_read(ADDRESS_VERTICES, data, valid_edge);
    if (data !== want) begin
      fault($sformatf("VERTICES reads %08h, expected %08h (%s)", data, want, after));
    end else begin
      $display("VERTICES reads %08h %s", data, after);
    end
  endtask

  // read while vertices stream, against the reference count at the read's edge
  int stream_reads = 0;

  task automatic check_vertices_streaming();
    logic [31:0] data;
    logic [31:0] want;
    int valid_edge;
    axi_read(ADDRESS_VERTICES, data, valid_edge);
    want = count_at_read(valid_edge);
    stream_reads++;
    if (data !== want) begin
      fault($sformatf("VERTICES reads %08h while vertices stream, expected %08h (s_axi_rvalid at edge %0d)",
                      data, want, valid_edge));
    end else begin
      $display("VERTICES reads %08h while vertices stream (s_axi_rvalid at edge %0d)", data, valid_edge);
    end
  endtask

  // VERTEX PORT
  // Each vertex waits one cycle at the port with vtx_ready low before it is taken, and vtx_ready stays high
  // for one cycle after it with vtx_valid low. Neither cycle is a transfer.
  task automatic take_vertex();
    @(negedge clk_core);
    vtx_valid = 1'b1;
    vtx_ready = 1'b0;
    @(negedge clk_core);
    vtx_ready = 1'b1;
    @(negedge clk_core);
    vtx_valid = 1'b0;
    @(negedge clk_core);
    vtx_ready = 1'b0;
    repeat (4) begin
      @(negedge clk_core);
    end
  endtask

  // vtx_valid is held high while the rasterizer takes three vertices in every four cycles
  task automatic stream_vertices(int count);
    int taken;
    taken = 0;
    while (taken < count) begin
      @(negedge clk_core);
      vtx_valid = 1'b1;
      vtx_ready = edge_count % 4 != 1;
      taken += vtx_ready;
    end
    @(negedge clk_core);
    vtx_valid = 1'b0;
    vtx_ready = 1'b0;
  endtask

  // STIMULUS
  logic [31:0] wrap_values [5] = '{32'hFFFF_FFFD, 32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0001};
  bit          streaming;

  initial begin
    wait (edge_count == SYNC_CYCLE);
    @(negedge clk_core);
    cfg_sync = 1'b1;
    @(negedge clk_core);
    cfg_sync = 1'b0;

    wait (edge_count == RELEASE_CYCLE);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (4) begin
      fabric_cycle();
    end

    // count from reset
    expect_vertices(32'd0, "after reset");
    repeat (3) begin
      take_vertex();
    end
    fabric_cycle();
    expect_vertices(32'd3, "after 3 vertices");

    // single vertices across the wrap
    @(negedge clk_core);
    preload(32'hFFFF_FFFC);
    fabric_cycle();
    expect_vertices(32'hFFFF_FFFC, "after the preload");
    for (int index = 0; index < 5; index++) begin
      take_vertex();
      fabric_cycle();
      expect_vertices(wrap_values[index], $sformatf("at vertex %0d after the preload", index + 1));
    end

    // clear after the wrap
    axi_write(ADDRESS_VERTICES, 32'hFFFF_FFFF, 4'hF);
    repeat (2) begin
      fabric_cycle();
    end
    expect_vertices(32'd0, "after a clear");
    take_vertex();
    fabric_cycle();
    expect_vertices(32'd1, "after a clear and 1 vertex");

    // a stream across the wrap, read on the way
    repeat (4) begin
      @(negedge clk_core);
    end
    preload(32'hFFFF_FFF8);
    streaming = 1'b1;
    fork
      begin
        stream_vertices(24);
        streaming = 1'b0;
      end
      while (streaming !== 1'b0) begin
        check_vertices_streaming();
      end
    join
    $display("VERTICES %0d reads while 24 vertices streamed from %08h", stream_reads, 32'hFFFF_FFF8);
    repeat (4) begin
      @(negedge clk_core);
    end
    fabric_cycle();
    expect_vertices(32'h0000_0010, "after 24 streamed vertices");

    if (faults > 0) begin
      $display("FAIL check_vertices_wrap");
      $error("%0d faults", faults);
    end else begin
      $display("PASS check_vertices_wrap");
    end
    $finish;
  end

  initial begin
    wait (edge_count == LIMIT_CYCLES);
    $display("FAULT no end after %0d cycles", LIMIT_CYCLES);
    $display("FAIL check_vertices_wrap");
    $error("time-out");
    $finish;
  end

endmodule
