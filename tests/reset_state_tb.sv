// Four-state reset of the routed netlist from an unknown start.
`timescale 1ns / 1ps

module reset_state_tb;

  localparam real PERIOD_NS = 1.176;
  localparam int SYNC_CYCLE = 4;             // cfg_sync pulse
  localparam int RELEASE_CYCLE = 32;         // both resets released in this cycle
  localparam int RUN_CYCLES = 256;

  // PORTS
  logic         clk_core = 1'b0;
  logic         cfg_sync = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         vtx_ready = 1'b0;
  logic         s_axi_bready = 1'b0;
  logic         s_axi_rready = 1'b0;
  wire          seg_ready;
  wire  [7:0]   seg_slot_ready;
  wire          vtx_valid;
  wire  [63:0]  vtx_data;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire  [7:0]   scan_out;

  cfl dut (
    .clk_core       (clk_core),
    .cfg_sync       (cfg_sync),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .seg_valid      (1'b0),
    .seg_ready      (seg_ready),
    .seg_slot_ready (seg_slot_ready),
    .seg_data       (256'd0),
    .vtx_valid      (vtx_valid),
    .vtx_ready      (vtx_ready),
    .vtx_data       (vtx_data),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (8'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (8'd0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 23;

  function automatic logic [OUTPUTS-1:0] control_outputs();
    return {scan_out, s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready, s_axi_awready, vtx_valid,
            seg_slot_ready, seg_ready};
  endfunction

  function automatic string output_name(int bit_index);
    if (bit_index == 0) return "seg_ready";
    if (bit_index < 9) return $sformatf("seg_slot_ready[%0d]", bit_index - 1);
    if (bit_index == 9) return "vtx_valid";
    if (bit_index == 10) return "s_axi_awready";
    if (bit_index == 11) return "s_axi_wready";
    if (bit_index == 12) return "s_axi_bvalid";
    if (bit_index == 13) return "s_axi_arready";
    if (bit_index == 14) return "s_axi_rvalid";
    return $sformatf("scan_out[%0d]", bit_index - 15);
  endfunction

  // STIMULUS
  // Resets are asserted from power-up and released a quarter period after an edge, away from the clock.
  // The rasterizer and the register fabric are reset with the block, so their ready signals rise on release.
  // +hold_reset=core or +hold_reset=cfg keeps that reset asserted to the end.
  string held_reset;
  int    cycle = -1;

  initial begin
    if (!$value$plusargs("hold_reset=%s", held_reset)) begin
      held_reset = "none";
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  initial begin
    wait (cycle == SYNC_CYCLE - 1);
    @(negedge clk_core);
    cfg_sync = 1'b1;
    @(negedge clk_core);
    cfg_sync = 1'b0;

    wait (cycle == RELEASE_CYCLE - 1);
    @(posedge clk_core);
    #(PERIOD_NS / 4);
    if (held_reset != "core") begin
      rst_core_n = 1'b1;
      vtx_ready = 1'b1;
    end
    if (held_reset != "cfg") begin
      rst_cfg_n = 1'b1;
      s_axi_bready = 1'b1;
      s_axi_rready = 1'b1;
    end
  end

  // CHECK
  // Outputs are sampled at every falling edge. From the release on, no control output may be unknown.
  int   first_known [OUTPUTS];
  int   unknown_since [OUTPUTS];         // start of the present unknown stretch
  int   fault_start [OUTPUTS];           // start of the first stretch that reaches past the release
  int   fault_seen [OUTPUTS];
  logic fault_value [OUTPUTS];
  int   seg_ready_cycle = -1;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      first_known[index] = -1;
      unknown_since[index] = -1;
      fault_start[index] = -1;
    end
  end

  always @(negedge clk_core) begin
    if (cycle >= 0) begin
      logic [OUTPUTS-1:0] sample;
      sample = control_outputs();
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(sample[index])) begin
          if (unknown_since[index] < 0) begin
            unknown_since[index] = cycle;
          end
          if (cycle >= RELEASE_CYCLE && fault_start[index] < 0) begin
            fault_start[index] = unknown_since[index];
            fault_seen[index] = cycle;
            fault_value[index] = sample[index];
          end
        end else begin
          unknown_since[index] = -1;
          if (first_known[index] < 0) begin
            first_known[index] = cycle;
          end
        end
      end
      if (cycle >= RELEASE_CYCLE && seg_ready === 1'b1 && seg_ready_cycle < 0) begin
        seg_ready_cycle = cycle;
      end
    end
  end

  int    faults;
  string known_list;

  initial begin
    wait (cycle == RUN_CYCLES);
    @(negedge clk_core);

    $display("RESET clk_core %0.3f ns, cfg_sync in cycle %0d, resets released in cycle %0d (held: %s), end %0d",
             PERIOD_NS, SYNC_CYCLE, RELEASE_CYCLE, held_reset, RUN_CYCLES);
    faults = 0;
    known_list = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      if (fault_start[index] >= 0) begin
        $display("FAULT %s is unknown from cycle %0d, as %b in cycle %0d after the release", output_name(index),
                 fault_start[index], fault_value[index], fault_seen[index]);
        faults++;
      end else begin
        known_list = {known_list, known_list == "" ? " " : ", ",
                      $sformatf("%s %0d", output_name(index), first_known[index])};
      end
    end
    $display("RESET %0d of %0d control outputs known from the release to cycle %0d", OUTPUTS - faults, OUTPUTS,
             RUN_CYCLES);
    $display("RESET known from cycle:%s", known_list);
    $display("RESET at cycle %0d: seg_ready %b, seg_slot_ready %b, vtx_valid %b, scan_out %b", RUN_CYCLES,
             seg_ready, seg_slot_ready, vtx_valid, scan_out);

    // A block that never leaves reset shows no unknown output either, so the segment port must come back.
    if (seg_ready_cycle < 0) begin
      $display("FAULT seg_ready stays low after the release in cycle %0d", RELEASE_CYCLE);
      faults++;
    end else begin
      $display("RESET seg_ready high from cycle %0d", seg_ready_cycle);
    end

    if (faults > 0) begin
      $display("FAIL check_reset_state");
      $error("%0d faults after reset", faults);
    end else begin
      $display("PASS check_reset_state");
    end
    $finish;
  end

endmodule
