package cfl_tb_pkg;

  import cfl_pkg::*;
  import cfl_model::*;

  class cfl_bench;

    localparam logic [7:0] ADDRESS_ID = 8'h00;
    localparam logic [7:0] ADDRESS_STATUS = 8'h04;
    localparam logic [7:0] ADDRESS_TOLERANCE = 8'h08;
    localparam logic [7:0] ADDRESS_DEPTH_LIMIT = 8'h0C;
    localparam logic [7:0] ADDRESS_ERR_STACK = 8'h10;
    localparam logic [7:0] ADDRESS_ERR_CLOSURE = 8'h14;
    localparam logic [7:0] ADDRESS_ERR_SLOT = 8'h18;
    localparam logic [7:0] ADDRESS_LOOPS = 8'h1C;
    localparam logic [7:0] ADDRESS_VERTICES = 8'h20;
    localparam logic [31:0] ID_VALUE = 32'h0CF1_0102;
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam longint ONE = longint'(1) <<< WEIGHT_FRACTION;
    localparam longint GRID = 64;
    localparam logic [7:0] ALL_BUSY = 8'((1 << CONTEXTS) - 1);

    virtual cfl_tb_if port;
    string test;
    real period_ns;
    int seed;
    int errors;
    flattener model;

    // REPORTING
    function automatic string vertex_text(logic [63:0] word);
      return $sformatf("slot %0d (%0d, %0d) first %0d last %0d source %0d closure %0d", word[50:48],
                       $signed(word[23:0]), $signed(word[47:24]), word[51], word[52], word[54:53], word[55]);
    endfunction

    task automatic finish_bench();
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endtask

    task automatic fail(string text);
      errors++;
      $display("ERROR cycle %0d: %s", port.cycle, text);
      if (errors >= 12) begin
        $display("too many errors, stopping");
        finish_bench();
      end
    endtask

    task automatic note(string text);
      $display("cycle %0d: %s", port.cycle, text);
    endtask

    // Watchdog, in clk_core cycles
    longint watchdog_cycles = 400000;

    task automatic watchdog();
      while (port.cycle < watchdog_cycles)
        @(negedge port.clk_core);
      fail("watchdog: the run did not finish");
      finish_bench();
    endtask

    // Register port outputs change only on a rising edge of clk_cfg
    bit phase_known;
    logic [40:0] axi_outputs_before;

    function automatic logic [40:0] axi_outputs();
      return {port.s_axi_awready, port.s_axi_wready, port.s_axi_bvalid, port.s_axi_bresp, port.s_axi_arready,
              port.s_axi_rvalid, port.s_axi_rdata, port.s_axi_rresp};
    endfunction

    task automatic phase_monitor();
      forever begin
        @(negedge port.clk_core);
        if (phase_known && !port.cfg_rose && axi_outputs() !== axi_outputs_before)
          fail($sformatf("register port outputs changed without a clk_cfg edge (%h to %h)", axi_outputs_before,
                         axi_outputs()));
        if (phase_known && port.rst_cfg_n === 1'b1 && port.s_axi_awready !== port.s_axi_wready)
          fail("s_axi_awready and s_axi_wready differ");
        axi_outputs_before = axi_outputs();
      end
    endtask

    // SYNCHRONIZED RESETS
    // The bench's copies of the two reset synchronizers, two flops and the reset register each, give the
    // synchronized reset of every clk_core cycle: high from the third edge of its own clock after the pin falls
    // up to the third edge after the pin rises. The pins change only between clock edges, so the pin sampled
    // at the negedge before an edge is what the first flop takes at it.
    localparam int HISTORY = 16;
    bit core_reset_at[HISTORY];            // by clk_core cycle, modulo HISTORY
    bit cfg_reset_at[HISTORY];
    bit resets_known;                      // the start-up reset has acted on every port

    // Every handshake output of a port is low while the synchronized reset behind it is high, and in the first
    // cycle after it ends. The ports of the core reset show ready again in the second cycle. The monitor notes
    // in which cycle after a reset ends each output first shows ready or valid, the first cycle with the
    // reset low being cycle 1, in clk_cfg cycles for the register port.
    localparam int SEG_READY = 0;
    localparam int SEG_SLOT_READY = 1;
    localparam int VTX_VALID = 2;
    localparam int AWREADY = 0;
    localparam int WREADY = 1;
    localparam int ARREADY = 2;
    localparam int BVALID = 3;
    localparam int RVALID = 4;
    int core_cycles_after;                 // 0 while the core reset is high
    int cfg_cycles_after;
    int core_port_cycle[3];                // first cycle with ready or valid since the last reset, 0 if none
    int cfg_port_cycle[5];
    bit bvalid_forbidden;                  // a write was dropped at a cfg reset, and none has been offered since
    bit rvalid_forbidden;

    function automatic string core_port_text();
      return $sformatf("seg_ready %0d, seg_slot_ready %0d, vtx_valid %0d", core_port_cycle[SEG_READY],
                       core_port_cycle[SEG_SLOT_READY], core_port_cycle[VTX_VALID]);
    endfunction

    function automatic string cfg_port_text();
      return $sformatf("s_axi_awready %0d, s_axi_wready %0d, s_axi_arready %0d, s_axi_bvalid %0d, s_axi_rvalid %0d",
                       cfg_port_cycle[AWREADY], cfg_port_cycle[WREADY], cfg_port_cycle[ARREADY],
                       cfg_port_cycle[BVALID], cfg_port_cycle[RVALID]);
    endfunction

    task automatic reset_monitor();
      bit core_stage[2];
      bit cfg_stage[2];
      bit core_reset;
      bit cfg_reset;
      bit core_pin;
      bit cfg_pin;
      bit core_low;
      bit cfg_low;
      bit core_shown[3];
      bit cfg_shown[5];
      bit core_reported;
      bit cfg_reported;
      bit core_exit_reported;
      bit cfg_exit_reported;
      int index;
      core_reset = 1;
      cfg_reset = 1;
      forever begin
        @(negedge port.clk_core);
        core_reset = !core_stage[1];
        core_stage[1] = core_stage[0];
        core_stage[0] = core_pin;
        if (port.cfg_rose) begin
          cfg_reset = !cfg_stage[1];
          cfg_stage[1] = cfg_stage[0];
          cfg_stage[0] = cfg_pin;
        end
        core_pin = port.rst_core_n === 1'b1;
        cfg_pin = port.rst_cfg_n === 1'b1;
        index = int'(port.cycle % HISTORY);
        core_reset_at[index] = core_reset;
        cfg_reset_at[index] = cfg_reset;
        if (!resets_known)
          continue;

        // core reset
        core_low = port.seg_ready === 1'b0 && port.seg_slot_ready === 8'h00 && port.vtx_valid === 1'b0;
        core_shown = '{port.seg_ready === 1'b1, (|port.seg_slot_ready) === 1'b1, port.vtx_valid === 1'b1};
        if (core_reset) begin
          if (core_cycles_after != 0)
            core_reported = 0;
          core_cycles_after = 0;
          if (!core_low && !core_reported) begin
            fail($sformatf("seg_ready %b, seg_slot_ready %b, vtx_valid %b while the synchronized core reset is high",
                           port.seg_ready, port.seg_slot_ready, port.vtx_valid));
            core_reported = 1;
          end
        end
        else begin
          if (core_cycles_after == 0)
            core_port_cycle = '{0, 0, 0};
          core_cycles_after++;
          foreach (core_shown[i])
            if (core_port_cycle[i] == 0 && core_shown[i])
              core_port_cycle[i] = core_cycles_after;
          if (!core_exit_reported && core_cycles_after == 1 && !core_low) begin
            fail($sformatf("seg_ready %b, seg_slot_ready %b, vtx_valid %b in the first cycle after a core reset",
                           port.seg_ready, port.seg_slot_ready, port.vtx_valid));
            core_exit_reported = 1;
          end
          if (!core_exit_reported && core_cycles_after == 2
              && (port.seg_ready !== 1'b1 || port.seg_slot_ready !== ALL_BUSY)) begin
            fail($sformatf("seg_ready %b, seg_slot_ready %b in the second cycle after a core reset, expected 1, %b",
                           port.seg_ready, port.seg_slot_ready, ALL_BUSY));
            core_exit_reported = 1;
          end
        end

        // cfg reset
        cfg_low = port.s_axi_awready === 1'b0 && port.s_axi_wready === 1'b0 && port.s_axi_arready === 1'b0
                  && port.s_axi_bvalid === 1'b0 && port.s_axi_rvalid === 1'b0;
        cfg_shown = '{port.s_axi_awready === 1'b1, port.s_axi_wready === 1'b1, port.s_axi_arready === 1'b1,
                      port.s_axi_bvalid === 1'b1, port.s_axi_rvalid === 1'b1};
        if (cfg_reset) begin
          if (cfg_cycles_after != 0)
            cfg_reported = 0;
          cfg_cycles_after = 0;
          if (!cfg_low && !cfg_reported) begin
            fail($sformatf("register port handshake high while the synchronized cfg reset is high (%h)",
                           axi_outputs()));
            cfg_reported = 1;
          end
        end
        else begin
          if (port.cfg_rose) begin
            if (cfg_cycles_after == 0)
              cfg_port_cycle = '{0, 0, 0, 0, 0};
            cfg_cycles_after++;
          end
          foreach (cfg_shown[i])
            if (cfg_port_cycle[i] == 0 && cfg_shown[i])
              cfg_port_cycle[i] = cfg_cycles_after;
          if (!cfg_exit_reported && cfg_cycles_after == 1 && !cfg_low) begin
            fail($sformatf("register port handshake high in the first clk_cfg cycle after a cfg reset (%h)",
                           axi_outputs()));
            cfg_exit_reported = 1;
          end
        end

        // responses of accesses dropped at a cfg reset
        if (bvalid_forbidden && port.s_axi_bvalid !== 1'b0) begin
          fail("s_axi_bvalid rose for a write that was dropped before its handshake");
          bvalid_forbidden = 0;
        end
        if (rvalid_forbidden && port.s_axi_rvalid !== 1'b0) begin
          fail("s_axi_rvalid rose for a read that was dropped before its handshake");
          rvalid_forbidden = 0;
        end
      end
    endtask

    // VERTEX COUNT
    // The bench's own copy of VERTICES holds one value for each clk_core edge, from the transfers it takes, the
    // writes it sees answered and the copy of the cfg reset above. The register port changes only just after a
    // clk_cfg edge, so what is sampled at the negedge before an edge is what the block takes at it. The block
    // registers vtx_valid and vtx_ready first, so a transfer at edge t counts at edge t + 1, where a clear acts
    // before it and the synchronized reset holds the count at 0.
    logic [31:0] vertex_count;
    logic [31:0] vertex_history[HISTORY];  // by edge, modulo HISTORY
    bit taken_at[HISTORY];                 // a vertex transfer at that edge
    longint transfer_edges[$];             // edge of every transfer while recording
    bit record_transfers;
    bit clear_next;
    logic [7:0] write_address;

    task automatic vertex_counter();
      int index;
      int previous;
      bit aw_before;
      logic [7:0] address_before;
      bit bvalid_before;
      forever begin
        @(negedge port.clk_core);
        index = int'(port.cycle % HISTORY);
        previous = int'((port.cycle + HISTORY - 1) % HISTORY);
        if (cfg_reset_at[previous])
          vertex_count = 0;
        else
          vertex_count = (clear_next ? 32'd0 : vertex_count) + 32'(taken_at[previous]);
        vertex_history[index] = vertex_count;
        taken_at[previous] = 0;

        // a write to VERTICES clears it at the edge after s_axi_bvalid rises
        clear_next = 0;
        if (port.cfg_rose) begin
          if (aw_before)
            write_address = address_before;
          if (port.s_axi_bvalid === 1'b1 && !bvalid_before && write_address[7:2] == ADDRESS_VERTICES[7:2])
            clear_next = 1;
        end
        aw_before = port.s_axi_awvalid === 1'b1 && port.s_axi_awready === 1'b1;
        address_before = port.s_axi_awaddr;
        bvalid_before = port.s_axi_bvalid === 1'b1;
      end
    endtask

    // RASTERIZER
    int ready_percent;
    longint stall_from;
    longint stall_to;
    bit rasterizer_reset;
    bit held_valid;
    logic [63:0] held_data;
    logic [63:0] observed[SLOTS][$];
    int slot_order[$];                   // slot of every vertex taken, in port order
    longint vertices_seen;
    longint last_vertex_cycle;
    bit ready_script[longint];           // vtx_ready by cycle, ahead of stalls and patterns
    bit ready_pattern[$];                // repeats from cycle 0 while not empty

    task automatic check_vertex(logic [63:0] word);
      int slot;
      logic [63:0] want;
      slot = int'(word[50:48]);
      vertices_seen++;
      last_vertex_cycle = port.cycle;
      if (slot >= CONTEXTS) begin
        fail($sformatf("vertex for a slot without a context: %s", vertex_text(word)));
        return;
      end
      observed[slot].push_back(word);
      slot_order.push_back(slot);
      if (word[63:56] != 0)
        fail($sformatf("vertex with nonzero bits [63:56]: %h", word));
      if (model.expected[slot].size() == 0) begin
        fail($sformatf("unexpected vertex: %s", vertex_text(word)));
        return;
      end
      want = model.expected[slot].pop_front();
      if (word !== want)
        fail($sformatf("vertex mismatch: seen %s, expected %s", vertex_text(word), vertex_text(want)));
    endtask

    task automatic rasterizer();
      int index;
      forever begin
        @(negedge port.clk_core);
        if (rasterizer_reset)
          port.vtx_ready = 1'b0;
        else if (ready_script.exists(port.cycle))
          port.vtx_ready = ready_script[port.cycle];
        else if (port.cycle >= stall_from && port.cycle < stall_to)
          port.vtx_ready = 1'b0;
        else if (ready_pattern.size() > 0) begin
          index = int'(port.cycle % ready_pattern.size());
          port.vtx_ready = ready_pattern[index];
        end
        else
          port.vtx_ready = ($urandom % 100) < ready_percent;

        if (held_valid && !rasterizer_reset && (port.vtx_valid !== 1'b1 || port.vtx_data !== held_data))
          fail($sformatf("vertex withdrawn or changed before it was taken: %h then %h", held_data, port.vtx_data));
        if (!rasterizer_reset && $isunknown(port.vtx_valid))
          fail("vtx_valid is unknown");
        if (port.vtx_valid === 1'b1 && port.vtx_ready) begin
          taken_at[int'((port.cycle + 1) % HISTORY)] = 1;
          if (record_transfers)
            transfer_edges.push_back(port.cycle + 1);
          check_vertex(port.vtx_data);
        end
        held_valid = port.vtx_valid === 1'b1 && !port.vtx_ready;
        held_data = port.vtx_data;
      end
    endtask

    // PREPROCESSOR
    logic [255:0] outbox[SLOTS][$];
    logic [255:0] forced[$];             // offered regardless of seg_slot_ready
    longint forced_from;                 // not before this cycle
    bit preprocessor_reset;
    int pause;                           // no new record while nonzero
    bit presenting;
    bit taken;
    int next_slot;
    longint last_transfer[CONTEXTS];
    longint transfer_cycle[SLOTS][$];
    int unsigned transfer_steps[SLOTS][$];
    longint first_transfer_cycle;
    longint records_sent;
    longint dropped_records;             // for slots without a context
    bit ready_exempt;                    // seg_ready may fall (reset, broken slot rule)
    logic [TOLERANCE_BITS-1:0] tolerance_now;
    logic [LEVEL_BITS-1:0] depth_now;
    int unsigned chords_of_record[$];
    int unsigned slot_chords[SLOTS][$];

    task automatic accept_record(logic [255:0] record);
      int slot;
      int unsigned steps;
      slot = int'(record[254:252]);
      steps = model.segment(record, tolerance_now, depth_now);
      records_sent++;
      if (first_transfer_cycle < 0)
        first_transfer_cycle = port.cycle;
      if (slot >= CONTEXTS) begin
        dropped_records++;
        return;
      end
      chords_of_record.push_back(model.chords);
      slot_chords[slot].push_back(model.chords);
      if (model.stack_errors != 0)
        fail("the model saw a stack overflow");
      last_transfer[slot] = port.cycle;
      transfer_cycle[slot].push_back(port.cycle);
      transfer_steps[slot].push_back(steps);
    endtask

    task automatic preprocessor();
      int slot;
      forever begin
        @(negedge port.clk_core);
        if (preprocessor_reset) begin
          port.seg_valid = 1'b0;
          presenting = 0;
          taken = 0;
        end
        else begin
          if (taken) begin
            port.seg_valid = 1'b0;
            presenting = 0;
            taken = 0;
          end
          if (!presenting && forced.size() > 0 && port.cycle >= forced_from) begin
            if (ready_exempt)
              note($sformatf("forced record offered, seg_ready %b, seg_slot_ready %b", port.seg_ready,
                             port.seg_slot_ready));
            port.seg_data = forced.pop_front();
            port.seg_valid = 1'b1;
            presenting = 1;
          end
          if (!presenting && pause == 0) begin
            for (int k = 0; k < CONTEXTS; k++) begin
              slot = (next_slot + k) % CONTEXTS;
              if (!presenting && outbox[slot].size() > 0 && port.seg_slot_ready[slot] === 1'b1
                  && port.cycle >= last_transfer[slot] + 3) begin
                port.seg_data = outbox[slot].pop_front();
                port.seg_valid = 1'b1;
                presenting = 1;
                next_slot = (slot + 1) % CONTEXTS;
              end
            end
          end
          if (!ready_exempt && ($isunknown(port.seg_ready) || $isunknown(port.seg_slot_ready)))
            fail("seg_ready or seg_slot_ready is unknown");
          if (port.seg_ready !== 1'b1 && !ready_exempt)
            fail("seg_ready is low although every record kept the slot rule");
          if (port.seg_valid && port.seg_ready === 1'b1) begin
            accept_record(port.seg_data);
            taken = 1;
          end
        end
      end
    endtask

    // AXI MASTER
    // Every task starts and ends in the middle of the first clk_core cycle of a clk_cfg cycle.
    longint aw_handshake_cycle;
    longint ar_handshake_cycle;
    longint ar_handshake_edge;
    longint bvalid_cycle;
    longint rvalid_cycle;
    logic [31:0] read_vertex_count;      // VERTICES with the transfers up to the third edge before s_axi_rvalid

    task automatic cfg_wait();
      do
        @(negedge port.clk_core);
      while (!port.cfg_rose);
    endtask

    task automatic cfg_wait_cycles(int count);
      repeat (count)
        cfg_wait();
    endtask

    task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response,
                             input int aw_delay = 0, input int w_delay = 0);
      bit aw_done;
      bit w_done;
      bit aw_ready_seen;
      bit w_ready_seen;
      bit b_seen;
      int count;
      longint w_cycle;
      aw_done = 0;
      w_done = 0;
      count = 0;
      w_cycle = -1;
      aw_handshake_cycle = -1;
      port.s_axi_awaddr = address;
      port.s_axi_wdata = data;
      port.s_axi_wstrb = strobe;
      while (!(aw_done && w_done)) begin
        port.s_axi_awvalid = !aw_done && count >= aw_delay;
        port.s_axi_wvalid = !w_done && count >= w_delay;
        aw_ready_seen = port.s_axi_awready === 1'b1;
        w_ready_seen = port.s_axi_wready === 1'b1;
        if (aw_ready_seen != w_ready_seen)
          fail("s_axi_awready and s_axi_wready differ");
        cfg_wait();
        if (port.s_axi_awvalid && aw_ready_seen) begin
          aw_done = 1;
          aw_handshake_cycle = port.cfg_cycle_count;
        end
        if (port.s_axi_wvalid && w_ready_seen) begin
          w_done = 1;
          w_cycle = port.cfg_cycle_count;
        end
        count++;
        if (count > 200) begin
          fail($sformatf("write to %h not accepted", address));
          return;
        end
      end
      port.s_axi_awvalid = 1'b0;
      port.s_axi_wvalid = 1'b0;
      if (aw_handshake_cycle != w_cycle)
        fail("write address and write data accepted in different cycles");
      port.s_axi_bready = 1'b1;
      count = 0;
      do begin
        b_seen = port.s_axi_bvalid === 1'b1;
        response = port.s_axi_bresp;
        bvalid_cycle = port.cycle;
        cfg_wait();
        count++;
        if (count > 200) begin
          fail($sformatf("no write response for %h", address));
          return;
        end
      end while (!b_seen);
      port.s_axi_bready = 1'b0;
    endtask

    task automatic axi_read(logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
      bit ar_ready_seen;
      bit r_seen;
      int count;
      port.s_axi_araddr = address;
      port.s_axi_arvalid = 1'b1;
      count = 0;
      do begin
        ar_ready_seen = port.s_axi_arready === 1'b1;
        cfg_wait();
        count++;
        if (count > 200) begin
          fail($sformatf("read of %h not accepted", address));
          return;
        end
      end while (!ar_ready_seen);
      ar_handshake_cycle = port.cfg_cycle_count;
      ar_handshake_edge = port.cycle;
      port.s_axi_arvalid = 1'b0;
      port.s_axi_rready = 1'b1;
      count = 0;
      do begin
        r_seen = port.s_axi_rvalid === 1'b1;
        data = port.s_axi_rdata;
        response = port.s_axi_rresp;
        rvalid_cycle = port.cycle;
        read_vertex_count = vertex_history[int'((port.cycle - 2) % HISTORY)];
        cfg_wait();
        count++;
        if (count > 200) begin
          fail($sformatf("no read data for %h", address));
          return;
        end
      end while (!r_seen);
      port.s_axi_rready = 1'b0;
    endtask

    task automatic expect_read(logic [7:0] address, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF,
                               logic [1:0] want_response = OKAY);
      logic [31:0] data;
      logic [1:0] response;
      axi_read(address, data, response);
      if (response !== want_response)
        fail($sformatf("read of %h answered %b, expected %b", address, response, want_response));
      if ((data & mask) !== (want & mask))
        fail($sformatf("read of %h gave %h, expected %h (mask %h)", address, data, want, mask));
    endtask

    task automatic expect_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                logic [1:0] want_response = OKAY);
      logic [1:0] response;
      axi_write(address, data, strobe, response);
      if (response !== want_response)
        fail($sformatf("write to %h answered %b, expected %b", address, response, want_response));
    endtask

    task automatic expect_vertices(output logic [31:0] data);
      logic [1:0] response;
      axi_read(ADDRESS_VERTICES, data, response);
      if (response !== OKAY)
        fail($sformatf("read of VERTICES answered %b, expected %b", response, OKAY));
      if (data !== read_vertex_count)
        fail($sformatf("VERTICES read %0d, the bench counts %0d taken up to edge %0d", data, read_vertex_count,
                       rvalid_cycle - 3));
    endtask

    // A write that changes what records load is kept away from records in flight: none is offered from a
    // few cycles before the write, and the first one after it goes out exactly 8 cycles after s_axi_bvalid,
    // the earliest transfer that must see the new value.
    task automatic set_register(logic [7:0] address, logic [31:0] data);
      pause++;
      repeat (16)
        @(negedge port.clk_core);
      cfg_wait();
      expect_write(address, data);
      if (address == ADDRESS_TOLERANCE)
        tolerance_now = data[27:0];
      if (address == ADDRESS_DEPTH_LIMIT)
        depth_now = data[5:0] > 32 ? 6'd32 : data[5:0];
      while (port.cycle < bvalid_cycle + 8)
        @(negedge port.clk_core);
      pause--;
      if (address == ADDRESS_TOLERANCE)
        expect_read(address, {4'd0, tolerance_now});
      if (address == ADDRESS_DEPTH_LIMIT)
        expect_read(address, {26'd0, depth_now});
    endtask

    // Counters against the model; the model's counts restart with every clear
    task automatic check_counters();
      expect_read(ADDRESS_LOOPS, model.loops, 32'hFFFF_FFFF);
      expect_read(ADDRESS_ERR_CLOSURE, model.closure_errors, 32'hFFFF_FFFF);
      expect_read(ADDRESS_ERR_STACK, 0, 32'hFFFF_FFFF);
      expect_read(ADDRESS_ERR_SLOT, model.slot_errors, 32'hFFFF_FFFF);
      expect_read(ADDRESS_STATUS, {20'd0, model.loop_flag, model.slot_errors != 0, model.closure_errors != 0, 1'b0,
                                   8'd0}, 32'hFFFF_FFFF);
    endtask

    // VERTICES at the end of every run, and the bench's own count against the model's
    task automatic check_vertices_sent();
      logic [31:0] data;
      cfg_wait();
      expect_vertices(data);
      note($sformatf("VERTICES reads %0d, %0d vertices taken, %0d sent by the model", data, vertices_seen,
                     model.vertices_sent));
      if (vertices_seen != model.vertices_sent)
        fail($sformatf("the bench took %0d vertices and the model sent %0d", vertices_seen, model.vertices_sent));
    endtask

    // SHAPES
    // Coordinates are real values in 1/64 of a grid unit; cubics carry them times their weight.
    function automatic longint homogeneous(longint value, longint weight);
      return round_shift(value * weight, WEIGHT_FRACTION);
    endfunction

    function automatic logic [255:0] cubic_record(int slot, bit last, longint x[4], longint y[4], longint weight);
      logic [255:0] record;
      longint value;
      record = '0;
      for (int i = 0; i < 4; i++) begin
        value = homogeneous(x[i], weight);
        record[56*i +: 28] = value[27:0];
        value = homogeneous(y[i], weight);
        record[56*i + 28 +: 28] = value[27:0];
      end
      record[224 +: 28] = {1'b0, weight[26:0]};
      record[254:252] = slot[2:0];
      record[255] = last;
      return record;
    endfunction

    // x1 and y1 are homogeneous (times w1)
    function automatic logic [255:0] arc_record(int slot, bit last, longint x0, longint y0, longint x1, longint y1,
                                                longint w1, longint x2, longint y2);
      logic [255:0] record;
      longint value[9];
      value = '{x0, y0, ONE, x1, y1, w1, x2, y2, ONE};
      record = '0;
      for (int i = 0; i < 9; i++)
        record[28*i +: 28] = value[i][27:0];
      record[8*28 + 27] = 1'b1;
      record[254:252] = slot[2:0];
      record[255] = last;
      return record;
    endfunction

    function automatic logic [255:0] line_record(int slot, bit last, longint ax, longint ay, longint bx, longint by);
      longint x[4];
      longint y[4];
      x = '{ax, ax + (bx - ax) / 3, ax + 2 * (bx - ax) / 3, bx};
      y = '{ay, ay + (by - ay) / 3, ay + 2 * (by - ay) / 3, by};
      return cubic_record(slot, last, x, y, ONE);
    endfunction

    // Second difference that gives 2^level chords at the present tolerance
    function automatic longint bulge(int level);
      return (longint'(tolerance_now) * 5 * (longint'(1) <<< (2 * (level - 1)))) / 2;
    endfunction

    // Square of four cubic sides, each a parabola bulging outwards with 2^levels[i] chords
    task automatic queue_pillow(int slot, longint x, longint y, longint side, int levels[4], longint weight = ONE);
      longint corner_x[5];
      longint corner_y[5];
      longint out_x[4];
      longint out_y[4];
      longint cx[4];
      longint cy[4];
      longint d;
      corner_x = '{x, x + side, x + side, x, x};
      corner_y = '{y, y, y + side, y + side, y};
      out_x = '{0, 1, 0, -1};
      out_y = '{-1, 0, 1, 0};
      for (int i = 0; i < 4; i++) begin
        d = bulge(levels[i]);
        cx[0] = corner_x[i];
        cy[0] = corner_y[i];
        cx[3] = corner_x[i+1];
        cy[3] = corner_y[i+1];
        cx[1] = cx[0] + (cx[3] - cx[0]) / 3 + out_x[i] * d;
        cy[1] = cy[0] + (cy[3] - cy[0]) / 3 + out_y[i] * d;
        cx[2] = cx[0] + 2 * (cx[3] - cx[0]) / 3 + out_x[i] * d;
        cy[2] = cy[0] + 2 * (cy[3] - cy[0]) / 3 + out_y[i] * d;
        outbox[slot].push_back(cubic_record(slot, i == 3, cx, cy, weight));
      end
    endtask

    task automatic queue_polygon(int slot, longint px[$], longint py[$], bit closed = 1, bit curly = 0,
                                 longint weight = ONE);
      int count;
      longint x[4];
      longint y[4];
      count = closed ? px.size() : px.size() - 1;
      for (int i = 0; i < count; i++) begin
        x[0] = px[i];
        y[0] = py[i];
        x[3] = px[(i+1) % px.size()];
        y[3] = py[(i+1) % py.size()];
        x[1] = x[0] + (x[3] - x[0]) / 3;
        y[1] = y[0] + (y[3] - y[0]) / 3;
        x[2] = x[0] + 2 * (x[3] - x[0]) / 3;
        y[2] = y[0] + 2 * (y[3] - y[0]) / 3;
        if (curly) begin
          x[1] = x[1] + 17 * GRID + 5 * i;
          y[2] = y[2] - 11 * GRID - 3 * i;
        end
        outbox[slot].push_back(cubic_record(slot, i == count - 1, x, y, weight));
      end
    endtask

    // Closed contour of cubics through points around a circle, control points moved at random
    task automatic queue_random_contour(int slot, longint cx, longint cy, longint radius, longint spread,
                                        int segments, longint weight);
      longint px[$];
      longint py[$];
      longint x[4];
      longint y[4];
      real angle;
      for (int i = 0; i < segments; i++) begin
        angle = 6.283185307 * (i + 0.4 * ($urandom_range(0, 1000) / 1000.0)) / segments;
        px.push_back(cx + longint'($rtoi(real'(radius) * $cos(angle))));
        py.push_back(cy + longint'($rtoi(real'(radius) * $sin(angle))));
      end
      for (int i = 0; i < segments; i++) begin
        x[0] = px[i];
        y[0] = py[i];
        x[3] = px[(i+1) % segments];
        y[3] = py[(i+1) % segments];
        x[1] = x[0] + (x[3] - x[0]) / 3 + longint'($urandom_range(0, 2 * spread)) - spread;
        y[1] = y[0] + (y[3] - y[0]) / 3 + longint'($urandom_range(0, 2 * spread)) - spread;
        x[2] = x[0] + 2 * (x[3] - x[0]) / 3 + longint'($urandom_range(0, 2 * spread)) - spread;
        y[2] = y[0] + 2 * (y[3] - y[0]) / 3 + longint'($urandom_range(0, 2 * spread)) - spread;
        outbox[slot].push_back(cubic_record(slot, i == segments - 1, x, y, weight));
      end
    endtask

    // Closed contour of arcs around a circle, each spanning a random angle below a half circle
    task automatic queue_random_arcs(int slot, longint cx, longint cy, longint radius);
      real start;
      real span;
      real middle;
      real total;
      longint w1;
      longint x0;
      longint y0;
      longint x2;
      longint y2;
      total = 0.0;
      x0 = cx + radius;
      y0 = cy;
      while (total < 6.283185307) begin
        span = 0.3 + 2.6 * ($urandom_range(0, 1000) / 1000.0);
        if (total + span > 6.283185307 - 0.2)
          span = 6.283185307 - total;
        start = total;
        total = total + span;
        middle = start + span / 2.0;
        w1 = longint'($rtoi($cos(span / 2.0) * real'(ONE)));
        if (total >= 6.283185307) begin
          x2 = cx + radius;
          y2 = cy;
        end
        else begin
          x2 = cx + longint'($rtoi(real'(radius) * $cos(total)));
          y2 = cy + longint'($rtoi(real'(radius) * $sin(total)));
        end
        outbox[slot].push_back(arc_record(slot, total >= 6.283185307, x0, y0,
                                          longint'($rtoi((real'(cx) + real'(radius) * $cos(middle) / $cos(span / 2.0))
                                                         * $cos(span / 2.0))),
                                          longint'($rtoi((real'(cy) + real'(radius) * $sin(middle) / $cos(span / 2.0))
                                                         * $cos(span / 2.0))),
                                          w1, x2, y2));
        x0 = x2;
        y0 = y2;
      end
    endtask

    // Quarter-circle arcs have W1 = cos 45 degrees, rounded to a multiple of 2^10 so that a shift by a
    // multiple of 1024 grid units moves the homogeneous middle point by an exact integer.
    localparam longint W45 = 46341 * 1024;

    task automatic queue_circle(int slot, longint cx, longint cy, longint radius, longint shift_x = 0,
                                longint shift_y = 0);
      longint px[5];
      longint py[5];
      longint mx[4];
      longint my[4];
      px = '{cx + radius, cx, cx - radius, cx, cx + radius};
      py = '{cy, cy + radius, cy, cy - radius, cy};
      mx = '{cx + radius, cx - radius, cx - radius, cx + radius};
      my = '{cy + radius, cy + radius, cy - radius, cy - radius};
      for (int i = 0; i < 4; i++)
        outbox[slot].push_back(arc_record(slot, i == 3,
                                          px[i] + GRID * shift_x, py[i] + GRID * shift_y,
                                          homogeneous(mx[i], W45) + shift_x * W45 / (1 << 20),
                                          homogeneous(my[i], W45) + shift_y * W45 / (1 << 20),
                                          W45, px[i+1] + GRID * shift_x, py[i+1] + GRID * shift_y));
    endtask

    // WAITING
    function automatic bit all_sent();
      if (presenting || forced.size() > 0)
        return 0;
      for (int slot = 0; slot < CONTEXTS; slot++)
        if (outbox[slot].size() > 0)
          return 0;
      return 1;
    endfunction

    function automatic bit all_out();
      for (int slot = 0; slot < CONTEXTS; slot++)
        if (model.expected[slot].size() > 0)
          return 0;
      return 1;
    endfunction

    task automatic drain(longint limit = 100000);
      longint start;
      start = port.cycle;
      while (!(all_sent() && all_out())) begin
        @(negedge port.clk_core);
        if (port.cycle - start > limit) begin
          for (int slot = 0; slot < CONTEXTS; slot++)
            if (outbox[slot].size() > 0 || model.expected[slot].size() > 0)
              note($sformatf("slot %0d: %0d records unsent, %0d vertices expected", slot, outbox[slot].size(),
                             model.expected[slot].size()));
          fail("traffic did not drain");
          return;
        end
      end
      repeat (40)
        @(negedge port.clk_core);
    endtask

    // STEP RATE
    // A slot's next record is sent when its pending record frees, which is when the segment two records
    // back has finished. The span between the transfers of records 2 and n - 1 thus covers segments 1 to
    // n - 3, and each context has one turn in CONTEXTS cycles.
    function automatic real step_rate();
      longint steps;
      longint span;
      int count;
      steps = 0;
      span = 0;
      for (int slot = 0; slot < CONTEXTS; slot++) begin
        count = transfer_cycle[slot].size();
        if (count < 4)
          continue;
        span += transfer_cycle[slot][count-1] - transfer_cycle[slot][2];
        for (int k = 1; k <= count - 3; k++)
          steps += transfer_steps[slot][k];
      end
      if (span == 0)
        return 0.0;
      return 100.0 * real'(steps) * real'(CONTEXTS) / real'(span);
    endfunction

    // RESETS
    task automatic start_up();
      port.rst_core_n = 1'b0;
      port.rst_cfg_n = 1'b0;
      port.cfg_sync = 1'b0;
      port.scan_en = 1'b0;
      port.scan_in = '0;
      repeat (4)
        @(negedge port.clk_core);
      port.cfg_sync = 1'b1;
      @(negedge port.clk_core);
      port.cfg_sync = 1'b0;
      repeat (3)
        @(negedge port.clk_core);
      phase_known = 1;
      cfg_wait_cycles(3);
      resets_known = 1;
      port.rst_cfg_n = 1'b1;
      port.rst_core_n = 1'b1;
      cfg_wait_cycles(3);
      preprocessor_reset = 0;
      rasterizer_reset = 0;
      repeat (6)
        @(negedge port.clk_core);
      ready_exempt = 0;
    endtask

    // TESTS

    task automatic run_workload();
      int levels[4];
      longint weights[4];
      real rate;
      levels = '{4, 4, 4, 4};
      weights = '{ONE, ONE / 2, ONE, 3 * ONE / 4};
      for (int contour = 0; contour < 4; contour++)
        for (int slot = 0; slot < CONTEXTS; slot++)
          queue_pillow(slot, (slot - 4) * 400 * GRID, (contour - 2) * 400 * GRID, 300 * GRID, levels,
                       weights[(slot + contour) % 4]);
      drain();
      foreach (chords_of_record[i])
        if (chords_of_record[i] != 16)
          fail($sformatf("workload record %0d has %0d chords, not 16", i, chords_of_record[i]));
      rate = step_rate();
      $display("FIGURE step_rate_pct %0.2f", rate);
      $display("FIGURE cycles %0d", last_vertex_cycle - first_transfer_cycle);
      if (rate < 99.0)
        note($sformatf("step rate %0.2f%% is below the goal of 99%%", rate));
      check_counters();
    endtask

    task automatic run_mixed();
      int levels[4];
      int smallest;
      int largest;
      real rate;
      for (int contour = 0; contour < 2; contour++)
        for (int slot = 0; slot < CONTEXTS; slot++) begin
          for (int side = 0; side < 4; side++)
            levels[side] = 2 + (slot * 3 + side * 2 + contour) % 5;
          queue_pillow(slot, (slot - 4) * 15000 * GRID, (contour - 1) * 15000 * GRID, 12000 * GRID, levels);
        end
      drain();
      smallest = 1000;
      largest = 0;
      foreach (chords_of_record[i]) begin
        smallest = chords_of_record[i] < smallest ? chords_of_record[i] : smallest;
        largest = chords_of_record[i] > largest ? chords_of_record[i] : largest;
      end
      note($sformatf("chords per segment from %0d to %0d", smallest, largest));
      if (smallest != 4 || largest != 64)
        fail("mixed workload does not span 4 to 64 chords");
      // A long segment on one slot must not hold back the other slots' records.
      rate = step_rate();
      $display("FIGURE mixed_step_rate_pct %0.2f", rate);
      if (rate < 99.0)
        fail($sformatf("mixed step rate %0.2f%% is below 99%%", rate));
      check_counters();
    endtask

    // An arc and a cubic in one contour, and a wider arc (W1 = cos 75 degrees) at two places, on the last two slots
    task automatic queue_arc_and_wide_arc();
      int mixed_slot;
      int wide_slot;
      mixed_slot = CONTEXTS - 2;
      wide_slot = CONTEXTS - 1;
      outbox[mixed_slot].push_back(arc_record(mixed_slot, 0, 0, 0, homogeneous(3000 * GRID, W45),
                                              homogeneous(3000 * GRID, W45), W45, 6000 * GRID, 0));
      outbox[mixed_slot].push_back(line_record(mixed_slot, 1, 6000 * GRID, 0, 0, 0));
      for (int place = 0; place < 2; place++) begin
        longint dx;
        longint w75;
        dx = place * 2048 * 300;
        w75 = 16962 * 1024;
        outbox[wide_slot].push_back(arc_record(wide_slot, 0, (-1000 + dx) * GRID, 0,
                                               homogeneous(0, w75) + dx * w75 / (1 << 20),
                                               homogeneous(3732 * GRID, w75), w75, (1000 + dx) * GRID, 0));
        outbox[wide_slot].push_back(arc_record(wide_slot, 1, (1000 + dx) * GRID, 0,
                                               homogeneous(0, w75) + dx * w75 / (1 << 20),
                                               homogeneous(-3732 * GRID, w75), w75, (-1000 + dx) * GRID, 0));
      end
    endtask

    task automatic run_arcs();
      longint shift_x;
      longint shift_y;
      longint half_span;
      longint base_y;
      longint w1;
      longint middle_y;
      longint x;
      longint y;
      logic [63:0] a;
      logic [63:0] b;

      // the same circle at two places
      shift_x = 1024 * 1000;
      shift_y = -1024 * 700;
      queue_circle(0, 5000 * GRID, 3000 * GRID, 2000 * GRID);
      queue_circle(1, 5000 * GRID, 3000 * GRID, 2000 * GRID, shift_x, shift_y);
      queue_circle(2, -7000 * GRID, -1000 * GRID, 500 * GRID);
      queue_circle(3, -7000 * GRID, -1000 * GRID, 500 * GRID, -shift_x, shift_y);

      // end points far apart: -100,000,000 and +100,000,000 with W1 near 1
      half_span = 100000000;
      base_y = 50000 * GRID;
      w1 = 67108830;
      middle_y = homogeneous(base_y + 100000, w1);
      outbox[4].push_back(arc_record(4, 0, -half_span, base_y, 0, middle_y, w1, half_span, base_y));
      outbox[4].push_back(arc_record(4, 1, half_span, base_y, 0, base_y, ONE, -half_span, base_y));
      outbox[5].push_back(arc_record(5, 0, half_span, -base_y, 0, -middle_y, w1, -half_span, -base_y));
      outbox[5].push_back(arc_record(5, 1, -half_span, -base_y, 0, -base_y, ONE, half_span, -base_y));

      // With six contexts the last two shapes wait until the far arcs are out
      if (CONTEXTS == 8)
        queue_arc_and_wide_arc();
      ready_percent = 90;
      drain();

      // vertices equal up to the offset
      for (int pair = 0; pair < 2; pair++) begin
        int first;
        longint sign_x;
        first = 2 * pair;
        sign_x = pair == 0 ? 1 : -1;
        if (observed[first].size() != observed[first+1].size() || observed[first].size() == 0)
          fail($sformatf("the circle gives %0d vertices at one place and %0d at the other", observed[first].size(),
                         observed[first+1].size()));
        else
          for (int i = 0; i < observed[first].size(); i++) begin
            a = observed[first][i];
            b = observed[first+1][i];
            if ($signed(b[23:0]) - $signed(a[23:0]) != sign_x * shift_x
                || $signed(b[47:24]) - $signed(a[47:24]) != shift_y || a[63:51] != b[63:51])
              fail($sformatf("moved circle differs at vertex %0d: %s and %s", i, vertex_text(a), vertex_text(b)));
          end
        note($sformatf("circle at two places: %0d and %0d vertices", observed[first].size(),
                       observed[first+1].size()));
      end
      // the far arc stays on its circle: x rises from -1,562,500 to 1,562,500 and y stays within the sag
      for (int slot = 4; slot <= 5; slot++) begin
        if (observed[slot].size() < 3)
          fail("far arc gives too few vertices");
        for (int i = 0; i < observed[slot].size(); i++) begin
          x = $signed(observed[slot][i][23:0]);
          y = $signed(observed[slot][i][47:24]);
          if (slot == 5) begin
            x = -x;
            y = -y;
          end
          if (i == 0 && x != -half_span / GRID)
            fail($sformatf("far arc starts at %0d", x));
          if (i > 0 && x <= $signed(observed[slot][i-1][23:0]) * (slot == 5 ? -1 : 1))
            fail($sformatf("far arc x does not rise at vertex %0d", i));
          if (y < base_y / GRID || y > base_y / GRID + 800)
            fail($sformatf("far arc vertex %0d off its circle: y %0d", i, y));
        end
        x = $signed(observed[slot][observed[slot].size()-1][23:0]);
        if (x * (slot == 5 ? -1 : 1) != half_span / GRID)
          fail($sformatf("far arc ends at %0d", x));
        note($sformatf("far arc on slot %0d: %0d vertices", slot, observed[slot].size()));
      end

      if (CONTEXTS < 8) begin
        observed[CONTEXTS - 1].delete();
        queue_arc_and_wide_arc();
        drain();
      end
      if (observed[CONTEXTS - 1].size() % 2 != 0 || observed[CONTEXTS - 1].size() == 0)
        fail("the wide arc at two places gives different vertex counts");
      else
        for (int i = 0; i < observed[CONTEXTS - 1].size() / 2; i++) begin
          a = observed[CONTEXTS - 1][i];
          b = observed[CONTEXTS - 1][i + observed[CONTEXTS - 1].size() / 2];
          if ($signed(b[23:0]) - $signed(a[23:0]) != 2048 * 300 || b[47:24] != a[47:24])
            fail($sformatf("moved wide arc differs at vertex %0d: %s and %s", i, vertex_text(a), vertex_text(b)));
        end

      // arcs of random spans on circles anywhere in the stripe
      for (int slot = 0; slot < CONTEXTS; slot++)
        queue_random_arcs(slot, (longint'($urandom_range(0, 3000000)) - 1500000) * GRID,
                          (longint'($urandom_range(0, 3000000)) - 1500000) * GRID,
                          longint'($urandom_range(200, 5000)) * GRID);
      drain();
      check_counters();
    endtask

    task automatic run_long();
      int levels[4];
      logic [31:0] status;
      logic [1:0] response;
      int first_after_stall;
      int repeats;
      levels = '{6, 6, 6, 6};
      for (int slot = 1; slot < CONTEXTS; slot++)
        queue_pillow(slot, (slot - 4) * 15000 * GRID, 0, 12000 * GRID, levels);
      levels = '{7, 7, 7, 7};
      queue_pillow(0, -100000 * GRID, -40000 * GRID, 48000 * GRID, levels);
      drain();
      note($sformatf("without back-pressure: %0d vertices", vertices_seen));

      // a long stall fills every ring, then the rasterizer takes one vertex in four
      levels = '{6, 6, 6, 6};
      for (int slot = 0; slot < CONTEXTS; slot++)
        queue_pillow(slot, (slot - 4) * 15000 * GRID, 20000 * GRID, 12000 * GRID, levels);
      stall_from = port.cycle + 100;
      stall_to = port.cycle + 3000;
      ready_percent = 25;
      repeat (2500)
        @(negedge port.clk_core);
      if (all_out())
        fail("the stall did not hold vertices back");
      cfg_wait();
      axi_read(ADDRESS_STATUS, status, response);
      if (status[7:0] != ALL_BUSY)
        fail($sformatf("STATUS busy bits %h during the stall, expected %h", status[7:0], ALL_BUSY));
      while (port.cycle < stall_to)
        @(negedge port.clk_core);
      first_after_stall = slot_order.size();
      drain();

      // Every ring is full when the stall ends and gives about 32 of the next 256 vertices. While all rings
      // hold vertices the arbiter takes them in turn, so no slot sends two vertices in a row.
      repeats = 0;
      for (int i = first_after_stall + 1; i < first_after_stall + 256; i++)
        if (slot_order[i] == slot_order[i-1])
          repeats++;
      note($sformatf("after the stall: %0d of 256 vertices from the slot before them", repeats));
      if (repeats != 0)
        fail("the rings were not taken in turn while all of them held vertices");
      note($sformatf("with back-pressure: %0d vertices in all", vertices_seen));
      ready_percent = 100;
      check_counters();
    endtask

    task automatic run_polygon();
      longint px[$];
      longint py[$];
      ready_percent = 50;
      set_register(ADDRESS_DEPTH_LIMIT, 0);
      for (int slot = 0; slot < CONTEXTS; slot++) begin
        for (int shape = 0; shape < 3; shape++) begin
          longint base_x;
          longint base_y;
          int corners;
          base_x = (slot * 3000 - 12000) * GRID;
          base_y = (shape * 3000 - 4500) * GRID;
          corners = 3 + (slot + shape) % 6;
          px.delete();
          py.delete();
          for (int i = 0; i < corners; i++) begin
            // star-like outline: every other corner drawn in
            longint radius;
            real angle;
            radius = (i % 2 == 1 && corners > 4) ? 500 : 1200;
            angle = 6.283185307 * i / corners;
            px.push_back(base_x + GRID * longint'($rtoi(radius * $cos(angle))));
            py.push_back(base_y + GRID * longint'($rtoi(radius * $sin(angle))));
          end
          queue_polygon(slot, px, py, 1, 1);
        end
      end
      // a two-point contour and an open path
      px = '{0, 100 * GRID};
      py = '{0, 0};
      queue_polygon(0, px, py, 1, 1);
      // weight 1/128 puts corners beyond the 24-bit grid, so they clamp
      px = '{0, 16777216 * GRID, 16777216 * GRID, -16777216 * GRID, -16777216 * GRID, -100 * GRID};
      py = '{0, 100 * GRID, 16777216 * GRID, 16777216 * GRID, -5000 * GRID, -16777216 * GRID};
      queue_polygon(2, px, py, 1, 0, ONE / 128);
      px = '{0, 9000000 * GRID, 9000000 * GRID};
      py = '{-9000000 * GRID, -9000000 * GRID, 0};
      queue_polygon(3, px, py, 1, 0, ONE / 128);
      px = '{0, 100 * GRID, 100 * GRID};
      py = '{0, 0, 100 * GRID};
      queue_polygon(1, px, py, 0, 1);
      drain();
      foreach (chords_of_record[i])
        if (chords_of_record[i] != 1)
          fail("a segment at depth limit 0 gave more than one chord");
      check_counters();
    endtask

    // Left halves of (X - 1, X, X, X) and (X + 1, X, X, X) repeat themselves for even X at tolerance 0, so
    // the piece splits to the depth limit and fills the stack. The other sides are straight and exactly flat:
    // cubics with sides divisible by 3, and an arc whose end points add up to even values.
    task automatic queue_chain(int slot);
      longint x;
      longint y;
      x = 192128;
      y = 38400;
      outbox[slot].push_back(line_record(slot, 0, 0, 0, x + 1, 0));
      outbox[slot].push_back(cubic_record(slot, 0, '{x + 1, x, x, x}, '{0, 0, 0, 0}, ONE));
      outbox[slot].push_back(line_record(slot, 0, x, 0, x, y));
      outbox[slot].push_back(line_record(slot, 0, x, y, 2, y));
      outbox[slot].push_back(arc_record(slot, 1, 2, y, 1, y / 2, ONE, 0, 0));
    endtask

    task automatic run_depth();
      int levels[4];
      int index;
      longint px[$];
      longint py[$];

      levels = '{5, 5, 5, 5};
      set_register(ADDRESS_DEPTH_LIMIT, 0);
      index = chords_of_record.size();
      for (int slot = 0; slot < CONTEXTS; slot++)
        queue_pillow(slot, (slot - 4) * 6000 * GRID, 0, 4800 * GRID, levels);
      drain();
      for (int i = index; i < chords_of_record.size(); i++)
        if (chords_of_record[i] != 1)
          fail("depth limit 0 gave more than one chord");

      set_register(ADDRESS_DEPTH_LIMIT, 1);
      index = chords_of_record.size();
      for (int slot = 0; slot < CONTEXTS; slot++)
        queue_pillow(slot, (slot - 4) * 6000 * GRID, 6000 * GRID, 4800 * GRID, levels);
      queue_circle(0, 0, -6000 * GRID, 2000 * GRID);
      drain();
      for (int i = index; i < chords_of_record.size(); i++)
        if (chords_of_record[i] != 2)
          fail("depth limit 1 did not give two chords");

      // Curved sides stop at depth limit 3 while the other slots load a straight side almost every turn, so
      // loads of other contexts fall between the level update and the test of each curved one.
      set_register(ADDRESS_DEPTH_LIMIT, 3);
      for (int i = 0; i < 48; i++) begin
        px.push_back(longint'($rtoi(3000.0 * GRID * $cos(6.283185307 * i / 48))));
        py.push_back(longint'($rtoi(3000.0 * GRID * $sin(6.283185307 * i / 48))));
      end
      for (int phase = 0; phase < 2; phase++) begin
        for (int slot = 0; slot < CONTEXTS; slot++)
          if (slot % 2 == phase) begin
            queue_pillow(slot, (slot - 4) * 6000 * GRID, -12000 * GRID, 4800 * GRID, levels);
            queue_pillow(slot, (slot - 4) * 6000 * GRID, -18000 * GRID, 4800 * GRID, levels);
          end
          else begin
            queue_polygon(slot, px, py);
          end
        drain();
        for (int slot = phase; slot < CONTEXTS; slot += 2)
          for (int i = slot_chords[slot].size() - 8; i < slot_chords[slot].size(); i++)
            if (slot_chords[slot][i] != 8)
              fail($sformatf("depth limit 3 gave %0d chords on slot %0d, expected 8", slot_chords[slot][i], slot));
      end

      set_register(ADDRESS_DEPTH_LIMIT, 32);
      set_register(ADDRESS_TOLERANCE, 0);
      for (int slot = 0; slot < CONTEXTS; slot += 2)
        queue_chain(slot);
      drain();
      for (int slot = 0; slot < CONTEXTS; slot += 2)
        if (slot_chords[slot][slot_chords[slot].size() - 4] != 33)
          fail($sformatf("depth limit 32 gave %0d chords, expected 33",
                         slot_chords[slot][slot_chords[slot].size() - 4]));

      // a write of 40 stores 32
      set_register(ADDRESS_DEPTH_LIMIT, 40);
      for (int slot = 1; slot < CONTEXTS; slot += 2)
        queue_chain(slot);
      drain();
      for (int slot = 1; slot < CONTEXTS; slot += 2)
        if (slot_chords[slot][slot_chords[slot].size() - 4] != 33)
          fail($sformatf("depth limit written as 40 gave %0d chords, expected 33",
                         slot_chords[slot][slot_chords[slot].size() - 4]));

      set_register(ADDRESS_TOLERANCE, 64);
      levels = '{6, 4, 5, 3};
      for (int slot = 0; slot < CONTEXTS; slot++) begin
        queue_pillow(slot, (slot - 4) * 15000 * GRID, 15000 * GRID, 12000 * GRID, levels);
        queue_random_contour(slot, (slot - 4) * 15000 * GRID, 40000 * GRID, 4000 * GRID, 500 * GRID, 4,
                             ONE - slot * (ONE / 16));
      end
      drain();
      check_counters();
      expect_read(ADDRESS_ERR_STACK, 0);
    endtask

    // Directed repair shapes on seven slots from first_slot on, wrapping round at the last context
    task automatic queue_repair_shapes(int first_slot);
      longint px[$];
      longint py[$];

      // V2-V3 crosses S-V1: V1 and V2 go, one loop
      px = '{0, 10 * GRID, 10 * GRID, 5 * GRID, 0};
      py = '{0, 0, 10 * GRID, -5 * GRID, -5 * GRID};
      queue_polygon(first_slot, px, py);

      // open contour: the start point still leaves first, the last vertex carries the closure error
      px = '{0, 10 * GRID, 10 * GRID, 3 * GRID};
      py = '{0, 0, 10 * GRID, 12 * GRID};
      queue_polygon((first_slot + 1) % CONTEXTS, px, py, 0);

      // duplicates
      px = '{0, 10 * GRID, 10 * GRID, 10 * GRID + 20, 10 * GRID, 0};
      py = '{0, 0, 0, 0, 10 * GRID, 10 * GRID};
      queue_polygon((first_slot + 2) % CONTEXTS, px, py);

      // spikes: out and straight back
      px = '{0, 10 * GRID, 20 * GRID, 10 * GRID, 10 * GRID, 15 * GRID, 10 * GRID, 0};
      py = '{0, 0, 0, 0, 10 * GRID, 15 * GRID, 10 * GRID, 10 * GRID};
      queue_polygon((first_slot + 3) % CONTEXTS, px, py);

      // zigzag
      px = '{0, 10 * GRID, 20 * GRID, 30 * GRID, 30 * GRID, 24 * GRID, 14 * GRID, 4 * GRID};
      py = '{0, 0, 0, 0, 10 * GRID, -8 * GRID, 8 * GRID, -8 * GRID};
      queue_polygon((first_slot + 4) % CONTEXTS, px, py);

      // a contour that collapses to its start point, and a spike back onto the start
      px = '{5 * GRID, 5 * GRID + 10};
      py = '{5 * GRID, 5 * GRID};
      queue_polygon((first_slot + 5) % CONTEXTS, px, py);
      px = '{0, 10 * GRID, 0, 0};
      py = '{0, 0, 0, 10 * GRID};
      queue_polygon((first_slot + 6) % CONTEXTS, px, py, 0);
    endtask

    task automatic run_repair();
      longint tear_x[4];
      longint tear_y[4];
      int reference_chords;

      set_register(ADDRESS_DEPTH_LIMIT, 0);

      queue_repair_shapes(0);
      drain();

      if (model.loops < 2)
        fail("the directed shapes removed fewer loops than planned");
      if (observed[1].size() == 0 || observed[1][0][51] != 1 || observed[1][0][23:0] != 0)
        fail("the open contour's start point did not leave first");
      if (observed[1].size() == 0 || observed[1][observed[1].size()-1][55] != 1)
        fail("the open contour's last vertex has no closure error flag");
      note($sformatf("repair: %0d loops, %0d closure errors", model.loops, model.closure_errors));
      check_counters();

      // the same shapes moved round, so that each slot sees every rule
      for (int first_slot = 1; first_slot < CONTEXTS; first_slot++) begin
        queue_repair_shapes(first_slot);
        drain();
      end
      note($sformatf("repair on every slot: %0d loops, %0d closure errors", model.loops, model.closure_errors));
      check_counters();

      // weight 1/4: the real second difference exceeds the tolerance, so it splits as with weight 1
      set_register(ADDRESS_DEPTH_LIMIT, 12);
      set_register(ADDRESS_TOLERANCE, 4096);
      tear_x = '{0, 131072, 65536, 0};
      tear_y = '{0, 65536, 131072, 0};
      outbox[0].push_back(cubic_record(0, 1, tear_x, tear_y, ONE));
      outbox[1].push_back(cubic_record(1, 1, tear_x, tear_y, ONE / 4));
      for (int slot = 0; slot < 2; slot++)
        observed[slot].delete();
      drain();
      reference_chords = slot_chords[0][slot_chords[0].size() - 1];
      if (slot_chords[1][slot_chords[1].size() - 1] != reference_chords || reference_chords < 4)
        fail($sformatf("weight 1/4 gives %0d chords, weight 1 gives %0d", slot_chords[1][slot_chords[1].size() - 1],
                       reference_chords));
      if (observed[0].size() != observed[1].size())
        fail("weight 1/4 and weight 1 give different vertex counts");
      else
        foreach (observed[0][i])
          if (observed[0][i][47:0] != observed[1][i][47:0])
            fail($sformatf("weight 1/4 and weight 1 differ at vertex %0d", i));
      note($sformatf("teardrop: %0d chords at weight 1 and at weight 1/4", reference_chords));
      check_counters();
    endtask

    task automatic run_registers();
      logic [31:0] data;
      logic [31:0] read_data;
      logic [1:0] response;
      logic [1:0] read_response;
      logic [1:0] write_response;
      longint px[$];
      longint py[$];
      int levels[4];
      longint waited;

      // reset values
      expect_read(ADDRESS_ID, ID_VALUE);
      expect_read(ADDRESS_STATUS, 0);
      expect_read(ADDRESS_TOLERANCE, 64);
      expect_read(ADDRESS_DEPTH_LIMIT, 12);
      expect_read(ADDRESS_ERR_STACK, 0);
      expect_read(ADDRESS_ERR_CLOSURE, 0);
      expect_read(ADDRESS_ERR_SLOT, 0);
      expect_read(ADDRESS_LOOPS, 0);
      expect_read(ADDRESS_VERTICES, 0);

      // unmapped addresses; 0x20 holds VERTICES from release 1.1 on
      for (int address = 'h24; address < 'h100; address += 'h24)
        expect_read(address[7:0], 0, 32'hFFFF_FFFF, SLVERR);
      expect_read(8'hFC, 0, 32'hFFFF_FFFF, SLVERR);
      expect_write(8'h24, 32'hFFFF_FFFF, 4'hF, SLVERR);
      expect_write(ADDRESS_VERTICES, 32'hFFFF_FFFF, 4'hF, OKAY);
      expect_write(8'h88, 32'h0000_0001, 4'hF, SLVERR);
      expect_read(ADDRESS_TOLERANCE, 64);

      // ID ignores writes, bits [1:0] of an address are ignored
      expect_write(ADDRESS_ID, 32'h1234_5678);
      expect_read(ADDRESS_ID, ID_VALUE);
      expect_read(ADDRESS_ID | 8'h3, ID_VALUE);

      // read and write, byte strobes
      expect_write(ADDRESS_TOLERANCE, 32'hFABC_DEF1);
      expect_read(ADDRESS_TOLERANCE, 32'h0ABC_DEF1);
      expect_write(ADDRESS_TOLERANCE, 32'h1122_3344, 4'b0010);
      expect_read(ADDRESS_TOLERANCE, 32'h0ABC_33F1);
      expect_write(ADDRESS_TOLERANCE, 32'h5566_7788, 4'b1001);
      expect_read(ADDRESS_TOLERANCE, 32'h05BC_3388);
      expect_write(ADDRESS_TOLERANCE, 32'h0000_0000, 4'b0000);
      expect_read(ADDRESS_TOLERANCE, 32'h05BC_3388);
      expect_read(ADDRESS_TOLERANCE | 8'h1, 32'h05BC_3388);
      expect_write(ADDRESS_TOLERANCE | 8'h2, 32'h0000_0040);
      expect_read(ADDRESS_TOLERANCE, 64);

      // depth limit clamp
      expect_write(ADDRESS_DEPTH_LIMIT, 40);
      expect_read(ADDRESS_DEPTH_LIMIT, 32);
      expect_write(ADDRESS_DEPTH_LIMIT, 33);
      expect_read(ADDRESS_DEPTH_LIMIT, 32);
      expect_write(ADDRESS_DEPTH_LIMIT, 63);
      expect_read(ADDRESS_DEPTH_LIMIT, 32);
      expect_write(ADDRESS_DEPTH_LIMIT, 0);
      expect_read(ADDRESS_DEPTH_LIMIT, 0);
      expect_write(ADDRESS_DEPTH_LIMIT, 32);
      expect_read(ADDRESS_DEPTH_LIMIT, 32);
      expect_write(ADDRESS_DEPTH_LIMIT, 32'hFFFF_FF05, 4'b1110);
      expect_read(ADDRESS_DEPTH_LIMIT, 32);
      expect_write(ADDRESS_DEPTH_LIMIT, 32'hFFFF_FF07, 4'b0001);
      expect_read(ADDRESS_DEPTH_LIMIT, 7);
      expect_write(ADDRESS_DEPTH_LIMIT, 12);
      expect_read(ADDRESS_DEPTH_LIMIT, 12);

      // read-only registers ignore writes
      expect_write(ADDRESS_STATUS, 32'h0000_00FF);
      expect_read(ADDRESS_STATUS, 0);

      // events: a loop and an open contour, then W1C and clears
      px = '{0, 12 * GRID, 12 * GRID, 6 * GRID, 0};
      py = '{0, 0, 12 * GRID, -6 * GRID, -6 * GRID};
      queue_polygon(0, px, py);
      queue_polygon(1, px, py, 0);
      queue_polygon(2, px, py);
      drain();
      check_counters();
      if (model.loops != 3 || model.closure_errors != 1)
        fail("the event shapes did not give 3 loops and 1 closure error");
      expect_write(ADDRESS_STATUS, 32'h0000_0800, 4'b1101);
      expect_read(ADDRESS_STATUS, 32'h0000_0A00);
      expect_write(ADDRESS_STATUS, 32'h0000_0000, 4'b0010);
      expect_read(ADDRESS_STATUS, 32'h0000_0A00);
      expect_write(ADDRESS_STATUS, 32'h0000_0800, 4'b0010);
      model.clear_loop_flag();
      expect_read(ADDRESS_STATUS, 32'h0000_0200);
      expect_write(ADDRESS_STATUS, 32'h0000_FDFF);
      expect_read(ADDRESS_STATUS, 32'h0000_0200);
      expect_write(ADDRESS_STATUS, 32'h0000_0200, 4'b1101);
      expect_read(ADDRESS_STATUS, 32'h0000_0200);
      expect_write(ADDRESS_STATUS, 32'h0000_0200, 4'b0010);
      expect_read(ADDRESS_STATUS, 0);
      expect_read(ADDRESS_ERR_CLOSURE, 1);
      expect_write(ADDRESS_LOOPS, 32'h0000_0003, 4'b0000);
      expect_read(ADDRESS_LOOPS, 0);
      expect_write(ADDRESS_ERR_CLOSURE, 32'hFFFF_FFFF);
      expect_read(ADDRESS_ERR_CLOSURE, 0);
      expect_write(ADDRESS_ERR_STACK, 32'hFFFF_FFFF);
      expect_write(ADDRESS_ERR_SLOT, 32'hFFFF_FFFF);
      model.clear_counts();
      check_counters();

      // the loop flag sets again on the next loop, and the counter keeps its count through the flag's clear
      queue_polygon(0, px, py);
      drain();
      check_counters();
      if (!model.loop_flag)
        fail("the closed event shape removed no loop");
      expect_write(ADDRESS_STATUS, 32'h0000_0800, 4'b0010);
      model.clear_loop_flag();
      check_counters();

      // a read and a write of one register accepted together: the read sees the old value
      expect_write(ADDRESS_TOLERANCE, 100);
      fork
        axi_read(ADDRESS_TOLERANCE, read_data, read_response);
        axi_write(ADDRESS_TOLERANCE, 200, 4'hF, write_response);
      join
      if (ar_handshake_cycle != aw_handshake_cycle)
        note("read and write were not accepted in the same cycle");
      else if (read_data !== 100)
        fail($sformatf("read beside a write returned %0d, expected the old value 100", read_data));
      expect_read(ADDRESS_TOLERANCE, 200);
      fork
        axi_read(ADDRESS_LOOPS, read_data, read_response);
        axi_write(ADDRESS_DEPTH_LIMIT, 9, 4'hF, write_response);
      join
      expect_read(ADDRESS_DEPTH_LIMIT, 9);

      // write address and data in different cycles, each way round
      axi_write(ADDRESS_TOLERANCE, 300, 4'hF, response, 0, 3);
      expect_read(ADDRESS_TOLERANCE, 300);
      axi_write(ADDRESS_TOLERANCE, 400, 4'hF, response, 4, 0);
      expect_read(ADDRESS_TOLERANCE, 400);
      axi_write(ADDRESS_DEPTH_LIMIT, 10, 4'hF, response, 2, 1);
      expect_read(ADDRESS_DEPTH_LIMIT, 10);

      // a second read waits while the first response is held
      port.s_axi_araddr = ADDRESS_ID;
      port.s_axi_arvalid = 1'b1;
      do begin
        data[0] = port.s_axi_arready;
        cfg_wait();
      end while (data[0] !== 1'b1);
      port.s_axi_araddr = ADDRESS_TOLERANCE;
      for (int i = 0; i < 6; i++) begin
        if (port.s_axi_arready === 1'b1 && port.s_axi_rvalid === 1'b1)
          fail("a second read was accepted while a read response waited");
        cfg_wait();
      end
      if (port.s_axi_rvalid !== 1'b1 || port.s_axi_rdata !== ID_VALUE)
        fail("the held read response changed");
      port.s_axi_rready = 1'b1;
      port.s_axi_arvalid = 1'b0;
      cfg_wait();
      port.s_axi_rready = 1'b0;
      cfg_wait_cycles(2);
      // and a second write while the first response is held
      port.s_axi_awaddr = ADDRESS_TOLERANCE;
      port.s_axi_wdata = 500;
      port.s_axi_wstrb = 4'hF;
      port.s_axi_awvalid = 1'b1;
      port.s_axi_wvalid = 1'b1;
      do begin
        data[0] = port.s_axi_awready;
        cfg_wait();
      end while (data[0] !== 1'b1);
      port.s_axi_wdata = 600;
      for (int i = 0; i < 6; i++) begin
        if (port.s_axi_awready === 1'b1 && port.s_axi_bvalid === 1'b1)
          fail("a second write was accepted while a write response waited");
        cfg_wait();
      end
      port.s_axi_awvalid = 1'b0;
      port.s_axi_wvalid = 1'b0;
      port.s_axi_bready = 1'b1;
      cfg_wait();
      port.s_axi_bready = 1'b0;
      expect_read(ADDRESS_TOLERANCE, 500);

      // back to the defaults, then busy bits while a long segment runs
      tolerance_now = 64;
      depth_now = 12;
      expect_write(ADDRESS_TOLERANCE, 64);
      expect_write(ADDRESS_DEPTH_LIMIT, 12);
      levels = '{6, 6, 6, 6};
      queue_pillow(3, 0, 0, 12000 * GRID, levels);
      queue_pillow(CONTEXTS - 2, 0, 0, 12000 * GRID, levels);
      repeat (300)
        @(negedge port.clk_core);
      cfg_wait();
      expect_read(ADDRESS_STATUS, 32'h0000_0008 | (32'h1 << (CONTEXTS - 2)) | (32'(model.loop_flag) << 11));
      drain();
      expect_read(ADDRESS_STATUS, 32'(model.loop_flag) << 11);
      check_counters();
    endtask

    // A closed contour of one cubic, so that a record cut by a reset leaves no open contour behind. It splits
    // into 8 chords at tolerances from 64 to 128.
    function automatic logic [255:0] loop_record(int slot, longint x, longint y);
      longint size;
      longint loop_x[4];
      longint loop_y[4];
      size = 1024;
      loop_x = '{x, x + 2 * size, x + size, x};
      loop_y = '{y, y + size, y + 2 * size, y};
      return cubic_record(slot, 1, loop_x, loop_y, ONE);
    endfunction

    // A write and a read of ID whose responses the master leaves waiting, with bready and rready low
    task automatic owe_responses(bit write, bit read);
      bit aw_ready_seen;
      bit ar_ready_seen;
      int count;
      cfg_wait();
      port.s_axi_bready = 1'b0;
      port.s_axi_rready = 1'b0;
      port.s_axi_awaddr = ADDRESS_ID;
      port.s_axi_wdata = 32'h0;
      port.s_axi_wstrb = 4'hF;
      port.s_axi_araddr = ADDRESS_ID;
      port.s_axi_awvalid = write;
      port.s_axi_wvalid = write;
      port.s_axi_arvalid = read;
      count = 0;
      while ((write && port.s_axi_bvalid !== 1'b1) || (read && port.s_axi_rvalid !== 1'b1)) begin
        aw_ready_seen = port.s_axi_awready === 1'b1;
        ar_ready_seen = port.s_axi_arready === 1'b1;
        cfg_wait();
        if (aw_ready_seen) begin
          port.s_axi_awvalid = 1'b0;
          port.s_axi_wvalid = 1'b0;
        end
        if (ar_ready_seen)
          port.s_axi_arvalid = 1'b0;
        count++;
        if (count > 20) begin
          fail("the responses to be held did not come");
          return;
        end
      end
    endtask

    task automatic run_core_reset();
      longint px[$];
      longint py[$];
      int levels[4];
      int loops_before;
      int closure_before;
      logic [31:0] status;
      logic [31:0] data;
      logic [1:0] response;
      logic [63:0] waiting_vertex;
      longint pin_cycle;
      longint release_cycle;
      longint transfer_edge;
      longint first_after;
      longint sent;
      bit entry_ready;
      bit response_lost;
      int slot;
      int count;
      int unseen;

      // counted events before the reset, and register values away from the defaults
      set_register(ADDRESS_TOLERANCE, 80);
      set_register(ADDRESS_DEPTH_LIMIT, 10);
      px = '{0, 12 * GRID, 12 * GRID, 6 * GRID, 0};
      py = '{0, 0, 12 * GRID, -6 * GRID, -6 * GRID};
      queue_polygon(0, px, py);
      queue_polygon(1, px, py, 0);
      drain();
      check_counters();
      loops_before = model.loops;
      closure_before = model.closure_errors;

      // closed contours on every slot, cut in mid-traffic
      levels = '{5, 4, 5, 4};
      for (int contour = 0; contour < 3; contour++)
        for (int slot = 0; slot < CONTEXTS; slot++)
          queue_pillow(slot, (slot - 4) * 6000 * GRID, contour * 6000 * GRID, 4800 * GRID, levels);
      repeat (1500)
        @(negedge port.clk_core);
      if (vertices_seen < 50)
        fail("too little traffic before the core reset");

      // two responses owed and a vertex waiting when the reset comes
      owe_responses(1, 1);
      pause++;
      stall_from = port.cycle;
      stall_to = longint'(1) <<< 40;
      repeat (20)
        @(negedge port.clk_core);
      while (presenting)
        @(negedge port.clk_core);
      if (port.vtx_valid !== 1'b1)
        fail("no vertex waits at the port when the core reset comes");
      waiting_vertex = port.vtx_data;

      // Reset the preprocessor and rasterizer with the block. The preprocessor offers a closed contour of one
      // record for every slot through the reset, those for free slots first, so that seg_ready stays high up to
      // it. The records taken up to the edge at which the synchronized reset rises are cleared with the rest.
      ready_exempt = 1;
      port.rst_core_n = 1'b0;
      pin_cycle = port.cycle;
      for (int slot = 0; slot < CONTEXTS; slot++)
        outbox[slot].delete();
      model.reset_core();
      for (int pass = 0; pass < 2; pass++)
        for (int slot = 0; slot < CONTEXTS; slot++)
          if ((port.seg_slot_ready[slot] === 1'b1) == (pass == 0))
            forced.push_back(loop_record(slot, (slot - 4) * 3000 * GRID, 30000 * GRID));
      forced_from = port.cycle;
      sent = records_sent;
      note("core reset asserted with records offered, a vertex waiting and two responses owed");
      for (int i = 0; i < 3; i++) begin
        if (port.vtx_valid !== 1'b1 || port.vtx_data !== waiting_vertex)
          fail("the waiting vertex was withdrawn before the synchronized core reset rose");
        if (i == 2) begin
          entry_ready = port.seg_ready === 1'b1;
          rasterizer_reset = 1;
        end
        @(negedge port.clk_core);
      end
      model.reset_core();
      note($sformatf("%0d records taken before the synchronized reset rose, seg_ready %0d in the cycle before it",
                     records_sent - sent, entry_ready));

      // a core reset leaves the register port alone
      response_lost = 0;
      repeat (16) begin
        if (port.s_axi_bvalid !== 1'b1 || port.s_axi_bresp !== OKAY || port.s_axi_rvalid !== 1'b1
            || port.s_axi_rdata !== ID_VALUE || port.s_axi_rresp !== OKAY)
          response_lost = 1;
        @(negedge port.clk_core);
      end
      if (response_lost)
        fail("a register response owed across the core reset was lost or changed");
      port.s_axi_bready = 1'b1;
      port.s_axi_rready = 1'b1;
      cfg_wait();
      port.s_axi_bready = 1'b0;
      port.s_axi_rready = 1'b0;

      fork
        begin
          cfg_wait();
          axi_read(ADDRESS_STATUS, status, response);
          if (status[7:0] != 0)
            fail($sformatf("STATUS busy bits %h during the core reset", status[7:0]));
        end
        repeat (24) begin
          if (port.seg_ready !== 1'b0 || port.seg_slot_ready !== 8'h00 || port.vtx_valid !== 1'b0)
            fail("a segment or vertex port is ready or valid during the core reset");
          @(negedge port.clk_core);
        end
      join

      // The reset ends at the third edge after the pin rises, so the records still offered are seen from the
      // first cycle after it, and the first is taken at the end of the second.
      port.rst_core_n = 1'b1;
      release_cycle = port.cycle;
      stream_vertices();
      rasterizer_reset = 0;
      while (forced.size() > 0 || presenting)
        @(negedge port.clk_core);
      first_after = -1;
      for (int slot = 0; slot < CONTEXTS; slot++)
        for (int i = 0; i < transfer_cycle[slot].size(); i++)
          if (transfer_cycle[slot][i] >= release_cycle && (first_after < 0 || transfer_cycle[slot][i] < first_after))
            first_after = transfer_cycle[slot][i];
      if (first_after + 1 != release_cycle + 5)
        fail($sformatf("the first record after the core reset was taken %0d edges after the pin rose, expected 5",
                       first_after + 1 - release_cycle));
      pause--;
      repeat (6)
        @(negedge port.clk_core);
      ready_exempt = 0;

      levels = '{4, 4, 4, 4};
      for (int contour = 0; contour < 2; contour++)
        for (int slot = 0; slot < CONTEXTS; slot++)
          queue_pillow(slot, (slot - 4) * 6000 * GRID, (contour + 4) * 6000 * GRID, 4800 * GRID, levels);
      drain();
      note($sformatf("first cycle with ready or valid after the core reset: %s", core_port_text()));
      if (model.loops != loops_before || model.closure_errors != closure_before)
        fail("the traffic after the reset counted events");
      expect_read(ADDRESS_TOLERANCE, 80);
      expect_read(ADDRESS_DEPTH_LIMIT, 10);
      check_counters();

      // SHORT CORE RESETS
      // The pin is low at 1 to 4 edges, from 9 to 22 cycles after the transfer of a record that splits, so that
      // the reset meets points of it in divide and snap, where the design's own assertions watch every stage. A
      // record offered in the first cycle after each reset must come out whole. A pin low at one edge alone may
      // go unseen, which the ports tell.
      unseen = 0;
      for (int edges = 1; edges <= 4; edges++)
        for (int delay = 9; delay <= 22; delay++) begin
          slot = (edges + delay) % CONTEXTS;
          count = transfer_cycle[slot].size();
          forced_from = port.cycle;
          forced.push_back(loop_record(slot, (delay - 16) * 3000 * GRID, edges * 3000 * GRID));
          while (transfer_cycle[slot].size() == count)
            @(negedge port.clk_core);
          transfer_edge = transfer_cycle[slot][count] + 1;
          while (port.cycle < transfer_edge + delay - 1)
            @(negedge port.clk_core);

          ready_exempt = 1;
          port.rst_core_n = 1'b0;
          pin_cycle = port.cycle;
          repeat (edges)
            @(negedge port.clk_core);
          port.rst_core_n = 1'b1;
          release_cycle = port.cycle;
          while (port.cycle < pin_cycle + 3)
            @(negedge port.clk_core);
          if (port.seg_ready !== 1'b0) begin
            unseen++;
            if (edges > 1)
              fail($sformatf("a core reset of %0d edges left seg_ready high", edges));
          end
          else begin
            model.reset_core();
          end

          forced_from = release_cycle + 3;
          forced.push_back(loop_record((slot + 1) % CONTEXTS, (delay - 16) * 3000 * GRID, -edges * 3000 * GRID));
          drain();
          ready_exempt = 0;
        end
      note($sformatf("56 short core resets, %0d unseen; after the last: %s", unseen, core_port_text()));
      check_counters();
      expect_vertices(data);
    endtask

    // A register access is offered, and rst_cfg_n falls in the clk_cfg cycle in which the slave shows its ready,
    // as the master drops its valids at once, so no access takes place. Records go out one a clk_core cycle on
    // every slot across the reset, a vertex waits and the other channel owes its response. The next access is
    // offered from the first edge after the pin rises, so its ready shows in the second clk_cfg cycle after the
    // reset ends.
    task automatic drop_access_at_cfg_reset(bit write);
      int levels[4];
      int first_record;
      logic [31:0] status;
      logic [31:0] data;
      logic [1:0] response;
      longint pin_cycle;
      longint first_edge;
      longint last_edge;
      bit ready_seen;
      bit taken_edge[longint];
      int count;

      // every context ends its contour while the rasterizer stalls, so all are idle and a vertex waits
      stall_from = port.cycle;
      stall_to = longint'(1) <<< 40;
      for (int slot = 0; slot < CONTEXTS; slot++)
        outbox[slot].push_back(loop_record(slot, (slot - 4) * 3000 * GRID, (write ? 33000 : 36000) * GRID));
      count = 0;
      do begin
        repeat (60)
          @(negedge port.clk_core);
        cfg_wait();
        axi_read(ADDRESS_STATUS, status, response);
        count++;
      end while (status[7:0] != 0 && count < 20);
      if (status[7:0] != 0)
        fail("contexts still busy before the cfg reset");
      if (port.vtx_valid !== 1'b1)
        fail("no vertex waits at the port when the cfg reset comes");
      expect_read(ADDRESS_TOLERANCE, 64);
      owe_responses(!write, write);

      // two sides of a contour for every slot, sent from just before the ready cycle on
      levels = '{3, 3, 3, 3};
      first_record = chords_of_record.size();
      pause++;
      for (int slot = 0; slot < CONTEXTS; slot++)
        queue_pillow(slot, (slot - 4) * 6000 * GRID, (write ? 42000 : 48000) * GRID, 4800 * GRID, levels);
      cfg_wait();
      if (write) begin
        port.s_axi_awaddr = ADDRESS_TOLERANCE;
        port.s_axi_wdata = 32'h0FFF_FFFF;
        port.s_axi_wstrb = 4'hF;
        port.s_axi_awvalid = 1'b1;
        port.s_axi_wvalid = 1'b1;
        bvalid_forbidden = 1;
      end
      else begin
        port.s_axi_araddr = ADDRESS_TOLERANCE;
        port.s_axi_arvalid = 1'b1;
        rvalid_forbidden = 1;
      end
      @(negedge port.clk_core);
      pause--;
      count = 0;
      do begin
        cfg_wait();
        ready_seen = (write ? port.s_axi_awready : port.s_axi_arready) === 1'b1;
        count++;
      end while (!ready_seen && count < 10);
      if (!ready_seen)
        fail("the slave showed no ready for the access offered before the cfg reset");

      // the pin falls in the ready cycle, and the valids fall before the edge that ends it
      port.rst_cfg_n = 1'b0;
      port.s_axi_awvalid = 1'b0;
      port.s_axi_wvalid = 1'b0;
      port.s_axi_arvalid = 1'b0;
      pin_cycle = port.cycle;
      if (write)
        note("cfg reset asserted in the ready cycle of a write of 0x0FFFFFFF to TOLERANCE, which the master drops");
      else
        note("cfg reset asserted in the ready cycle of a read of TOLERANCE, which the master drops");
      cfg_wait_cycles(4);
      port.rst_cfg_n = 1'b1;
      model.clear_counts();
      model.clear_loop_flag();
      cfg_wait();
      if (write) begin
        expect_read(ADDRESS_TOLERANCE, 64);
        if (cfg_port_cycle[ARREADY] != 2)
          fail($sformatf("s_axi_arready first high in clk_cfg cycle %0d after the cfg reset ends, expected 2",
                         cfg_port_cycle[ARREADY]));
      end
      else begin
        expect_write(ADDRESS_TOLERANCE, 64);
        if (cfg_port_cycle[AWREADY] != 2 || cfg_port_cycle[WREADY] != 2)
          fail($sformatf("s_axi_awready, s_axi_wready first high in clk_cfg cycles %0d, %0d after the reset, not 2",
                         cfg_port_cycle[AWREADY], cfg_port_cycle[WREADY]));
        rvalid_forbidden = 0;
        expect_read(ADDRESS_TOLERANCE, 64);
      end
      note($sformatf("first clk_cfg cycle with ready or valid after the cfg reset: %s", cfg_port_text()));
      bvalid_forbidden = 0;
      rvalid_forbidden = 0;

      // records went out at every edge around the reset, and all were cut at tolerance 64
      for (int slot = 0; slot < CONTEXTS; slot++)
        for (int i = 0; i < transfer_cycle[slot].size(); i++)
          taken_edge[transfer_cycle[slot][i] + 1] = 1;
      first_edge = pin_cycle + 1;
      while (taken_edge.exists(first_edge - 1))
        first_edge--;
      last_edge = pin_cycle + 1;
      while (taken_edge.exists(last_edge + 1))
        last_edge++;
      note($sformatf("records taken at every edge from %0d to %0d edges after the start of the ready cycle",
                     first_edge - pin_cycle, last_edge - pin_cycle));
      if (!taken_edge.exists(pin_cycle + 1) || last_edge < pin_cycle + 2 * CONTEXTS - 3)
        fail("the records across the cfg reset did not go out one a cycle");
      stream_vertices();
      drain();
      for (int i = first_record; i < chords_of_record.size(); i++)
        if (chords_of_record[i] != 8)
          fail($sformatf("record %0d sent across the cfg reset has %0d chords at tolerance 64, not 8", i,
                         chords_of_record[i]));
      check_counters();
      expect_vertices(data);
    endtask

    task automatic run_cfg_reset();
      longint px[$];
      longint py[$];
      int levels[4];
      logic [1:0] response;

      set_register(ADDRESS_TOLERANCE, 48);
      set_register(ADDRESS_DEPTH_LIMIT, 9);
      px = '{0, 12 * GRID, 12 * GRID, 6 * GRID, 0};
      py = '{0, 0, 12 * GRID, -6 * GRID, -6 * GRID};
      queue_polygon(1, px, py, 0);
      drain();
      check_counters();

      // traffic runs on through the reset; no record is offered near it, so every record's values are known
      levels = '{5, 5, 4, 4};
      for (int contour = 0; contour < 3; contour++)
        for (int slot = 0; slot < CONTEXTS; slot++)
          queue_pillow(slot, (slot - 4) * 6000 * GRID, contour * 6000 * GRID, 4800 * GRID, levels);
      repeat (800)
        @(negedge port.clk_core);
      pause++;
      repeat (16)
        @(negedge port.clk_core);

      // two responses owed, a vertex waiting and a write address offered alone when the reset comes
      stall_from = port.cycle;
      stall_to = longint'(1) <<< 40;
      owe_responses(1, 1);
      if (port.vtx_valid !== 1'b1)
        fail("no vertex waits at the port when the cfg reset comes");
      port.s_axi_awvalid = 1'b1;
      port.s_axi_awaddr = ADDRESS_TOLERANCE;
      port.s_axi_wvalid = 1'b0;
      cfg_wait_cycles(2);
      port.rst_cfg_n = 1'b0;
      port.s_axi_awvalid = 1'b0;
      note("cfg reset asserted");
      cfg_wait_cycles(3);
      for (int i = 0; i < 6; i++) begin
        if (port.s_axi_awready !== 1'b0 || port.s_axi_wready !== 1'b0 || port.s_axi_arready !== 1'b0
            || port.s_axi_bvalid !== 1'b0 || port.s_axi_rvalid !== 1'b0)
          fail("a register port handshake is high during the cfg reset");
        cfg_wait();
      end
      port.rst_cfg_n = 1'b1;
      cfg_wait_cycles(3);
      // first clk_cfg cycle after the reset ends; the responses owed before it never come
      bvalid_forbidden = 1;
      expect_read(ADDRESS_TOLERANCE, 64);
      note($sformatf("read offered in the first clk_cfg cycle after the cfg reset: %s", cfg_port_text()));
      if (cfg_port_cycle[ARREADY] != 3)
        fail($sformatf("s_axi_arready first high in clk_cfg cycle %0d after the cfg reset ends, expected 3",
                       cfg_port_cycle[ARREADY]));
      tolerance_now = 64;
      depth_now = 12;
      model.clear_counts();
      model.clear_loop_flag();
      expect_read(ADDRESS_DEPTH_LIMIT, 12);
      expect_read(ADDRESS_ERR_CLOSURE, 0);
      expect_read(ADDRESS_STATUS, 0, 32'hFFFF_FF00);
      stream_vertices();
      repeat (10)
        @(negedge port.clk_core);
      pause--;

      // the segments loaded before it keep 48 and 9, the later ones take the defaults
      for (int slot = 0; slot < CONTEXTS; slot++)
        queue_pillow(slot, (slot - 4) * 6000 * GRID, 4 * 6000 * GRID, 4800 * GRID, levels);
      queue_polygon(2, px, py, 0);
      drain();
      check_counters();
      if (model.closure_errors != 1)
        fail("the open contour after the cfg reset was not counted once");

      // accesses dropped at a cfg reset
      bvalid_forbidden = 0;
      drop_access_at_cfg_reset(0);
      drop_access_at_cfg_reset(1);
      cfg_wait();
      expect_write(ADDRESS_TOLERANCE, 77);
      expect_read(ADDRESS_TOLERANCE, 77);
    endtask

    task automatic pulse_cfg_sync(bit in_phase, int length = 1);
      // in phase: clk_cfg is low now and rises at the next edge anyway
      do
        @(negedge port.clk_core);
      while (port.cfg_high === in_phase);
      port.cfg_sync = 1'b1;
      repeat (length)
        @(negedge port.clk_core);
      port.cfg_sync = 1'b0;
    endtask

    task automatic run_cfg_sync();
      int levels[4];
      levels = '{5, 4, 4, 5};
      for (int contour = 0; contour < 3; contour++)
        for (int slot = 0; slot < CONTEXTS; slot++) begin
          queue_pillow(slot, (slot - 4) * 6000 * GRID, contour * 6000 * GRID, 4800 * GRID, levels);
          queue_random_contour(slot, (slot - 4) * 6000 * GRID, (contour + 4) * 6000 * GRID, 2000 * GRID,
                               300 * GRID, 3 + (slot + contour) % 4, contour == 1 ? ONE / 2 : ONE);
        end

      for (int round = 0; round < 6; round++) begin
        case (round)
          0: pulse_cfg_sync(1);
          1: pulse_cfg_sync(0);
          2: pulse_cfg_sync(1, 2);
          3: pulse_cfg_sync(0, 3);
          4: pulse_cfg_sync(0);
          default: pulse_cfg_sync(1, 4);
        endcase
        note($sformatf("cfg_sync round %0d", round));
        cfg_wait();
        expect_read(ADDRESS_ID, ID_VALUE);
        expect_read(ADDRESS_DEPTH_LIMIT, 12);
        set_register(ADDRESS_TOLERANCE, round % 2 == 0 ? 60 : 64);
        repeat (100)
          @(negedge port.clk_core);
      end
      drain();
      check_counters();
    endtask

    task automatic run_slot();
      int levels[4];
      longint sent;
      longint blocked;
      longint ready_seen;
      longint px[$];
      longint py[$];

      // a record for a slot whose context is idle: the bit may come back in the third cycle
      levels = '{6, 6, 6, 6};
      queue_pillow(2, 0, 0, 12000 * GRID, levels);
      while (transfer_cycle[2].size() < 2)
        @(negedge port.clk_core);
      note($sformatf("second record for slot 2 went out %0d cycles after the first",
                     transfer_cycle[2][1] - transfer_cycle[2][0]));
      // the pending record is taken, so the bit stays low until the 127-step segment ends
      sent = transfer_cycle[2][1];
      while (port.cycle < sent + 3)
        @(negedge port.clk_core);
      while (port.seg_slot_ready[2] !== 1'b1) begin
        @(negedge port.clk_core);
        if (port.cycle > sent + 5000)
          break;
      end
      if (port.cycle - sent < 127 * CONTEXTS - 40)
        fail($sformatf("seg_slot_ready[2] rose %0d cycles after a record went to a taken pending record",
                       port.cycle - sent));
      drain();

      // a record sent against the rule waits at the port and holds every slot back
      queue_pillow(4, 0, 0, 12000 * GRID, levels);
      while (outbox[4].size() > 2)
        @(negedge port.clk_core);
      repeat (20)
        @(negedge port.clk_core);
      ready_exempt = 1;
      pause++;
      while (presenting)
        @(negedge port.clk_core);
      if (port.seg_slot_ready[4] !== 1'b0)
        fail("seg_slot_ready[4] is high while slot 4 holds a segment and a pending record");
      forced_from = port.cycle;
      forced.push_back(outbox[4].pop_front());
      while (forced.size() > 0 || presenting)
        @(negedge port.clk_core);
      note("record sent to a taken pending record");
      px = '{0, 20 * GRID, 20 * GRID};
      py = '{0, 0, 20 * GRID};
      queue_polygon(5, px, py);
      blocked = port.cycle;
      repeat (3)
        @(negedge port.clk_core);
      pause--;
      ready_seen = -1;
      while (transfer_cycle[5].size() == 0) begin
        if (port.seg_ready === 1'b1 && ready_seen < 0)
          ready_seen = port.cycle;
        @(negedge port.clk_core);
      end
      if (ready_seen >= 0 && ready_seen < transfer_cycle[5][0])
        fail("seg_ready was high while a record waited for its pending record");
      note($sformatf("the port was blocked for %0d cycles", port.cycle - blocked));
      if (port.cycle - blocked < 200)
        fail("the waiting record did not hold the port");
      repeat (4)
        @(negedge port.clk_core);
      ready_exempt = 0;
      drain();

      // every slot at once, records sent as soon as the bits allow
      levels = '{2, 3, 2, 3};
      for (int contour = 0; contour < 4; contour++)
        for (int slot = 0; slot < CONTEXTS; slot++)
          queue_pillow(slot, (slot - 4) * 3000 * GRID, contour * 3000 * GRID, 2400 * GRID, levels);

      // With six contexts, records for slots 6 and 7 go out among the others, alone and back to back. They are
      // dropped and counted while seg_ready stays high and the other slots go on.
      if (CONTEXTS < 8) begin
        sent = records_sent;
        for (int round = 0; round < 3; round++) begin
          while (records_sent < sent + 5 + 7 * round)
            @(negedge port.clk_core);
          forced_from = port.cycle;
          if (round != 1)
            forced.push_back(line_record(6, round == 2, 0, 0, 40 * GRID, 10 * GRID));
          if (round != 0)
            forced.push_back(arc_record(7, 1, 0, 0, homogeneous(300 * GRID, W45), homogeneous(300 * GRID, W45), W45,
                                        600 * GRID, 0));
        end
        while (forced.size() > 0 || presenting)
          @(negedge port.clk_core);
        note($sformatf("%0d records for slots without a context sent", dropped_records));
        if (dropped_records != 4)
          fail($sformatf("%0d records for slots without a context went out, not 4", dropped_records));
      end
      drain();
      check_counters();

      if (CONTEXTS < 8) begin
        expect_write(ADDRESS_ERR_SLOT, 32'h0000_0000, 4'b0000);
        expect_read(ADDRESS_ERR_SLOT, 0);
        expect_read(ADDRESS_STATUS, 32'h0000_0400, 32'h0000_0400);
        expect_write(ADDRESS_STATUS, 32'h0000_0400, 4'b0010);
        model.slot_errors = 0;
        check_counters();
      end
    endtask

    // A continuing segment that reaches its idle context at L0 or L1 must wait a turn, because that turn's L0
    // has already read the piece just emitted. The turn is not seen at the ports, but its counter runs freely
    // from the core reset. Each contour therefore starts in a cycle that is a multiple of N, and its second
    // segment follows a swept delay later. Once the delay passes the end of the first segment, each added
    // cycle moves the load one stage on. The third and last segments follow at a whole number of turns, so
    // they load in the same stage as the second.
    task automatic run_load_phase();
      int slot;
      int levels[4];
      int first_delay;
      int last_delay;
      longint gap;
      longint sent;
      longint return_cycles[$];
      longint fastest;
      int at_once;
      int count;

      slot = 1;
      levels = '{2, 2, 2, 2};
      first_delay = 5 * CONTEXTS;
      last_delay = 12 * CONTEXTS - 1;
      gap = 9 * CONTEXTS;
      pause++;
      for (int delay = first_delay; delay <= last_delay; delay++) begin
        queue_pillow(slot, (delay - 8 * CONTEXTS) * 3000 * GRID, 0, 1200 * GRID, levels);
        while (port.cycle % CONTEXTS != 0)
          @(negedge port.clk_core);

        for (int side = 0; side < 4; side++) begin
          if (side > 0) begin
            sent = transfer_cycle[slot][transfer_cycle[slot].size() - 1];
            while (port.cycle < sent + (side == 1 ? delay : gap))
              @(negedge port.clk_core);
          end
          count = transfer_cycle[slot].size();
          pause--;
          while (transfer_cycle[slot].size() == count)
            @(negedge port.clk_core);
          pause++;

          // seg_slot_ready comes back soonest when the record goes straight into an idle context
          if (side == 1) begin
            sent = transfer_cycle[slot][count];
            while (port.cycle < sent + 3 || port.seg_slot_ready[slot] !== 1'b1)
              @(negedge port.clk_core);
            return_cycles.push_back(port.cycle - sent);
          end
        end
        drain();
      end
      pause--;

      // the sweep spans the end of the first segment and reaches every stage at least twice beyond it
      fastest = return_cycles[0];
      foreach (return_cycles[i])
        if (return_cycles[i] < fastest)
          fastest = return_cycles[i];
      at_once = 0;
      foreach (return_cycles[i])
        if (return_cycles[i] == fastest)
          at_once++;
      note($sformatf("second segments loaded at once for %0d of %0d delays (%0d to %0d cycles)", at_once,
                     return_cycles.size(), first_delay, last_delay));
      if (return_cycles[0] == fastest)
        fail("the shortest delay did not make the second segment wait for the first");
      if (at_once < 2 * CONTEXTS)
        fail($sformatf("only %0d delays reached an idle context, fewer than two turns", at_once));
      check_counters();
    endtask

    // VERTICES
    // A transfer is placed on a chosen edge while the rasterizer stalls, so that a vertex waits at the port for
    // it. Accesses to the idle register port take a fixed number of cycles, measured before the first case,
    // and every case that relies on them checks that its access kept to them. The wrap from 0xFFFFFFFF to 0
    // needs 2^32 transfers, and no run reaches it.
    longint read_latency;                // from the start of a read to s_axi_rvalid
    longint accept_latency;              // from the start of a read to its handshake
    longint write_latency;               // from the start of a write to s_axi_bvalid

    // a transfer at the clk_core edge that starts the given cycle
    task automatic take_vertex_at(longint cycle);
      ready_script[cycle - 1] = 1'b1;
    endtask

    task automatic take_vertices(int count);
      for (int i = 0; i < count; i++)
        take_vertex_at(port.cycle + 2 + 2 * i);
      repeat (2 * count + 2)
        @(negedge port.clk_core);
      cfg_wait();
    endtask

    task automatic stall_vertices();
      stall_from = port.cycle;
      stall_to = longint'(1) <<< 40;
      repeat (150)
        @(negedge port.clk_core);
      if (port.vtx_valid !== 1'b1)
        fail("no vertex waits at the port during the stall");
      cfg_wait();
    endtask

    task automatic stream_vertices(int percent = 100);
      ready_pattern.delete();
      ready_percent = percent;
      stall_to = port.cycle;
    endtask

    task automatic queue_vertex_traffic(int contours, int first_row);
      int levels[4];
      levels = '{5, 5, 5, 5};
      for (int contour = 0; contour < contours; contour++)
        for (int slot = 0; slot < CONTEXTS; slot++)
          queue_pillow(slot, (slot - 4) * 6000 * GRID, (first_row + contour) * 6000 * GRID, 4800 * GRID, levels);
    endtask

    task automatic run_vertices();
      logic [31:0] data;
      logic [31:0] held;
      logic [31:0] first;
      logic [31:0] write_data[5];
      logic [3:0] strobes[5];
      logic [7:0] empty_addresses[4];
      logic [1:0] response;
      logic [1:0] write_response;
      logic [255:0] first_record;
      int levels[4];
      int offsets[5];
      int percents[4];
      string patterns[$];
      longint start;
      longint seen;
      longint release_cycle;
      longint read_edge;
      longint clear_edge;
      longint before_read;
      longint between;
      longint after_clear;

      // identity and address map
      note("VERTICES: identity and address map");
      expect_read(ADDRESS_ID, ID_VALUE);
      expect_vertices(data);
      expect_write(ADDRESS_VERTICES, 32'hFFFF_FFFF, 4'hF, OKAY);
      expect_read(ADDRESS_VERTICES, 0);
      expect_read(ADDRESS_VERTICES | 8'h3, 0);
      expect_write(ADDRESS_VERTICES | 8'h1, 32'h0000_0000, 4'h0, OKAY);
      expect_read(8'h24, 0, 32'hFFFF_FFFF, SLVERR);
      expect_read(8'h27, 0, 32'hFFFF_FFFF, SLVERR);
      expect_write(8'h24, 32'hFFFF_FFFF, 4'hF, SLVERR);

      // latencies of the idle port
      start = port.cycle;
      expect_vertices(data);
      read_latency = rvalid_cycle - start;
      accept_latency = ar_handshake_edge - start;
      start = port.cycle;
      expect_write(ADDRESS_VERTICES, 0);
      write_latency = bvalid_cycle - start;
      note($sformatf("idle port: read accepted after %0d cycles, s_axi_rvalid after %0d, s_axi_bvalid after %0d",
                     accept_latency, read_latency, write_latency));

      // reads while vertices stream, under random and patterned back-pressure
      note("VERTICES: reads while vertices stream");
      queue_vertex_traffic(3, 0);
      repeat (300)
        @(negedge port.clk_core);
      cfg_wait();
      percents = '{100, 70, 40, 10};
      patterns = '{"10", "01", "1100", "0110", "100", "1110", "10000000", "01111111"};
      for (int round = 0; round < 4 + patterns.size(); round++) begin
        if (round < 4) begin
          ready_percent = percents[round];
        end
        else begin
          ready_pattern.delete();
          for (int i = 0; i < patterns[round - 4].len(); i++)
            ready_pattern.push_back(patterns[round - 4][i] == "1");
        end
        expect_vertices(first);
        repeat (6)
          expect_vertices(data);
        if (data == first)
          fail($sformatf("no vertex was taken during the reads of round %0d", round));
      end
      stream_vertices();

      // a single transfer at each of the last four edges before s_axi_rvalid rises, and at that edge
      note("VERTICES: one transfer at E - 4 to E around a read");
      queue_vertex_traffic(2, 3);
      stall_vertices();
      for (int offset = 4; offset >= 0; offset--) begin
        expect_vertices(held);
        seen = vertices_seen;
        start = port.cycle;
        take_vertex_at(start + read_latency - offset);
        expect_vertices(data);
        if (rvalid_cycle != start + read_latency)
          fail("a read of VERTICES took longer than on the idle port");
        if (vertices_seen != seen + 1)
          fail("the planned transfer did not take place");
        if (data !== held + 32'(offset >= 3))
          fail($sformatf("VERTICES read %0d with a transfer at E - %0d, expected %0d", data, offset,
                         held + 32'(offset >= 3)));
        expect_vertices(data);
        if (data !== held + 1)
          fail($sformatf("the read after that gave %0d, expected %0d", data, held + 1));
      end

      // Offsets that hold no register, 0x60, 0xA0 and 0xE0 among them, which differ from VERTICES only in
      // address bits 7 and 6.
      note("VERTICES: 0x24, 0x60, 0xA0 and 0xE0 answer SLVERR");
      empty_addresses = '{8'h24, 8'h60, 8'hA0, 8'hE0};
      expect_vertices(held);
      if (held == 0)
        fail("VERTICES holds 0 before the accesses to empty offsets");
      foreach (empty_addresses[i]) begin
        expect_read(empty_addresses[i], 0, 32'hFFFF_FFFF, SLVERR);
        expect_write(empty_addresses[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
        expect_read(empty_addresses[i] | 8'h3, 0, 32'hFFFF_FFFF, SLVERR);
        expect_vertices(data);
        if (data !== held)
          fail($sformatf("VERTICES reads %0d after a write to %h, %0d before it", data, empty_addresses[i], held));
      end
      expect_read(ADDRESS_TOLERANCE, 64);
      expect_read(ADDRESS_ID, ID_VALUE);

      // a clear with one transfer at C - 2, C - 1 or C, C being the edge after s_axi_bvalid rises
      note("VERTICES: one transfer at C - 2 to C around a clear");
      offsets = '{-2, -1, 0, -2, -1};
      strobes = '{4'hF, 4'h0, 4'b0101, 4'b1000, 4'h0};
      write_data = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h1234_5678, 32'h8000_0000, 32'h0000_0001};
      for (int i = 0; i < 5; i++) begin
        take_vertices(3);
        expect_vertices(held);
        if (held < 3)
          fail($sformatf("VERTICES holds %0d before the clear, expected at least 3", held));
        seen = vertices_seen;
        start = port.cycle;
        take_vertex_at(start + write_latency + 1 + offsets[i]);
        axi_write(ADDRESS_VERTICES, write_data[i], strobes[i], write_response);
        if (write_response !== OKAY)
          fail($sformatf("write to VERTICES answered %b", write_response));
        if (bvalid_cycle != start + write_latency)
          fail("a write of VERTICES took longer than on the idle port");
        expect_vertices(data);
        if (vertices_seen != seen + 1)
          fail("the planned transfer did not take place");
        if (data !== 32'(offsets[i] >= -1))
          fail($sformatf("clear with a transfer at C %0d: VERTICES reads %0d, expected %0d", offsets[i], data,
                         offsets[i] >= -1));
      end

      // a read and a write of VERTICES accepted together: the read returns the count from before the clear
      note("VERTICES: a read and a clear accepted together");
      take_vertices(2);
      expect_vertices(held);
      fork
        axi_read(ADDRESS_VERTICES, data, response);
        axi_write(ADDRESS_VERTICES, 32'h0000_0000, 4'hF, write_response);
      join
      if (ar_handshake_cycle != aw_handshake_cycle)
        fail("the read and the write of VERTICES were not accepted in the same clk_cfg cycle");
      if (data !== held || data !== read_vertex_count)
        fail($sformatf("the read beside a clear returned %0d, expected %0d", data, held));
      expect_vertices(data);
      if (data !== 0)
        fail($sformatf("VERTICES reads %0d after the clear, expected 0", data));
      stream_vertices();
      repeat (40)
        @(negedge port.clk_core);
      cfg_wait();
      fork
        axi_read(ADDRESS_VERTICES, data, response);
        axi_write(ADDRESS_VERTICES, 32'h0000_0000, 4'h0, write_response);
      join
      if (ar_handshake_cycle != aw_handshake_cycle)
        fail("the read and the write of VERTICES were not accepted in the same clk_cfg cycle");
      if (data !== read_vertex_count)
        fail($sformatf("the read beside a clear while vertices stream returned %0d, the bench counts %0d", data,
                       read_vertex_count));
      expect_vertices(data);
      drain();

      // A read and then a clear while vertices stream. The transfers from E - 2 of the read to C - 2 of the
      // clear show in neither, and the case must have some.
      note("VERTICES: a read and then a clear while vertices stream");
      queue_vertex_traffic(2, 10);
      stall_vertices();
      expect_vertices(first);
      transfer_edges.delete();
      record_transfers = 1;
      stream_vertices();
      repeat (30)
        @(negedge port.clk_core);
      cfg_wait();
      expect_vertices(held);
      read_edge = rvalid_cycle;
      cfg_wait_cycles(2);
      expect_write(ADDRESS_VERTICES, 0);
      clear_edge = bvalid_cycle + 1;
      repeat (30)
        @(negedge port.clk_core);
      stall_vertices();
      expect_vertices(data);
      record_transfers = 0;
      before_read = 0;
      between = 0;
      after_clear = 0;
      foreach (transfer_edges[i]) begin
        if (transfer_edges[i] <= read_edge - 3)
          before_read++;
        else if (transfer_edges[i] <= clear_edge - 2)
          between++;
        else
          after_clear++;
      end
      note($sformatf("read at E = %0d, clear at C = %0d: %0d transfers up to E - 3, %0d up to C - 2, %0d after",
                     read_edge, clear_edge, before_read, between, after_clear));
      if (held !== first + 32'(before_read))
        fail($sformatf("the read while vertices stream gave %0d, expected %0d", held, first + 32'(before_read)));
      if (data !== 32'(after_clear))
        fail($sformatf("VERTICES reads %0d after the clear, expected the %0d transfers from C - 1 on", data,
                       after_clear));
      if (between == 0)
        fail("no transfer fell between the read and the clear");
      if (longint'(held - first) + longint'(data) + between != longint'(transfer_edges.size()))
        fail("the two reads and the transfers between them do not add up to the transfers taken");
      stream_vertices();
      drain();

      // core reset alone: VERTICES keeps its count, and vtx_ready stays high while vtx_valid is low
      note("VERTICES: core reset with a vertex waiting");
      queue_vertex_traffic(2, 5);
      repeat (200)
        @(negedge port.clk_core);
      stall_vertices();
      expect_vertices(held);
      ready_exempt = 1;
      preprocessor_reset = 1;
      rasterizer_reset = 1;
      port.rst_core_n = 1'b0;
      for (int slot = 0; slot < CONTEXTS; slot++)
        outbox[slot].delete();
      model.reset_core();
      note("core reset asserted with a vertex waiting");
      repeat (4)
        @(negedge port.clk_core);
      stream_vertices();
      rasterizer_reset = 0;
      cfg_wait();
      expect_vertices(data);
      if (data !== held)
        fail($sformatf("VERTICES reads %0d during the core reset, expected %0d", data, held));

      // the first cycle after the reset ends carries the handshake of a read, a record and vtx_ready
      levels = '{4, 4, 4, 4};
      queue_pillow(5, 0, 0, 4800 * GRID, levels);
      first_record = outbox[5].pop_front();
      start = port.cycle;
      release_cycle = start + accept_latency - 4;
      fork
        begin
          while (port.cycle < release_cycle) begin
            if (port.vtx_valid !== 1'b0)
              fail("vtx_valid is not low during the core reset");
            @(negedge port.clk_core);
          end
          port.rst_core_n = 1'b1;
          forced_from = port.cycle + 3;
          forced.push_back(first_record);
          preprocessor_reset = 0;
        end
        expect_vertices(data);
      join
      if (ar_handshake_edge != release_cycle + 4)
        fail("the read of VERTICES was not accepted at the end of the first cycle after the core reset");
      if (data !== held)
        fail($sformatf("VERTICES reads %0d after the core reset, expected %0d", data, held));
      while (forced.size() > 0 || presenting)
        @(negedge port.clk_core);
      repeat (4)
        @(negedge port.clk_core);
      ready_exempt = 0;
      note($sformatf("the record offered in the first cycle after the core reset was taken %0d edges after the pin",
                     transfer_cycle[5][transfer_cycle[5].size() - 1] + 1 - release_cycle));
      for (int slot = 0; slot < CONTEXTS; slot++)
        queue_pillow(slot, (slot - 4) * 6000 * GRID, 7 * 6000 * GRID, 4800 * GRID, levels);
      drain();
      expect_vertices(data);
      if (data <= held)
        fail($sformatf("VERTICES reads %0d after the traffic that followed the core reset, %0d before it", data,
                       held));

      // core reset in mid-traffic, then a clear before traffic starts again: VERTICES then counts every vertex
      note("VERTICES: core reset in mid-traffic, then a clear before traffic starts again");
      queue_vertex_traffic(2, 11);
      repeat (300)
        @(negedge port.clk_core);
      ready_exempt = 1;
      preprocessor_reset = 1;
      rasterizer_reset = 1;
      port.rst_core_n = 1'b0;
      for (int slot = 0; slot < CONTEXTS; slot++)
        outbox[slot].delete();
      model.reset_core();
      repeat (4)
        @(negedge port.clk_core);
      rasterizer_reset = 0;
      cfg_wait();
      expect_vertices(held);
      if (held == 0)
        fail("VERTICES holds 0 before the clear that follows the core reset");
      port.rst_core_n = 1'b1;
      repeat (4)
        @(negedge port.clk_core);
      preprocessor_reset = 0;
      ready_exempt = 0;
      cfg_wait();
      seen = vertices_seen;
      expect_write(ADDRESS_VERTICES, 0);
      expect_read(ADDRESS_VERTICES, 0);
      if (vertices_seen != seen)
        fail("a vertex was taken between the core reset and the clear");
      for (int slot = 0; slot < CONTEXTS; slot++)
        queue_pillow(slot, (slot - 4) * 6000 * GRID, 12 * 6000 * GRID, 4800 * GRID, levels);
      drain();
      expect_vertices(data);
      if (data !== 32'(vertices_seen - seen))
        fail($sformatf("VERTICES reads %0d after the core reset and the clear, %0d vertices were taken since", data,
                       vertices_seen - seen));

      // cfg reset alone: VERTICES holds 0 while the synchronized reset is high, though vertices go on leaving
      note("VERTICES: cfg reset while vertices stream");
      queue_vertex_traffic(2, 8);
      repeat (200)
        @(negedge port.clk_core);
      cfg_wait();
      port.rst_cfg_n = 1'b0;
      note("cfg reset asserted while vertices stream");
      seen = vertices_seen;
      cfg_wait_cycles(8);
      if (vertices_seen == seen)
        fail("no vertex left during the cfg reset");
      stall_vertices();

      // The synchronized reset falls at the third clk_cfg edge after the pin, at edge 6. The transfer at edge 5
      // counts at edge 6, where the reset still holds the count at 0, and those at edges 6 to 8 count.
      port.rst_cfg_n = 1'b1;
      release_cycle = port.cycle;
      seen = vertices_seen;
      for (int offset = 5; offset <= 8; offset++)
        take_vertex_at(release_cycle + offset);
      cfg_wait_cycles(3);
      // first clk_cfg cycle after the reset ends
      expect_vertices(data);
      if (vertices_seen != seen + 4)
        fail($sformatf("%0d of the 4 planned transfers took place", vertices_seen - seen));
      if (data !== 3)
        fail($sformatf("VERTICES reads %0d after the cfg reset, expected 3", data));
      model.clear_counts();
      model.clear_loop_flag();
      expect_read(ADDRESS_TOLERANCE, 64);
      stream_vertices();
      drain();
      expect_vertices(data);
      expect_read(ADDRESS_ID, ID_VALUE);
    endtask

    // seg_slot_ready of a slot without a context stays low
    task automatic missing_slot_monitor();
      bit reported[8];
      forever begin
        @(negedge port.clk_core);
        for (int slot = CONTEXTS; slot < 8; slot++)
          if (!preprocessor_reset && !reported[slot] && port.seg_slot_ready[slot] !== 1'b0) begin
            fail($sformatf("seg_slot_ready[%0d] is %b, but slot %0d has no context", slot, port.seg_slot_ready[slot],
                           slot));
            reported[slot] = 1;
          end
      end
    endtask

    function new(virtual cfl_tb_if port);
      this.port = port;
      errors = 0;
      phase_known = 0;
      model = new();
      ready_percent = 100;
      stall_from = 0;
      stall_to = 0;
      rasterizer_reset = 1;
      held_valid = 0;
      vertices_seen = 0;
      last_vertex_cycle = 0;
      vertex_count = 0;
      for (int i = 0; i < HISTORY; i++) begin
        vertex_history[i] = 0;
        taken_at[i] = 0;
      end
      resets_known = 0;
      bvalid_forbidden = 0;
      rvalid_forbidden = 0;
      core_cycles_after = 0;
      cfg_cycles_after = 0;
      for (int i = 0; i < HISTORY; i++) begin
        core_reset_at[i] = 1;
        cfg_reset_at[i] = 1;
      end
      clear_next = 0;
      record_transfers = 0;
      preprocessor_reset = 1;
      pause = 0;
      presenting = 0;
      taken = 0;
      next_slot = 0;
      first_transfer_cycle = -1;
      forced_from = 0;
      records_sent = 0;
      dropped_records = 0;
      ready_exempt = 1;
      tolerance_now = 64;
      depth_now = 12;
      for (int slot = 0; slot < CONTEXTS; slot++)
        last_transfer[slot] = -100;
    endfunction

    // MAIN
    task automatic run();
      port.vtx_ready = 1'b0;
      port.seg_valid = 1'b0;
      port.seg_data = '0;
      port.s_axi_awvalid = 1'b0;
      port.s_axi_awaddr = '0;
      port.s_axi_wvalid = 1'b0;
      port.s_axi_wdata = '0;
      port.s_axi_wstrb = '0;
      port.s_axi_bready = 1'b0;
      port.s_axi_arvalid = 1'b0;
      port.s_axi_araddr = '0;
      port.s_axi_rready = 1'b0;
      if (!$value$plusargs("period_ns=%f", period_ns))
        period_ns = 1.176;
      if (!$value$plusargs("test=%s", test))
        test = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      void'($urandom(seed));
      case (test)
        "long": watchdog_cycles = 60000;
        default: watchdog_cycles = 40000;
      endcase
      $display("test %s, clk_core period %0.3f ns", test, period_ns);
      fork
        watchdog();
        phase_monitor();
        rasterizer();
        preprocessor();
        reset_monitor();
        vertex_counter();
      join_none
      start_up();
      case (test)
        "workload": run_workload();
        "mixed": run_mixed();
        "arcs": run_arcs();
        "long": run_long();
        "polygon": run_polygon();
        "depth": run_depth();
        "repair": run_repair();
        "registers": begin
          run_registers();
          run_vertices();
        end
        "core_reset": run_core_reset();
        "cfg_reset": run_cfg_reset();
        "cfg_sync": run_cfg_sync();
        "slot": begin
          fork
            missing_slot_monitor();
          join_none
          run_slot();
          run_load_phase();
        end
        default: fail($sformatf("unknown test %s", test));
      endcase
      check_vertices_sent();
      note($sformatf("%0d records, %0d vertices", records_sent, vertices_seen));
      finish_bench();
    endtask

  endclass

endpackage
