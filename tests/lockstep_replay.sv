// Release RTL driven cycle by cycle from the port trace of another run.
`timescale 1ns / 1ps

module cfl_lockstep_replay;

  logic         clk_core;
  logic         cfg_sync;
  logic         rst_core_n;
  logic         rst_cfg_n;
  logic         seg_valid;
  logic         seg_ready;
  logic [7:0]   seg_slot_ready;
  logic [255:0] seg_data;
  logic         vtx_valid;
  logic         vtx_ready;
  logic [63:0]  vtx_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  cfl dut (.*);

  // CLOCK
  real period_ns;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $fatal(1, "REPLAY no +period_ns");
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // TRACE COLUMNS
  string path;
  int    stimulus;
  int    column_of[string];
  int    width_of[string];
  string fields[$];

  function automatic void split(string line);
    int start = 0;
    fields.delete();
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line.getc(i) inside {8'd32, 8'd10, 8'd13}) begin   // space, line feed, return
        if (i > start)
          fields.push_back(line.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic logic [255:0] column(string name, int width, longint cycle);
    string        text;
    logic [255:0] value = '0;
    if (!column_of.exists(name) || width_of[name] != width)
      $fatal(1, "REPLAY %s: no %0d-bit input column %s", path, width, name);
    text = fields[column_of[name]];
    if (text.len() != width)
      $fatal(1, "REPLAY %s: %s has %0d bits in cycle %0d", path, name, text.len(), cycle);
    for (int i = 0; i < width; i++) begin
      case (text.getc(width - 1 - i))
        "0": value[i] = 1'b0;
        "1": value[i] = 1'b1;
        "x", "X": value[i] = 1'bx;
        "z", "Z": value[i] = 1'bz;
        default: $fatal(1, "REPLAY %s: %s holds '%s' in cycle %0d", path, name, text, cycle);
      endcase
    end
    return value;
  endfunction

  // STIMULUS
  // Each line's inputs go on the ports at the falling edge before the rising edge that the line was taken at,
  // as the testbench drove them. Values with x or z are driven as they were recorded.
  initial begin
    string  line;
    longint cycle;
    longint ends_at;

    if (!$value$plusargs("stimulus=%s", path))
      $fatal(1, "REPLAY no +stimulus");
    stimulus = $fopen(path, "r");
    if (stimulus == 0)
      $fatal(1, "REPLAY cannot read %s", path);

    if ($fgets(line, stimulus) == 0)
      $fatal(1, "REPLAY %s is empty", path);
    split(line);
    if (fields.size() == 0 || fields[0] != "ports")
      $fatal(1, "REPLAY %s has no port header", path);
    for (int i = 1; i < fields.size(); i++) begin
      string name;
      int    width;
      int    colon;
      colon = -1;
      for (int k = 0; k < fields[i].len(); k++)
        if (fields[i].getc(k) == ":") begin
          colon = k;
          break;
        end
      if (colon < 1)
        $fatal(1, "REPLAY %s: unparsed header entry %s", path, fields[i]);
      name = fields[i].substr(0, colon - 1);
      width = fields[i].substr(colon + 1, fields[i].len() - 1).atoi();
      column_of[name] = i;
      width_of[name] = width;
    end

    cycle = 0;
    forever begin
      if ($fgets(line, stimulus) == 0)
        $fatal(1, "REPLAY %s stops after cycle %0d without its end line", path, cycle - 1);
      split(line);
      if (fields.size() == 2 && fields[0] == "end") begin
        ends_at = fields[1].atoi();
        if (ends_at != cycle)
          $fatal(1, "REPLAY %s ends at cycle %0d but holds %0d lines", path, ends_at, cycle);
        break;
      end
      if (fields.size() != column_of.num() + 1 || fields[0].atoi() != cycle)
        $fatal(1, "REPLAY %s: line of cycle %0d is malformed", path, cycle);

      cfg_sync = 1'(column("cfg_sync", 1, cycle));
      rst_core_n = 1'(column("rst_core_n", 1, cycle));
      rst_cfg_n = 1'(column("rst_cfg_n", 1, cycle));
      seg_valid = 1'(column("seg_valid", 1, cycle));
      seg_data = column("seg_data", 256, cycle);
      vtx_ready = 1'(column("vtx_ready", 1, cycle));
      s_axi_awvalid = 1'(column("s_axi_awvalid", 1, cycle));
      s_axi_awaddr = 8'(column("s_axi_awaddr", 8, cycle));
      s_axi_wvalid = 1'(column("s_axi_wvalid", 1, cycle));
      s_axi_wdata = 32'(column("s_axi_wdata", 32, cycle));
      s_axi_wstrb = 4'(column("s_axi_wstrb", 4, cycle));
      s_axi_bready = 1'(column("s_axi_bready", 1, cycle));
      s_axi_arvalid = 1'(column("s_axi_arvalid", 1, cycle));
      s_axi_araddr = 8'(column("s_axi_araddr", 8, cycle));
      s_axi_rready = 1'(column("s_axi_rready", 1, cycle));
      scan_en = 1'(column("scan_en", 1, cycle));
      scan_in = 8'(column("scan_in", 8, cycle));

      @(posedge clk_core);
      @(negedge clk_core);
      cycle++;
    end

    $fclose(stimulus);
    $display("REPLAY %0d cycles from %s", cycle, path);
    $finish;
  end

endmodule
