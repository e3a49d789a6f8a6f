`timescale 1ns / 1ps

module flag_edge_tb;

  import cfl_pkg::*;

  localparam real PERIOD_NS = 1.176;
  localparam int SYNC_CYCLE = 4;             // cfg_sync pulse
  localparam int RELEASE_CYCLE = 32;         // both resets released in this cycle
  localparam int LIMIT_CYCLES = 20000;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [3:0] BYTE_1 = 4'b0010;
  localparam logic [1:0] OKAY = 2'b00;
  localparam int FLAGS = 4;

  // PORTS
  logic                      clk_core = 1'b0;
  logic                      cfg_sync = 1'b0;
  logic                      rst_core_n = 1'b0;
  logic                      rst_cfg_n = 1'b0;
  logic [FLAGS-1:0]          flag_event = '0;   // STATUS[11:8]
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

  // The event inputs of the register unit are clk_core signals of the units that raise them, so an event
  // that is high before edge t sets its flag at edge t.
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
    .stack_overflow (flag_event[0]),
    .closure_error  (flag_event[1]),
    .slot_error     (flag_event[2]),
    .loop_removed   (flag_event[3]),
    .context_busy   ({CONTEXTS{1'b0}}),
    .vtx_valid      (1'b0),
    .vtx_ready      (1'b0)
  );

  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  // EDGES
  // Stimulus changes only at falling edges, so what a rising edge samples here is what the block takes. At a
  // falling edge edge_count is the number of the rising edge before it.
  int edge_count = 0;

  always @(posedge clk_core) begin
    edge_count++;
  end

  // write response edge
  int   response_edge = -1;
  logic response_before = 1'b0;

  always @(negedge clk_core) begin
    if (s_axi_bvalid === 1'b1 && response_before !== 1'b1) begin
      response_edge = edge_count;
    end
    response_before = s_axi_bvalid;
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

  task automatic axi_read(logic [7:0] address, output logic [31:0] data);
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
    do begin
      data_seen = s_axi_rvalid === 1'b1;
      data = s_axi_rdata;
      response = s_axi_rresp;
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

  // CLEAR EDGE
  // A write's clear reaches the clk_core domain at edge C, the first clk_core edge after the one at which
  // s_axi_bvalid rises. Every write below starts in the first clk_core cycle of a clk_cfg cycle with the port
  // idle, so C lies the same number of edges after its start each time. The first write measures that number,
  // and each later write is held to it, because an event placed against a wrong C proves nothing.
  int clear_delay = -1;

  task automatic write_status(logic [31:0] data, int start_edge);
    int expected_edge;
    response_edge = -1;
    axi_write(ADDRESS_STATUS, data, BYTE_1);
    if (response_edge < 0) begin
      fault($sformatf("no s_axi_bvalid edge for the write of %08h", data));
    end else if (clear_delay < 0) begin
      clear_delay = response_edge + 1 - start_edge;
      $display("CLEAR edge C is %0d edges after the start of a write", clear_delay);
    end else if (response_edge + 1 - start_edge != clear_delay) begin
      expected_edge = start_edge + clear_delay - 1;
      fault($sformatf("s_axi_bvalid of the write of %08h rose at edge %0d, expected %0d", data, response_edge,
                      expected_edge));
    end
  endtask

  task automatic clear_all();
    logic [31:0] status;
    fabric_cycle();
    write_status(32'h0000_0F00, edge_count);
    repeat (2) begin
      fabric_cycle();
    end
    axi_read(ADDRESS_STATUS, status);
    if (status !== 32'd0) begin
      fault($sformatf("STATUS reads %08h after a write of 1 to every flag, expected 00000000", status));
    end
  endtask

  // FLAG EVENT
  // The event is high in the one clk_core cycle that ends at set_edge.
  task automatic raise_event(int index, int set_edge);
    if (edge_count >= set_edge - 1) begin
      fault($sformatf("event for edge %0d comes too late, at edge %0d", set_edge, edge_count));
    end
    while (edge_count < set_edge - 1) begin
      @(negedge clk_core);
    end
    flag_event[index] = 1'b1;
    @(negedge clk_core);
    flag_event[index] = 1'b0;
  endtask

  // ONE PLACEMENT
  // A write of 1 to the flag alone, with the flag's event set at clear edge C plus offset. The flag starts clear,
  // and STATUS is read once the write and the event are over.
  task automatic place(int index, int offset, output logic [31:0] status, output int clear_edge);
    int start_edge;
    clear_all();
    fabric_cycle();
    start_edge = edge_count;
    clear_edge = start_edge + clear_delay;
    fork
      write_status(32'd1 << (8 + index), start_edge);
      raise_event(index, clear_edge + offset);
    join
    repeat (2) begin
      fabric_cycle();
    end
    axi_read(ADDRESS_STATUS, status);
  endtask

  // FLAG CHECK
  // Set at C the flag must stay set, and set at C - 1 it must be cleared. Only a clear at edge C itself passes
  // both, so a pass also shows that the event met the clear. Set at C + 1, in the second clk_core cycle of the
  // clear strobe, the flag must stay set.
  string flag_names [FLAGS] = '{"stack overflow", "closure error", "record for a missing slot", "loop removed"};
  int    offsets [3] = '{0, -1, 1};
  string placements [3] = '{"at the clear edge", "one edge before it", "one edge after it"};
  string outcomes [3] = '{"stays set", "is cleared", "stays set"};

  task automatic check_flag(int index);
    logic [31:0] status;
    logic [31:0] expected;
    int          clear_edge;
    string       wrong;
    string       right;

    wrong = "";
    right = "";
    for (int placement = 0; placement < 3; placement++) begin
      place(index, offsets[placement], status, clear_edge);
      expected = offsets[placement] < 0 ? 32'd0 : 32'd1 << (8 + index);
      if (status !== expected) begin
        if (wrong != "") begin
          wrong = {wrong, ", "};
        end
        wrong = {wrong, $sformatf("set %s (edge %0d) reads %08h, expected %08h", placements[placement],
                                  clear_edge + offsets[placement], status, expected)};
        if (offsets[placement] == 0 && status === 32'd0) begin
          wrong = {wrong, " and the event is lost"};
        end
      end else begin
        if (right != "") begin
          right = {right, ", "};
        end
        right = {right, $sformatf("set %s (edge %0d) %s", placements[placement], clear_edge + offsets[placement],
                                  outcomes[placement])};
      end
    end

    if (wrong != "") begin
      fault($sformatf("FLAG %0d %s: %s", 8 + index, flag_names[index], wrong));
    end else begin
      $display("FLAG %0d %s: %s", 8 + index, flag_names[index], right);
    end
  endtask

  // STIMULUS
  logic [31:0] status;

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

    axi_read(ADDRESS_STATUS, status);
    if (status !== 32'd0) begin
      fault($sformatf("STATUS reads %08h after reset, expected 00000000", status));
    end
    clear_all();
    if (clear_delay < 0) begin
      fault("the clear edge is unknown");
    end else begin
      for (int index = 0; index < FLAGS; index++) begin
        check_flag(index);
      end
    end

    if (faults > 0) begin
      $display("FAIL check_flag_edge");
      $error("%0d faults", faults);
    end else begin
      $display("PASS check_flag_edge");
    end
    $finish;
  end

  initial begin
    wait (edge_count == LIMIT_CYCLES);
    $display("FAULT no end after %0d cycles", LIMIT_CYCLES);
    $display("FAIL check_flag_edge");
    $error("time-out");
    $finish;
  end

endmodule
