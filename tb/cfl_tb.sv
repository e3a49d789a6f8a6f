`timescale 1ns/1ps

module cfl_tb;

  import cfl_tb_pkg::*;

  cfl_tb_if port();

  cfl dut (
    .clk_core(port.clk_core),
    .cfg_sync(port.cfg_sync),
    .rst_core_n(port.rst_core_n),
    .rst_cfg_n(port.rst_cfg_n),
    .seg_valid(port.seg_valid),
    .seg_ready(port.seg_ready),
    .seg_slot_ready(port.seg_slot_ready),
    .seg_data(port.seg_data),
    .vtx_valid(port.vtx_valid),
    .vtx_ready(port.vtx_ready),
    .vtx_data(port.vtx_data),
    .s_axi_awvalid(port.s_axi_awvalid),
    .s_axi_awready(port.s_axi_awready),
    .s_axi_awaddr(port.s_axi_awaddr),
    .s_axi_wvalid(port.s_axi_wvalid),
    .s_axi_wready(port.s_axi_wready),
    .s_axi_wdata(port.s_axi_wdata),
    .s_axi_wstrb(port.s_axi_wstrb),
    .s_axi_bvalid(port.s_axi_bvalid),
    .s_axi_bready(port.s_axi_bready),
    .s_axi_bresp(port.s_axi_bresp),
    .s_axi_arvalid(port.s_axi_arvalid),
    .s_axi_arready(port.s_axi_arready),
    .s_axi_araddr(port.s_axi_araddr),
    .s_axi_rvalid(port.s_axi_rvalid),
    .s_axi_rready(port.s_axi_rready),
    .s_axi_rdata(port.s_axi_rdata),
    .s_axi_rresp(port.s_axi_rresp),
    .scan_en(port.scan_en),
    .scan_in(port.scan_in),
    .scan_out(port.scan_out)
  );

  // CLOCK
  real period_ns;

  initial begin
    port.clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      port.clk_core = ~port.clk_core;
    end
  end

  // BENCH
  cfl_bench bench;

  initial begin
    bench = new(port);
    bench.run();
  end

endmodule
