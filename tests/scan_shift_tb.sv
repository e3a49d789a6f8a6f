// Scan shift through every chain of the routed netlist.
`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam real PERIOD_NS = 10.0;          // shift mode
  localparam int CHECKED_BITS = 256;
  localparam int FIRST_EDGE = 4;             // even, so also a clk_cfg edge

  // PORTS
  logic         clk_core = 1'b0;
  logic         cfg_sync = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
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

  cfl dut (
    .clk_core       (clk_core),
    .cfg_sync       (cfg_sync),
    .rst_core_n     (1'b1),
    .rst_cfg_n      (1'b1),
    .seg_valid      (1'b0),
    .seg_ready      (seg_ready),
    .seg_slot_ready (seg_slot_ready),
    .seg_data       (256'd0),
    .vtx_valid      (vtx_valid),
    .vtx_ready      (1'b1),
    .vtx_data       (vtx_data),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (8'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'd0),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b1),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (8'd0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b1),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  // SHIFT STREAMS
  int unsigned random_state [CHAINS];
  bit          sent [CHAINS][$];
  logic        received [CHAINS][$];

  function automatic bit next_bit(int chain);
    int unsigned value = random_state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[chain] = value;
    return value[31];
  endfunction

  function automatic int shifts(int chain);
    return LENGTH[chain] + CHECKED_BITS;
  endfunction

  int last_edge;
  int failed_chains;

  initial begin
    last_edge = FIRST_EDGE;
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state[chain] = 32'h2545_f491 + 32'h9e37_79b9 * (chain + 1);
      last_edge = (FIRST_EDGE + shifts(chain) * DIVIDE[chain] > last_edge) ?
                  FIRST_EDGE + shifts(chain) * DIVIDE[chain] : last_edge;
    end

    // cfg_sync is high at edge 0, so clk_cfg rises on every even clk_core edge
    @(posedge clk_core);
    @(negedge clk_core);
    cfg_sync = 1'b0;

    // The output is read and the next bit driven after every rising edge of the chain's own clock, so
    // received[s] is what the chain gives while sent[s] waits at its input.
    for (int edge_count = 1; edge_count <= last_edge; edge_count++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      if (edge_count < FIRST_EDGE) begin
        continue;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count % DIVIDE[chain] == 0 && sent[chain].size() < shifts(chain)) begin
          received[chain].push_back(scan_out[chain]);
          sent[chain].push_back(next_bit(chain));
          scan_in[chain] = sent[chain][$];
        end
      end
    end

    // CHECK
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      automatic int first_mismatch = -1;
      for (int shift = LENGTH[chain]; shift < shifts(chain); shift++) begin
        automatic logic expected = sent[chain][shift - LENGTH[chain]] ^ INVERTING[chain];
        if (received[chain][shift] !== expected) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = shift;
          end
        end
      end
      $display("SCAN chain %0d: %s, %0d flops (%0d spare), %s, %0d bits shifted, %0d checked from cycle %0d, %0d wrong",
               chain, DIVIDE[chain] == 2 ? "clk_cfg" : "clk_core", LENGTH[chain], SPARES[chain],
               INVERTING[chain] ? "inverting" : "not inverting", shifts(chain), CHECKED_BITS, LENGTH[chain],
               mismatches);
      if (mismatches > 0) begin
        $display("FAULT chain %0d: first wrong bit at cycle %0d, got %b, expected %b", chain, first_mismatch,
                 received[chain][first_mismatch],
                 sent[chain][first_mismatch - LENGTH[chain]] ^ INVERTING[chain]);
        failed_chains++;
      end
    end
    $display("SCAN %0d chains, %0d clk_core cycles of %0.1f ns, %0d failed", CHAINS, last_edge, PERIOD_NS,
             failed_chains);

    if (failed_chains > 0) begin
      $display("FAIL check_scan_shift");
      $error("scan shift failed on %0d chains", failed_chains);
    end else begin
      $display("PASS check_scan_shift");
    end
    $finish;
  end

endmodule
