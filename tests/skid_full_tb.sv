// Segments held at the port through a full skid register, checked against the model and traced at every edge.
`timescale 1ns / 1ps

module skid_full_tb;

  import cfl_pkg::*;

  localparam real PERIOD_NS = 1.176;
  localparam int SYNC_CYCLE = 4;             // cfg_sync pulse
  localparam int RELEASE_CYCLE = 32;         // both resets released in this cycle
  localparam int LIMIT_CYCLES = 400000;
  localparam int QUIET_CYCLES = 20000;       // no vertex for this long ends the drain
  localparam int CONTOURS = 24;              // for each slot with a context
  localparam int MINIMUM_EVENTS = 20;
  localparam logic [7:0] ADDRESS_TOLERANCE = 8'h08;
  localparam logic [7:0] ADDRESS_DEPTH_LIMIT = 8'h0C;
  localparam logic [7:0] ADDRESS_ERR_STACK = 8'h10;
  localparam logic [7:0] ADDRESS_ERR_CLOSURE = 8'h14;
  localparam logic [7:0] ADDRESS_ERR_SLOT = 8'h18;
  localparam logic [7:0] ADDRESS_LOOPS = 8'h1C;
  localparam logic [7:0] ADDRESS_VERTICES = 8'h20;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [TOLERANCE_BITS-1:0] TOLERANCE = 28'd128;
  localparam logic [LEVEL_BITS-1:0] DEPTH_LIMIT = 6'd6;
  localparam longint ONE = longint'(1) <<< WEIGHT_FRACTION;
  localparam longint GRID = 64;

  // PORTS
  logic         clk_core = 1'b0;
  logic         cfg_sync = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         seg_valid = 1'b0;
  logic [255:0] seg_data = '0;
  logic         vtx_ready = 1'b0;
  logic         s_axi_awvalid = 1'b0;
  logic [7:0]   s_axi_awaddr = 8'd0;
  logic         s_axi_wvalid = 1'b0;
  logic [31:0]  s_axi_wdata = 32'd0;
  logic [3:0]   s_axi_wstrb = 4'd0;
  logic         s_axi_bready = 1'b0;
  logic         s_axi_arvalid = 1'b0;
  logic [7:0]   s_axi_araddr = 8'd0;
  logic         s_axi_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'd0;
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

  cfl u_cfl (.*);

  always #(PERIOD_NS / 2) clk_core = ~clk_core;

  // CHECKS
  // A FAULT line means that the run itself broke, a CHECK line that the design gave a wrong result. Only the
  // first checks that fail are shown, because one lost record makes every later vertex of its slot wrong.
  localparam int CHECKS_SHOWN = 10;
  int checks_failed = 0;

  function automatic void check_failed(string text, bit always_shown = 1'b0);
    if (checks_failed < CHECKS_SHOWN || always_shown) begin
      $display("CHECK %s", text);
    end
    checks_failed++;
  endfunction

  // PSEUDO-RANDOM SOURCES
  // The preprocessor and the rasterizer draw from streams of their own, so the vertex port's pattern depends on
  // the cycle alone and the segment port's on the ports alone.
  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int unsigned sender_state = 32'h2545_F491;
  int unsigned rasterizer_state = 32'h9E37_79B9;

  // TRACE
  // One line for every clk_core edge, with the values that the edge samples, so that two runs of this bench on
  // two releases can be compared line by line.
  int     trace = 0;
  longint cycle = 0;
  string  trace_path;

  initial begin
    if (!$value$plusargs("trace=%s", trace_path)) begin
      $display("FAULT no +trace=FILE given");
      $fatal(1, "no trace file");
    end
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $display("FAULT cannot write %s", trace_path);
      $fatal(1, "no trace file");
    end
    $fwrite(trace, "ports seg_ready seg_slot_ready vtx_valid vtx_data s_axi_awready s_axi_wready s_axi_bvalid");
    $fwrite(trace, " s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp scan_out cfg_sync rst_core_n");
    $fwrite(trace, " rst_cfg_n seg_valid seg_data vtx_ready s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata");
    $fwrite(trace, " s_axi_wstrb s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready scan_en scan_in\n");
  end

  always @(posedge clk_core) begin
    $fwrite(trace, "%0d %b %b %b %h %b %b %b %b %b %b %h %b %b", cycle, seg_ready, seg_slot_ready, vtx_valid,
            vtx_data, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
            s_axi_rdata, s_axi_rresp, scan_out);
    $fwrite(trace, " %b %b %b %b %h %b %b %h %b %h %b %b %b %h %b %b %b\n", cfg_sync, rst_core_n, rst_cfg_n,
            seg_valid, seg_data, vtx_ready, s_axi_awvalid, s_axi_awaddr, s_axi_wvalid, s_axi_wdata, s_axi_wstrb,
            s_axi_bready, s_axi_arvalid, s_axi_araddr, s_axi_rready, scan_en, scan_in);
    cycle++;
  end

  final begin
    if (trace != 0) begin
      $fwrite(trace, "end %0d\n", cycle);
      $fclose(trace);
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

  // REGISTER PORT MASTER
  task automatic axi_write(logic [7:0] address, logic [31:0] data);
    bit ready_seen;
    bit response_seen;
    int wait_cycles;
    logic [1:0] response;

    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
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
      check_failed($sformatf("no write response for %02h", address));
    end else if (response !== OKAY) begin
      check_failed($sformatf("write to %02h answered %b", address, response));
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
      check_failed($sformatf("no read data for %02h", address));
    end else if (response !== OKAY) begin
      check_failed($sformatf("read of %02h answered %b", address, response));
    end
  endtask

  task automatic expect_register(string name, logic [7:0] address, logic [31:0] want);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== want) begin
      check_failed($sformatf("%s reads %08h, expected %08h", name, data, want));
    end else begin
      $display("SKID %s reads %08h", name, data);
    end
  endtask

  // RECORDS
  cfl_model::flattener model = new();

  function automatic longint homogeneous(longint value, longint weight);
    return cfl_model::round_shift(value * weight, WEIGHT_FRACTION);
  endfunction

  function automatic logic [255:0] cubic_record(int slot, bit last, longint x[4], longint y[4], longint weight);
    logic [255:0] record;
    longint value;
    record = '0;
    for (int i = 0; i < 4; i++) begin
      value = homogeneous(x[i], weight);
      record[56 * i +: 28] = value[27:0];
      value = homogeneous(y[i], weight);
      record[56 * i + 28 +: 28] = value[27:0];
    end
    record[224 +: 28] = {1'b0, weight[26:0]};
    record[254:252] = slot[2:0];
    record[255] = last;
    return record;
  endfunction

  // Second difference that gives 2^level chords at TOLERANCE, and a straight side at level 0
  function automatic longint bulge(int level);
    if (level == 0) begin
      return 0;
    end
    return (longint'(TOLERANCE) * 5 * (longint'(1) <<< (2 * (level - 1)))) / 2;
  endfunction

  // Square of four cubic sides, each a parabola bulging outwards
  logic [255:0] outbox [8][$];

  task automatic queue_pillow(int slot, longint x, longint y, longint side, int levels[4]);
    longint corner_x [5];
    longint corner_y [5];
    longint out_x [4];
    longint out_y [4];
    longint cx [4];
    longint cy [4];
    longint d;
    corner_x = '{x, x + side, x + side, x, x};
    corner_y = '{y, y, y + side, y + side, y};
    out_x = '{0, 1, 0, -1};
    out_y = '{-1, 0, 1, 0};
    for (int i = 0; i < 4; i++) begin
      d = bulge(levels[i]);
      cx[0] = corner_x[i];
      cy[0] = corner_y[i];
      cx[3] = corner_x[i + 1];
      cy[3] = corner_y[i + 1];
      cx[1] = cx[0] + (cx[3] - cx[0]) / 3 + out_x[i] * d;
      cy[1] = cy[0] + (cy[3] - cy[0]) / 3 + out_y[i] * d;
      cx[2] = cx[0] + 2 * (cx[3] - cx[0]) / 3 + out_x[i] * d;
      cy[2] = cy[0] + 2 * (cy[3] - cy[0]) / 3 + out_y[i] * d;
      outbox[slot].push_back(cubic_record(slot, i == 3, cx, cy, ONE));
    end
  endtask

  // A straight record for a slot without a context, which the block drops and counts
  function automatic logic [255:0] stray_record(int slot);
    longint x [4];
    longint y [4];
    x = '{0, 10 * GRID, 20 * GRID, 30 * GRID};
    y = '{0, 0, 0, 0};
    return cubic_record(slot, 1'b1, x, y, ONE);
  endfunction

  // PREPROCESSOR
  // Records go out in a random order of slots without regard to seg_slot_ready, so that a record for a taken
  // pending record waits in the skid register while the next one is already offered. seg_valid then stays high
  // until seg_ready returns, and the next record follows at once in most cycles.
  longint records_sent = 0;
  longint records_queued = 0;
  longint strays_sent = 0;

  function automatic int pick_slot();
    int count;
    int choice;
    count = 0;
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      count += outbox[slot].size() > 0;
    end
    if (count == 0) begin
      return -1;
    end
    if (CONTEXTS < 8 && next_random(sender_state) % 40 == 0) begin
      return CONTEXTS + int'(next_random(sender_state) % (8 - CONTEXTS));
    end
    choice = int'(next_random(sender_state) % count);
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      if (outbox[slot].size() > 0) begin
        if (choice == 0) begin
          return slot;
        end
        choice--;
      end
    end
    return -1;
  endfunction

  task automatic preprocessor();
    int slot;
    int gap;
    forever begin
      slot = pick_slot();
      if (slot < 0) begin
        break;
      end
      seg_data = slot < CONTEXTS ? outbox[slot].pop_front() : stray_record(slot);
      strays_sent += slot >= CONTEXTS;
      seg_valid = 1'b1;
      while (seg_ready !== 1'b1) begin
        @(negedge clk_core);
      end
      @(posedge clk_core);
      void'(model.segment(seg_data, TOLERANCE, DEPTH_LIMIT));
      records_sent++;
      @(negedge clk_core);
      gap = next_random(sender_state) % 8 == 0 ? int'(next_random(sender_state) % 3) + 1 : 0;
      if (gap > 0) begin
        seg_valid = 1'b0;
        repeat (gap) begin
          @(negedge clk_core);
        end
      end
    end
    seg_valid = 1'b0;
  endtask

  // RASTERIZER
  // vtx_ready alternates between stretches low and high, some low ones long enough to fill the rings, and the
  // high stretches have single cycles low. The pattern depends on the cycle alone.
  int     stretch_left = 0;
  bit     stretch_high = 1'b0;
  longint vertices_taken = 0;
  longint last_vertex_cycle = 0;

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1) begin
      if (stretch_left == 0) begin
        stretch_high = !stretch_high;
        if (stretch_high) begin
          stretch_left = 4 + int'(next_random(rasterizer_state) % 400);
        end else if (next_random(rasterizer_state) % 6 == 0) begin
          stretch_left = 1500 + int'(next_random(rasterizer_state) % 2000);
        end else begin
          stretch_left = 8 + int'(next_random(rasterizer_state) % 600);
        end
      end
      stretch_left--;
      vtx_ready = stretch_high && next_random(rasterizer_state) % 10 != 0;
    end
  end

  always @(posedge clk_core) begin
    if (vtx_valid === 1'b1 && vtx_ready === 1'b1) begin
      check_vertex(vtx_data);
    end
  end

  function automatic void check_vertex(logic [63:0] word);
    int slot;
    logic [63:0] want;
    slot = int'(word[50:48]);
    vertices_taken++;
    last_vertex_cycle = cycle;
    if (slot >= CONTEXTS) begin
      check_failed($sformatf("vertex %h for slot %0d, which has no context", word, slot));
      return;
    end
    if (model.expected[slot].size() == 0) begin
      check_failed($sformatf("unexpected vertex %h in cycle %0d", word, cycle));
      return;
    end
    want = model.expected[slot].pop_front();
    if (word !== want) begin
      check_failed($sformatf("vertex %h in cycle %0d, expected %h", word, cycle, want));
    end
  endfunction

  // SKID EVENTS
  // Counted from the ingest's own registers, for the report only. s[k] and p[k] are skid_valid and port_valid
  // in cycle k, and x[k] a transfer at the edge that ends cycle k.
  //  held:      seg_valid high and seg_ready low
  //  shut:      s[k], p[k] and s[k+1], the skid stays full over an edge while a record waits behind it
  //  handover:  s[k], p[k], !s[k+1], x[k+1] and s[k+2], the skid drains with a record behind it and at the
  //             next edge takes that record while the port register takes a new one
  longint held_cycles = 0;
  longint shut_edges = 0;
  longint drain_edges = 0;
  longint handovers = 0;
  logic   skid_now;
  logic   port_now;
  logic   skid_1 = 1'b0;                     // one cycle back
  logic   port_1 = 1'b0;
  logic   skid_2 = 1'b0;                     // two cycles back
  logic   port_2 = 1'b0;
  logic   transfer_1 = 1'b0;

  always @(posedge clk_core) begin
    skid_now = u_cfl.u_ingest.skid_valid === 1'b1;
    port_now = u_cfl.u_ingest.port_valid === 1'b1;
    if (rst_core_n === 1'b1 && seg_valid === 1'b1 && seg_ready === 1'b0) begin
      held_cycles++;
    end
    if (skid_1 && port_1 && skid_now) begin
      shut_edges++;
    end
    if (skid_1 && port_1 && !skid_now) begin
      drain_edges++;
    end
    if (skid_2 && port_2 && !skid_1 && transfer_1 && skid_now) begin
      handovers++;
    end
    skid_2 = skid_1;
    port_2 = port_1;
    skid_1 = skid_now;
    port_1 = port_now;
    transfer_1 = seg_valid === 1'b1 && seg_ready === 1'b1;
  end

  // STIMULUS
  int levels [4];

  initial begin
    for (int contour = 0; contour < CONTOURS; contour++) begin
      for (int slot = 0; slot < CONTEXTS; slot++) begin
        foreach (levels[i]) begin
          levels[i] = int'(next_random(sender_state) % 6);
        end
        queue_pillow(slot, (slot - 4) * 3000 * GRID, (contour - 5) * 3000 * GRID, 2400 * GRID, levels);
      end
    end
    foreach (outbox[slot]) begin
      records_queued += outbox[slot].size();
    end

    wait (cycle == SYNC_CYCLE);
    @(negedge clk_core);
    cfg_sync = 1'b1;
    @(negedge clk_core);
    cfg_sync = 1'b0;

    wait (cycle == RELEASE_CYCLE);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (4) begin
      fabric_cycle();
    end

    // registers for the whole run
    axi_write(ADDRESS_TOLERANCE, 32'(TOLERANCE));
    axi_write(ADDRESS_DEPTH_LIMIT, 32'(DEPTH_LIMIT));
    expect_register("TOLERANCE", ADDRESS_TOLERANCE, 32'(TOLERANCE));
    expect_register("DEPTH_LIMIT", ADDRESS_DEPTH_LIMIT, 32'(DEPTH_LIMIT));

    // traffic
    @(negedge clk_core);
    preprocessor();
    $display("SKID %0d records sent by cycle %0d, %0d of them for slots without a context", records_sent, cycle,
             strays_sent);
    if (records_sent - strays_sent != records_queued) begin
      check_failed($sformatf("%0d of %0d queued records sent", records_sent - strays_sent, records_queued), 1'b1);
    end

    // drain
    last_vertex_cycle = cycle;
    while (cycle < last_vertex_cycle + QUIET_CYCLES) begin
      int waiting;
      waiting = 0;
      for (int slot = 0; slot < CONTEXTS; slot++) begin
        waiting += model.expected[slot].size();
      end
      if (waiting == 0) begin
        break;
      end
      @(negedge clk_core);
    end
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      if (model.expected[slot].size() > 0) begin
        check_failed($sformatf("%0d vertices of slot %0d never came", model.expected[slot].size(), slot));
      end
    end
    repeat (16) begin
      @(negedge clk_core);
    end
    fabric_cycle();

    // counters against the model
    expect_register("VERTICES", ADDRESS_VERTICES, 32'(vertices_taken));
    expect_register("ERR_STACK", ADDRESS_ERR_STACK, 32'(model.stack_errors));
    expect_register("ERR_CLOSURE", ADDRESS_ERR_CLOSURE, 32'(model.closure_errors));
    expect_register("ERR_SLOT", ADDRESS_ERR_SLOT, 32'(model.slot_errors));
    expect_register("LOOPS", ADDRESS_LOOPS, 32'(model.loops));
    if (vertices_taken != model.vertices_sent) begin
      check_failed($sformatf("%0d vertices taken, the model sent %0d", vertices_taken, model.vertices_sent), 1'b1);
    end

    $display("SKID %0d records, %0d vertices, %0d cycles", records_sent, vertices_taken, cycle);
    $display("SKID %0d cycles with seg_valid high and seg_ready low", held_cycles);
    $display("SKID %0d edges with the skid full and a record behind it", shut_edges);
    $display("SKID %0d edges draining the skid with a record behind it", drain_edges);
    $display("SKID %0d drains followed at the next edge by a skid refill and a port register refill", handovers);
    if (held_cycles < MINIMUM_EVENTS || shut_edges < MINIMUM_EVENTS || handovers < MINIMUM_EVENTS) begin
      check_failed($sformatf("the run reached the full skid too rarely (fewer than %0d of a kind)", MINIMUM_EVENTS),
                   1'b1);
    end

    if (checks_failed > 0) begin
      $display("SKID run failed, %0d checks", checks_failed);
    end else begin
      $display("SKID run passed");
    end
    $finish;
  end

  initial begin
    wait (cycle == LIMIT_CYCLES);
    $display("FAULT no end after %0d cycles", LIMIT_CYCLES);
    $display("SKID run failed, time-out");
    $finish;
  end

endmodule
