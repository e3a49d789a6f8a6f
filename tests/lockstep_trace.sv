// Trace of every port of the design top, one line for each clk_core edge.
module cfl_lockstep_trace #(
  parameter string FOLDER = "."
) (
  input logic         clk_core,
  input logic         cfg_sync,
  input logic         rst_core_n,
  input logic         rst_cfg_n,
  input logic         seg_valid,
  input logic         seg_ready,
  input logic [7:0]   seg_slot_ready,
  input logic [255:0] seg_data,
  input logic         vtx_valid,
  input logic         vtx_ready,
  input logic [63:0]  vtx_data,
  input logic         s_axi_awvalid,
  input logic         s_axi_awready,
  input logic [7:0]   s_axi_awaddr,
  input logic         s_axi_wvalid,
  input logic         s_axi_wready,
  input logic [31:0]  s_axi_wdata,
  input logic [3:0]   s_axi_wstrb,
  input logic         s_axi_bvalid,
  input logic         s_axi_bready,
  input logic [1:0]   s_axi_bresp,
  input logic         s_axi_arvalid,
  input logic         s_axi_arready,
  input logic [7:0]   s_axi_araddr,
  input logic         s_axi_rvalid,
  input logic         s_axi_rready,
  input logic [31:0]  s_axi_rdata,
  input logic [1:0]   s_axi_rresp,
  input logic         scan_en,
  input logic [7:0]   scan_in,
  input logic [7:0]   scan_out
);

  int     trace;
  longint cycle = 0;
  string  test;

  // HEADER
  // The run is named as the testbench names it, so that each run of the bench writes a trace of its own. The
  // replay of a run is given the same name.
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    trace = $fopen({FOLDER, "/", test, ".trace"}, "w");
    if (trace == 0)
      $fatal(1, "cannot write the trace in %s", FOLDER);
    $fwrite(trace, "ports");
    $fwrite(trace, " seg_ready:1:output seg_slot_ready:8:output vtx_valid:1:output vtx_data:64:output");
    $fwrite(trace, " s_axi_awready:1:output s_axi_wready:1:output s_axi_bvalid:1:output s_axi_bresp:2:output");
    $fwrite(trace, " s_axi_arready:1:output s_axi_rvalid:1:output s_axi_rdata:32:output s_axi_rresp:2:output");
    $fwrite(trace, " scan_out:8:output");
    $fwrite(trace, " cfg_sync:1:input rst_core_n:1:input rst_cfg_n:1:input seg_valid:1:input seg_data:256:input");
    $fwrite(trace, " vtx_ready:1:input s_axi_awvalid:1:input s_axi_awaddr:8:input s_axi_wvalid:1:input");
    $fwrite(trace, " s_axi_wdata:32:input s_axi_wstrb:4:input s_axi_bready:1:input s_axi_arvalid:1:input");
    $fwrite(trace, " s_axi_araddr:8:input s_axi_rready:1:input scan_en:1:input scan_in:8:input\n");
  end

  // ONE LINE AN EDGE
  // The testbench and the replay drive at the falling edge and the design changes only behind rising edges, so
  // the values read here, before this edge's assignments land, are those that the design takes at the edge. The
  // line carries the testbench's number of the cycle that the edge ends.
  always @(posedge clk_core) begin
    $fwrite(trace, "%0d %b %b %b %b %b %b %b %b %b %b %b %b %b", cycle, seg_ready, seg_slot_ready, vtx_valid,
            vtx_data, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
            s_axi_rdata, s_axi_rresp, scan_out);
    $fwrite(trace, " %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b %b\n", cfg_sync, rst_core_n, rst_cfg_n,
            seg_valid, seg_data, vtx_ready, s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb,
            s_axi_bready, s_axi_arvalid, s_axi_araddr, s_axi_rready, scan_en, scan_in);
    cycle++;
  end

  // END OF RUN
  // A trace without this line was cut short.
  final begin
    $fwrite(trace, "end %0d\n", cycle);
    $fclose(trace);
  end

endmodule
