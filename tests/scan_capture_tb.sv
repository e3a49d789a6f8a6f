// Scan capture of the routed netlist against the synthesized netlist started from the same state.
`timescale 1ns / 1ps

module scan_capture_tb;
  import scan_chains_pkg::*;
  import scan_capture_pkg::*;

  localparam real PERIOD_NS = 10.0;          // shift mode
  localparam real SETTLE_NS = PERIOD_NS / 100;
  localparam int FIRST_EDGE = 4;

  // PORTS
  // Resets stay released and cfg_sync is low at every capture, so the capture is a functional cycle and clk_cfg
  // keeps its phase. The synthesized netlist is clocked only for the capture edge.
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic         seg_valid;
  logic [255:0] seg_data;
  logic         vtx_ready;
  logic         s_axi_awvalid;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_wvalid;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bready;
  logic         s_axi_arvalid;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_rready;
  wire  [7:0]   scan_out;

  // NETLISTS
  // Each netlist has a run of its own, because the simulator shifted more than ten times slower with the
  // synthesized netlist beside the routed one. The routed netlist's run writes a record of every pattern, and
  // the synthesized netlist's run (REFERENCE_NETLIST) starts from it.
`ifdef REFERENCE_NETLIST
  logic         cfg_sync = 1'b0;
  logic         clock_enable = 1'b0;
  wire          netlist_clock = clk_core & clock_enable;

  cfl_reference reference (
    .clk_core       (netlist_clock),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (),
`else
  logic         cfg_sync = 1'b1;

  cfl dut (
    .clk_core       (clk_core),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
`endif
    .cfg_sync       (cfg_sync),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .seg_valid      (seg_valid),
    .seg_ready      (),
    .seg_slot_ready (),
    .seg_data       (seg_data),
    .vtx_valid      (),
    .vtx_ready      (vtx_ready),
    .vtx_data       (),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (),
    .s_axi_rresp    ()
  );

  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  // RANDOM STREAMS
  int unsigned chain_random [CHAINS];
  int unsigned input_random = 32'h6a09_e667;
  int unsigned memory_random = 32'hbb67_ae85;
  logic [255:0] read_word [MACROS];

  function automatic int unsigned xorshift(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [255:0] random_memory_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++) begin
      word[part * 32 +: 32] = xorshift(memory_random);
    end
    return word;
  endfunction

  task automatic drive_inputs();
    for (int part = 0; part < 8; part++) begin
      seg_data[part * 32 +: 32] = xorshift(input_random);
    end
    {seg_valid, vtx_ready, s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready} =
      xorshift(input_random);
    {s_axi_awaddr, s_axi_araddr, s_axi_wstrb} = xorshift(input_random);
    s_axi_wdata = xorshift(input_random);
  endtask

`ifdef REFERENCE_NETLIST
  `include "scan_capture_reference.svh"
`else
  `include "scan_capture_dut.svh"
`endif

  // SRAM READ PATTERNS
  // Pattern 0 is random. In patterns 1 + 2k and 2 + 2k the stack pop and the ring read of bank k return at the
  // capture, so the stack SRAM's read data goes into write_values and level and the ring SRAM's into the vertex
  // buffer. The second of the two gets the inverse of the first one's read data, so every read data bit is
  // captured both as 0 and as 1. The registers below are loaded with fixed values for that. A kit flop holds
  // the inverse of its register at QN, because synthesis feeds D with the register's next value.
  localparam int BANKS = MACROS / 2;           // one stack and one ring SRAM each
  localparam int PATTERNS = 1 + 2 * BANKS;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int CONTEXT_BITS = $clog2(2 * BANKS);
  localparam int SELECTS = 6;
  localparam string SELECT_NAME [SELECTS] = '{"u_subdivide.l4_pop", "u_subdivide.l4_split",
                                              "u_subdivide.l4_context", "u_ingest.load_valid",
                                              "u_stack.read_bank", "u_ring.read_returning"};
  localparam int SELECT_WIDTH [SELECTS] = '{1, 1, CONTEXT_BITS, 1, BANK_BITS, BANKS};
  localparam string SELECT_UNIT [2] = '{"u_stack", "u_ring"};

  function automatic int bank_of(int pattern);
    return pattern > 0 ? (pattern - 1) / 2 : -1;
  endfunction

  function automatic bit inverted_read(int pattern);
    return pattern > 0 && (pattern - 1) % 2 == 1;
  endfunction

  // CAPTURE EDGES
  logic counting = 1'b0;
  int   capture_edges [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_edges
    always @(posedge chain_clock[chain]) begin
      if (counting) capture_edges[chain]++;
    end
  end

  // RECORD
  // One line a pattern holds the loaded flops, the held registers, the flops after the capture and the
  // unloaded bits, each as the flops' QN.
  string record_path;
  int    record;
  int    faults = 0;
  logic  loaded [FLOPS];
  logic  held [HELD];
  logic  captured [FLOPS];
  logic  unloaded [FLOPS];

  function automatic logic [FLOPS-1:0] pack(const ref logic state [FLOPS]);
    logic [FLOPS-1:0] bits;
    for (int index = 0; index < FLOPS; index++) begin
      bits[index] = state[index];
    end
    return bits;
  endfunction

  function automatic void unpack(input logic [FLOPS-1:0] bits, ref logic state [FLOPS]);
    for (int index = 0; index < FLOPS; index++) begin
      state[index] = bits[index];
    end
  endfunction

  function automatic logic [HELD-1:0] pack_held();
    logic [HELD-1:0] bits;
    for (int index = 0; index < HELD; index++) begin
      bits[index] = held[index];
    end
    return bits;
  endfunction

  task automatic open_record(string mode);
    if (!$value$plusargs("capture_record=%s", record_path)) begin
      $fatal(1, "scan capture: no +capture_record");
    end
    record = $fopen(record_path, mode);
    if (record == 0) begin
      $fatal(1, "scan capture: can't open %s", record_path);
    end
  endtask

  task automatic write_record(int pattern);
    $fdisplay(record, "pattern %0d %b %b %b %b", pattern, pack(loaded), pack_held(), pack(captured),
              pack(unloaded));
  endtask

  function automatic bit read_record(int pattern);
    int               number;
    logic [FLOPS-1:0] loaded_bits;
    logic [HELD-1:0]  held_bits;
    logic [FLOPS-1:0] captured_bits;
    logic [FLOPS-1:0] unloaded_bits;
    if ($fscanf(record, " pattern %d %b %b %b %b", number, loaded_bits, held_bits, captured_bits,
                unloaded_bits) != 5 || number != pattern) begin
      return 1'b0;
    end
    unpack(loaded_bits, loaded);
    unpack(captured_bits, captured);
    unpack(unloaded_bits, unloaded);
    for (int index = 0; index < HELD; index++) begin
      held[index] = held_bits[index];
    end
    return 1'b1;
  endfunction

`ifndef REFERENCE_NETLIST
  // SELECTED READ
  int   select_flop [SELECTS][$];
  logic preset [FLOPS];

  // A synthesized register keeps its RTL name, followed by '$' and the kind of cell.
  function automatic int flop_index(string register);
    for (int index = 0; index < FLOPS; index++) begin
      if (FLOP_NAME[index] == register) return index;
      if (FLOP_NAME[index].len() > register.len() &&
          FLOP_NAME[index].substr(0, register.len()) == {register, "$"}) return index;
    end
    return -1;
  endfunction

  function automatic int find_select_flops();
    int missing = 0;
    for (int select = 0; select < SELECTS; select++) begin
      for (int bit_index = 0; bit_index < SELECT_WIDTH[select]; bit_index++) begin
        string name = SELECT_WIDTH[select] == 1 ? SELECT_NAME[select]
                                                : $sformatf("%s[%0d]", SELECT_NAME[select], bit_index);
        select_flop[select].push_back(flop_index(name));
        if (select_flop[select][$] < 0) begin
          $display("FAULT %s is in no chain, so the SRAM patterns can't select a read", name);
          missing++;
        end
      end
    end
    return missing;
  endfunction

  function automatic void choose_pattern(int pattern);
    int bank = bank_of(pattern);
    int value [SELECTS] = '{1, 0, bank, 0, bank, 1 << bank};
    for (int index = 0; index < FLOPS; index++) begin
      preset[index] = 1'bx;
    end
    if (pattern == 0) return;
    for (int select = 0; select < SELECTS; select++) begin
      for (int bit_index = 0; bit_index < SELECT_WIDTH[select]; bit_index++) begin
        int index = select_flop[select][bit_index];
        if (index >= 0) preset[index] = !value[select][bit_index];
      end
    end
  endfunction

  function automatic string selection(const ref logic state [FLOPS]);
    string text = "";
    for (int select = 0; select < SELECTS; select++) begin
      string value = "";
      for (int bit_index = 0; bit_index < SELECT_WIDTH[select]; bit_index++) begin
        int index = select_flop[select][bit_index];
        value = {index < 0 ? "-" : $sformatf("%b", !state[index]), value};
      end
      text = {text, select > 0 ? ", " : "", SELECT_NAME[select], " ", value};
    end
    return text;
  endfunction

  // SHIFT
  // Chain c shifts on the edges C - DIVIDE[c] * k, k = LENGTH[c] down to 1, before the capture edge C, and its
  // flop p (counted from scan_in) then holds the bit sent in shift LENGTH[c] - 1 - p. The same shifts unload
  // the capture before, at edge U, reading scan_out after edge U + DIVIDE[c] * k, k = 0 to LENGTH[c] - 1.
  int   clock_edge = -1;
  bit   sent [CHAINS][$];
  logic received [CHAINS][$];

  always @(posedge clk_core) clock_edge++;

  function automatic bit unload_done();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (received[chain].size() < LENGTH[chain]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic shift(int unload_edge, int load_edge);
    forever begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (unload_edge >= 0 && (clock_edge - unload_edge) % DIVIDE[chain] == 0 &&
            received[chain].size() < LENGTH[chain]) begin
          received[chain].push_back(scan_out[chain]);
        end
        if (load_edge >= 0 && (load_edge - clock_edge) % DIVIDE[chain] == 0 &&
            load_edge - clock_edge <= (LENGTH[chain] + 1) * DIVIDE[chain] &&
            sent[chain].size() < LENGTH[chain]) begin
          int index = FIRST[chain] + LENGTH[chain] - 1 - sent[chain].size();
          if ($isunknown(preset[index])) begin
            sent[chain].push_back(xorshift(chain_random[chain]) >> 31);
          end else begin
            sent[chain].push_back(preset[index] ^ LOAD_INVERT[index]);
          end
          scan_in[chain] = sent[chain][$];
        end
      end
      if (load_edge >= 0 ? clock_edge == load_edge - 1 : unload_done()) break;
      @(posedge clk_core);
      @(negedge clk_core);
    end
  endtask

  // LOAD, CAPTURE AND UNLOAD
  // One shift sequence unloads each capture and loads the next pattern.
  int   capture_edge;
  int   pattern_edges = 0;
  int   cfg_phase = -1;
  logic final_loaded [FLOPS];

  initial begin
    open_record("w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_random[chain] = 32'h3c6e_f372 + 32'h9e37_79b9 * (chain + 1);
      if ((LENGTH[chain] + 1) * DIVIDE[chain] > pattern_edges) begin
        pattern_edges = (LENGTH[chain] + 1) * DIVIDE[chain];
      end
    end
    pattern_edges += pattern_edges % 2;
    capture_edge = FIRST_EDGE + pattern_edges;
    faults += find_select_flops();

    // phase of clk_cfg
    // cfg_sync is high at edge 0 only. A clk_cfg that is still high at a falling edge of clk_core rose on the
    // edge before, and the capture edge is moved onto that phase.
    @(posedge clk_core);
    @(negedge clk_core);
    cfg_sync = 1'b0;
    for (int edge_count = 1; edge_count < FIRST_EDGE; edge_count++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (DIVIDE[chain] == 2 && chain_clock[chain] === 1'b1) begin
          cfg_phase = edge_count % 2;
        end
      end
    end
    if (cfg_phase >= 0 && capture_edge % 2 != cfg_phase) begin
      capture_edge++;
    end

    choose_pattern(0);
    drive_inputs();
    shift(-1, capture_edge);

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int position = 0; position < LENGTH[chain]; position++) begin
          loaded[FIRST[chain] + position] = sent[chain][LENGTH[chain] - 1 - position] ^
                                            LOAD_INVERT[FIRST[chain] + position];
        end
        sent[chain].delete();
        received[chain].delete();
        capture_edges[chain] = 0;
      end
      read_flops(final_loaded);
      read_held(held);
      check_load(pattern);
      fill_memories(inverted_read(pattern));

      // capture
      scan_en = 1'b0;
      scan_in = '0;
      #(SETTLE_NS);
      counting = 1'b1;
      @(posedge clk_core);
      @(negedge clk_core);
      counting = 1'b0;
      read_flops(captured);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (capture_edges[chain] != 1) begin
          $display("FAULT pattern %0d chain %0d: %0d capture edges in the routed netlist", pattern, chain,
                   capture_edges[chain]);
          faults++;
        end
      end
      $display("CAPTURE pattern %0d: %s%s", pattern, selection(final_loaded),
               inverted_read(pattern) ? ", read data inverted" : "");

      // unload, and load the next pattern
      scan_en = 1'b1;
      #(PERIOD_NS / 20);
      if (pattern + 1 < PATTERNS) begin
        choose_pattern(pattern + 1);
        drive_inputs();
        shift(capture_edge, capture_edge + pattern_edges);
      end else begin
        shift(capture_edge, -1);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int position = 0; position < LENGTH[chain]; position++) begin
          unloaded[FIRST[chain] + position] = received[chain][LENGTH[chain] - 1 - position] ^
                                              UNLOAD_INVERT[FIRST[chain] + position];
        end
      end
      write_record(pattern);
      capture_edge += pattern_edges;
    end
    $fclose(record);

    if (cfg_phase < 0 && DIVIDE.or() with (item == 2)) begin
      $display("FAULT clk_cfg did not rise on clk_core edges 1 to %0d", FIRST_EDGE - 1);
      faults++;
    end
    $display("CAPTURE routed netlist: %0d patterns %0d clk_core edges apart, clk_cfg rising on %s edges, %0d faults",
             PATTERNS, pattern_edges, cfg_phase == 0 ? "even" : "odd", faults);
    if (faults > 0) begin
      $display("FAIL check_scan_capture");
      $error("scan capture: %0d faults in the routed netlist", faults);
    end
    $finish;
  end

  // Flop p of a chain is loaded from shift LENGTH - 1 - p, and every held register must be known.
  task automatic check_load(int pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int not_loaded = 0;
      int first_not_loaded = -1;
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (final_loaded[FIRST[chain] + position] !== loaded[FIRST[chain] + position]) begin
          not_loaded++;
          if (first_not_loaded < 0) first_not_loaded = position;
        end
      end
      if (not_loaded > 0) begin
        $display("FAULT pattern %0d chain %0d: %0d flops not loaded as shifted, first %s (position %0d)", pattern,
                 chain, not_loaded, FLOP_NAME[FIRST[chain] + first_not_loaded], first_not_loaded);
        faults++;
      end
    end
    for (int index = 0; index < HELD; index++) begin
      if ($isunknown(held[index])) begin
        $display("FAULT pattern %0d: %s is unknown at the capture", pattern, HELD_NAME[index]);
        faults++;
      end
    end
  endtask
`endif

`ifdef REFERENCE_NETLIST
  // SRAM READ DATA AT CAPTURE
  // Each macro's read data is inverted in turn, and a flop whose D follows takes SRAM read data at the capture.
  int macro_flops [PATTERNS][MACROS];
  int sram_flops [PATTERNS];

  task automatic trace_read_data(int pattern);
    logic unchanged [FLOPS];
    logic inverted [FLOPS];
    bit   follows [FLOPS];
    read_data(unchanged);
    for (int macro = 0; macro < MACROS; macro++) begin
      invert_read_data(macro);
      #(SETTLE_NS);
      read_data(inverted);
      invert_read_data(macro);
      for (int index = 0; index < FLOPS; index++) begin
        if (inverted[index] !== unchanged[index]) begin
          macro_flops[pattern][macro]++;
          follows[index] = 1'b1;
        end
      end
    end
    #(SETTLE_NS);
    for (int index = 0; index < FLOPS; index++) begin
      sram_flops[pattern] += follows[index];
    end
  endtask

  // LOAD AND CAPTURE
  logic expected [FLOPS];
  logic state [FLOPS + HELD];

  initial begin
    open_record("r");
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      if (!read_record(pattern)) begin
        $display("FAULT the record %s has no pattern %0d", record_path, pattern);
        faults++;
        break;
      end
      // The synthesized netlist takes the loaded state and the held registers of the routed one, and the same
      // inputs and memory contents.
      drive_inputs();
      fill_memories(inverted_read(pattern));
      @(negedge clk_core);
      for (int index = 0; index < FLOPS; index++) begin
        state[index] = loaded[index];
      end
      for (int index = 0; index < HELD; index++) begin
        state[FLOPS + index] = held[index];
      end
      load(state);
      #(SETTLE_NS);
      trace_read_data(pattern);

      for (int chain = 0; chain < CHAINS; chain++) begin
        capture_edges[chain] = 0;
      end
      clock_enable = 1'b1;
      counting = 1'b1;
      @(posedge clk_core);
      @(negedge clk_core);
      counting = 1'b0;
      clock_enable = 1'b0;
      read_flops(expected);

      // A tied spare has no register here, and its QN after the capture is the inverse of its tie.
      for (int index = 0; index < FLOPS; index++) begin
        if (TIED[index]) expected[index] = TIED_QN[index];
      end
      check(pattern);
    end
    $fclose(record);
    finish();
    $finish;
  end

  // CHECK
  // A bit that is unknown in either netlist fails. A spare that is wrong is named once.
  bit spare_wrong [FLOPS];

  task automatic check(int pattern);
    int pattern_changed = 0;
    int pattern_wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int changed = 0;
      int wrong = 0;
      int unknown = 0;
      int reference_unknown = 0;
      int first_wrong = -1;
      int first_reference_unknown = -1;

      for (int position = 0; position < LENGTH[chain]; position++) begin
        int index = FIRST[chain] + position;
        if ($isunknown(expected[index])) begin
          reference_unknown++;
          if (first_reference_unknown < 0) first_reference_unknown = position;
        end else if (unloaded[index] !== expected[index]) begin
          wrong++;
          if ($isunknown(unloaded[index])) unknown++;
          if (first_wrong < 0) first_wrong = position;
        end
        if (expected[index] !== loaded[index]) begin
          changed++;
        end
        if (TIED[index] && unloaded[index] !== expected[index] && !spare_wrong[index]) begin
          $display("FAULT pattern %0d chain %0d: spare %s captured QN %b, expected %b from D tied %s (position %0d)",
                   pattern, chain, FLOP_NAME[index], unloaded[index], expected[index], TIED_QN[index] ? "low" : "high",
                   position);
          spare_wrong[index] = 1'b1;
          faults++;
        end
      end

      $display("pattern %0d chain %0d: %s, %0d flops, %0d changed by the capture, %0d wrong (%0d unknown)",
               pattern, chain, DIVIDE[chain] == 2 ? "clk_cfg" : "clk_core", LENGTH[chain], changed, wrong,
               unknown);
      if (capture_edges[chain] != 1) begin
        $display("FAULT pattern %0d chain %0d: %0d capture edges in the synthesized netlist", pattern, chain,
                 capture_edges[chain]);
        faults++;
      end
      if (wrong > 0) begin
        int index = FIRST[chain] + first_wrong;
        $display("FAULT pattern %0d chain %0d: %0d of %0d bits wrong (%0d unknown), first at %s (position %0d)",
                 pattern, chain, wrong, LENGTH[chain], unknown, FLOP_NAME[index], first_wrong);
        $display("FAULT pattern %0d chain %0d: position %0d unloaded as %b, held %b after the capture, reference %b",
                 pattern, chain, first_wrong, unloaded[index], captured[index], expected[index]);
        faults++;
      end
      if (reference_unknown > 0) begin
        $display("FAULT pattern %0d chain %0d: %0d bits unknown in the synthesized netlist, first at %s (position %0d)",
                 pattern, chain, reference_unknown, FLOP_NAME[FIRST[chain] + first_reference_unknown],
                 first_reference_unknown);
        faults++;
      end
      pattern_changed += changed;
      pattern_wrong += wrong;
    end

    // The patterns of bank k must take the read data of both its SRAMs.
    if (pattern > 0) begin
      foreach (SELECT_UNIT[unit]) begin
        string prefix = $sformatf("%s.g_bank[%0d].", SELECT_UNIT[unit], bank_of(pattern));
        int    macro = -1;
        for (int index = 0; index < MACROS; index++) begin
          if (MACRO_NAME[index].substr(0, prefix.len() - 1) == prefix) macro = index;
        end
        if (macro < 0) begin
          $display("FAULT pattern %0d: no macro %s*", pattern, prefix);
          faults++;
        end else if (macro_flops[pattern][macro] == 0) begin
          $display("FAULT pattern %0d: the read data of %s reaches no flop", pattern, MACRO_NAME[macro]);
          faults++;
        end
      end
    end
    $display("CAPTURE pattern %0d: %0d flops take SRAM read data, %0d changed by the capture, %0d wrong", pattern,
             sram_flops[pattern], pattern_changed, pattern_wrong);
  endtask

  task automatic finish();
    for (int macro = 0; macro < MACROS; macro++) begin
      string counts = "";
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        counts = {counts, pattern > 0 ? ", " : "", $sformatf("%0d", macro_flops[pattern][macro])};
      end
      $display("CAPTURE %s: read data reaches %s flops in patterns 0 to %0d", MACRO_NAME[macro], counts,
               PATTERNS - 1);
    end
    $display("CAPTURE spare flops: %0d compared with their tie in %0d patterns, %0d wrong, %0d by the name list",
             TIED_SPARES, PATTERNS, spare_wrong.sum() with (int'(item)), LISTED_SPARES);
    $display("CAPTURE %0d patterns, %0d chains, %0d flops, %0d held registers, %0d faults", PATTERNS, CHAINS, FLOPS,
             HELD, faults);
    if (faults > 0) begin
      $display("FAIL check_scan_capture");
      $error("scan capture: %0d faults", faults);
    end else begin
      $display("PASS check_scan_capture");
    end
  endtask
`endif

endmodule
