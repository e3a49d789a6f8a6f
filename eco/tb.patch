--- a/model/cfl_model.sv
+++ b/model/cfl_model.sv
@@ -127,6 +127,7 @@
     int unsigned closure_errors;
     int unsigned stack_errors;
     int unsigned slot_errors;
+    longint vertices_sent = 0;                       // less those a core reset drops
 
     // Figures of the last segment
     int unsigned steps;
@@ -142,6 +143,7 @@
 
     function void reset_core();
       for (int slot = 0; slot < CONTEXTS; slot++) begin
+        vertices_sent -= expected[slot].size();
         expected[slot].delete();
         window[slot].delete();
         contour_open[slot] = 0;
@@ -167,6 +169,7 @@
     endfunction
 
     function void finish_vertex(int slot, vertex_t v, bit last);
+      vertices_sent++;
       expected[slot].push_back(vertex_word(slot, v, v.source == SOURCE_START, last));
     endfunction
 
--- a/tb/cfl_tb_pkg.sv
+++ b/tb/cfl_tb_pkg.sv
@@ -13,7 +13,8 @@
     localparam logic [7:0] ADDRESS_ERR_CLOSURE = 8'h14;
     localparam logic [7:0] ADDRESS_ERR_SLOT = 8'h18;
     localparam logic [7:0] ADDRESS_LOOPS = 8'h1C;
-    localparam logic [31:0] ID_VALUE = 32'h0CF1_0100;
+    localparam logic [7:0] ADDRESS_VERTICES = 8'h20;
+    localparam logic [31:0] ID_VALUE = 32'h0CF1_0101;
     localparam logic [1:0] OKAY = 2'b00;
     localparam logic [1:0] SLVERR = 2'b10;
     localparam longint ONE = longint'(1) <<< WEIGHT_FRACTION;
@@ -85,6 +86,62 @@
       end
     endtask
 
+    // VERTEX COUNT
+    // The bench's own copy of VERTICES holds one value for each clk_core edge, from the transfers it takes, the
+    // writes it sees answered and its own copy of the rst_cfg_n synchronizer. The register port and rst_cfg_n
+    // change only just after a clk_cfg edge, so what is sampled at the negedge before an edge is what the
+    // block takes at it. The block registers vtx_valid and vtx_ready first, so a transfer at edge t counts at
+    // edge t + 1, where a clear acts before it and the synchronized reset holds the count at 0.
+    localparam int HISTORY = 16;
+    logic [31:0] vertex_count;
+    logic [31:0] vertex_history[HISTORY];  // by edge, modulo HISTORY
+    bit taken_at[HISTORY];                 // a vertex transfer at that edge
+    longint transfer_edges[$];             // edge of every transfer while recording
+    bit record_transfers;
+    bit cfg_first_copy;
+    bit cfg_reset_copy;
+    bit clear_next;
+    logic [7:0] write_address;
+
+    task automatic vertex_counter();
+      int index;
+      int previous;
+      bit reset_before;
+      bit pin_before;
+      bit aw_before;
+      logic [7:0] address_before;
+      bit bvalid_before;
+      forever begin
+        @(negedge port.clk_core);
+        index = int'(port.cycle % HISTORY);
+        previous = int'((port.cycle + HISTORY - 1) % HISTORY);
+        reset_before = cfg_reset_copy;
+        if (port.cfg_rose) begin
+          cfg_reset_copy = !cfg_first_copy;
+          cfg_first_copy = pin_before;
+        end
+        if (reset_before)
+          vertex_count = 0;
+        else
+          vertex_count = (clear_next ? 32'd0 : vertex_count) + 32'(taken_at[previous]);
+        vertex_history[index] = vertex_count;
+        taken_at[previous] = 0;
+
+        // a write to VERTICES clears it at the edge after s_axi_bvalid rises
+        clear_next = 0;
+        if (port.cfg_rose) begin
+          if (aw_before)
+            write_address = address_before;
+          if (port.s_axi_bvalid === 1'b1 && !bvalid_before && write_address[7:2] == ADDRESS_VERTICES[7:2])
+            clear_next = 1;
+        end
+        pin_before = port.rst_cfg_n === 1'b1;
+        aw_before = port.s_axi_awvalid === 1'b1 && port.s_axi_awready === 1'b1;
+        address_before = port.s_axi_awaddr;
+        bvalid_before = port.s_axi_bvalid === 1'b1;
+      end
+    endtask
+
     // RASTERIZER
     int ready_percent;
     longint stall_from;
@@ -96,6 +153,8 @@
     int slot_order[$];                   // slot of every vertex taken, in port order
     longint vertices_seen;
     longint last_vertex_cycle;
+    bit ready_script[longint];           // vtx_ready by cycle, ahead of stalls and patterns
+    bit ready_pattern[$];                // repeats from cycle 0 while not empty
 
     task automatic check_vertex(logic [63:0] word);
       int slot;
@@ -121,12 +180,19 @@
     endtask
 
     task automatic rasterizer();
+      int index;
       forever begin
         @(negedge port.clk_core);
         if (rasterizer_reset)
           port.vtx_ready = 1'b0;
+        else if (ready_script.exists(port.cycle))
+          port.vtx_ready = ready_script[port.cycle];
         else if (port.cycle >= stall_from && port.cycle < stall_to)
           port.vtx_ready = 1'b0;
+        else if (ready_pattern.size() > 0) begin
+          index = int'(port.cycle % ready_pattern.size());
+          port.vtx_ready = ready_pattern[index];
+        end
         else
           port.vtx_ready = ($urandom % 100) < ready_percent;
 
@@ -134,8 +200,12 @@
           fail($sformatf("vertex withdrawn or changed before it was taken: %h then %h", held_data, port.vtx_data));
         if (!rasterizer_reset && $isunknown(port.vtx_valid))
           fail("vtx_valid is unknown");
-        if (port.vtx_valid === 1'b1 && port.vtx_ready)
+        if (port.vtx_valid === 1'b1 && port.vtx_ready) begin
+          taken_at[int'((port.cycle + 1) % HISTORY)] = 1;
+          if (record_transfers)
+            transfer_edges.push_back(port.cycle + 1);
           check_vertex(port.vtx_data);
+        end
         held_valid = port.vtx_valid === 1'b1 && !port.vtx_ready;
         held_data = port.vtx_data;
       end
@@ -234,7 +304,10 @@
     // Every task starts and ends in the middle of the first clk_core cycle of a clk_cfg cycle.
     longint aw_handshake_cycle;
     longint ar_handshake_cycle;
+    longint ar_handshake_edge;
     longint bvalid_cycle;
+    longint rvalid_cycle;
+    logic [31:0] read_vertex_count;      // VERTICES with the transfers up to the third edge before s_axi_rvalid
 
     task automatic cfg_wait();
       do
@@ -323,6 +396,7 @@
         end
       end while (!ar_ready_seen);
       ar_handshake_cycle = port.cfg_cycle_count;
+      ar_handshake_edge = port.cycle;
       port.s_axi_arvalid = 1'b0;
       port.s_axi_rready = 1'b1;
       count = 0;
@@ -330,6 +404,8 @@
         r_seen = port.s_axi_rvalid === 1'b1;
         data = port.s_axi_rdata;
         response = port.s_axi_rresp;
+        rvalid_cycle = port.cycle;
+        read_vertex_count = vertex_history[int'((port.cycle - 2) % HISTORY)];
         cfg_wait();
         count++;
         if (count > 200) begin
@@ -359,6 +435,16 @@
         fail($sformatf("write to %h answered %b, expected %b", address, response, want_response));
     endtask
 
+    task automatic expect_vertices(output logic [31:0] data);
+      logic [1:0] response;
+      axi_read(ADDRESS_VERTICES, data, response);
+      if (response !== OKAY)
+        fail($sformatf("read of VERTICES answered %b, expected %b", response, OKAY));
+      if (data !== read_vertex_count)
+        fail($sformatf("VERTICES read %0d, the bench counts %0d taken up to edge %0d", data, read_vertex_count,
+                       rvalid_cycle - 3));
+    endtask
+
     // A write that changes what records load is kept away from records in flight: none is offered from a
     // few cycles before the write, and the first one after it goes out exactly 8 cycles after s_axi_bvalid,
     // the earliest transfer that must see the new value.
@@ -391,6 +477,17 @@
                   32'hFFFF_FFFF);
     endtask
 
+    // VERTICES at the end of every run, and the bench's own count against the model's
+    task automatic check_vertices_sent();
+      logic [31:0] data;
+      cfg_wait();
+      expect_vertices(data);
+      note($sformatf("VERTICES reads %0d, %0d vertices taken, %0d sent by the model", data, vertices_seen,
+                     model.vertices_sent));
+      if (vertices_seen != model.vertices_sent)
+        fail($sformatf("the bench took %0d vertices and the model sent %0d", vertices_seen, model.vertices_sent));
+    endtask
+
     // SHAPES
     // Coordinates are real values in 1/64 of a grid unit; cubics carry them times their weight.
     function automatic longint homogeneous(longint value, longint weight);
@@ -1146,12 +1243,14 @@
       expect_read(ADDRESS_ERR_CLOSURE, 0);
       expect_read(ADDRESS_ERR_SLOT, 0);
       expect_read(ADDRESS_LOOPS, 0);
+      expect_read(ADDRESS_VERTICES, 0);
 
-      // unmapped addresses
-      for (int address = 'h20; address < 'h100; address += 'h24)
+      // unmapped addresses; 0x20 holds VERTICES from release 1.1 on
+      for (int address = 'h24; address < 'h100; address += 'h24)
         expect_read(address[7:0], 0, 32'hFFFF_FFFF, SLVERR);
       expect_read(8'hFC, 0, 32'hFFFF_FFFF, SLVERR);
-      expect_write(8'h20, 32'hFFFF_FFFF, 4'hF, SLVERR);
+      expect_write(8'h24, 32'hFFFF_FFFF, 4'hF, SLVERR);
+      expect_write(ADDRESS_VERTICES, 32'hFFFF_FFFF, 4'hF, OKAY);
       expect_write(8'h88, 32'h0000_0001, 4'hF, SLVERR);
       expect_read(ADDRESS_TOLERANCE, 64);
 
@@ -1685,6 +1784,404 @@
       check_counters();
     endtask
 
+    // VERTICES
+    // A transfer is placed on a chosen edge while the rasterizer stalls, so that a vertex waits at the port for
+    // it. Accesses to the idle register port take a fixed number of cycles, measured before the first case,
+    // and every case that relies on them checks that its access kept to them. The wrap from 0xFFFFFFFF to 0
+    // needs 2^32 transfers, and no run reaches it.
+    longint read_latency;                // from the start of a read to s_axi_rvalid
+    longint accept_latency;              // from the start of a read to its handshake
+    longint write_latency;               // from the start of a write to s_axi_bvalid
+
+    // a transfer at the clk_core edge that starts the given cycle
+    task automatic take_vertex_at(longint cycle);
+      ready_script[cycle - 1] = 1'b1;
+    endtask
+
+    task automatic take_vertices(int count);
+      for (int i = 0; i < count; i++)
+        take_vertex_at(port.cycle + 2 + 2 * i);
+      repeat (2 * count + 2)
+        @(negedge port.clk_core);
+      cfg_wait();
+    endtask
+
+    task automatic stall_vertices();
+      stall_from = port.cycle;
+      stall_to = longint'(1) <<< 40;
+      repeat (150)
+        @(negedge port.clk_core);
+      if (port.vtx_valid !== 1'b1)
+        fail("no vertex waits at the port during the stall");
+      cfg_wait();
+    endtask
+
+    task automatic stream_vertices(int percent = 100);
+      ready_pattern.delete();
+      ready_percent = percent;
+      stall_to = port.cycle;
+    endtask
+
+    task automatic queue_vertex_traffic(int contours, int first_row);
+      int levels[4];
+      levels = '{5, 5, 5, 5};
+      for (int contour = 0; contour < contours; contour++)
+        for (int slot = 0; slot < CONTEXTS; slot++)
+          queue_pillow(slot, (slot - 4) * 6000 * GRID, (first_row + contour) * 6000 * GRID, 4800 * GRID, levels);
+    endtask
+
+    task automatic run_vertices();
+      logic [31:0] data;
+      logic [31:0] held;
+      logic [31:0] first;
+      logic [31:0] write_data[5];
+      logic [3:0] strobes[5];
+      logic [7:0] empty_addresses[4];
+      logic [1:0] response;
+      logic [1:0] write_response;
+      logic [255:0] first_record;
+      int levels[4];
+      int offsets[5];
+      int percents[4];
+      string patterns[$];
+      longint start;
+      longint seen;
+      longint release_cycle;
+      longint read_edge;
+      longint clear_edge;
+      longint before_read;
+      longint between;
+      longint after_clear;
+
+      // identity and address map
+      note("VERTICES: identity and address map");
+      expect_read(ADDRESS_ID, ID_VALUE);
+      expect_vertices(data);
+      expect_write(ADDRESS_VERTICES, 32'hFFFF_FFFF, 4'hF, OKAY);
+      expect_read(ADDRESS_VERTICES, 0);
+      expect_read(ADDRESS_VERTICES | 8'h3, 0);
+      expect_write(ADDRESS_VERTICES | 8'h1, 32'h0000_0000, 4'h0, OKAY);
+      expect_read(8'h24, 0, 32'hFFFF_FFFF, SLVERR);
+      expect_read(8'h27, 0, 32'hFFFF_FFFF, SLVERR);
+      expect_write(8'h24, 32'hFFFF_FFFF, 4'hF, SLVERR);
+
+      // latencies of the idle port
+      start = port.cycle;
+      expect_vertices(data);
+      read_latency = rvalid_cycle - start;
+      accept_latency = ar_handshake_edge - start;
+      start = port.cycle;
+      expect_write(ADDRESS_VERTICES, 0);
+      write_latency = bvalid_cycle - start;
+      note($sformatf("idle port: read accepted after %0d cycles, s_axi_rvalid after %0d, s_axi_bvalid after %0d",
+                     accept_latency, read_latency, write_latency));
+
+      // reads while vertices stream, under random and patterned back-pressure
+      note("VERTICES: reads while vertices stream");
+      queue_vertex_traffic(3, 0);
+      repeat (300)
+        @(negedge port.clk_core);
+      cfg_wait();
+      percents = '{100, 70, 40, 10};
+      patterns = '{"10", "01", "1100", "0110", "100", "1110", "10000000", "01111111"};
+      for (int round = 0; round < 4 + patterns.size(); round++) begin
+        if (round < 4) begin
+          ready_percent = percents[round];
+        end
+        else begin
+          ready_pattern.delete();
+          for (int i = 0; i < patterns[round - 4].len(); i++)
+            ready_pattern.push_back(patterns[round - 4][i] == "1");
+        end
+        expect_vertices(first);
+        repeat (6)
+          expect_vertices(data);
+        if (data == first)
+          fail($sformatf("no vertex was taken during the reads of round %0d", round));
+      end
+      stream_vertices();
+
+      // a single transfer at each of the last four edges before s_axi_rvalid rises, and at that edge
+      note("VERTICES: one transfer at E - 4 to E around a read");
+      queue_vertex_traffic(2, 3);
+      stall_vertices();
+      for (int offset = 4; offset >= 0; offset--) begin
+        expect_vertices(held);
+        seen = vertices_seen;
+        start = port.cycle;
+        take_vertex_at(start + read_latency - offset);
+        expect_vertices(data);
+        if (rvalid_cycle != start + read_latency)
+          fail("a read of VERTICES took longer than on the idle port");
+        if (vertices_seen != seen + 1)
+          fail("the planned transfer did not take place");
+        if (data !== held + 32'(offset >= 3))
+          fail($sformatf("VERTICES read %0d with a transfer at E - %0d, expected %0d", data, offset,
+                         held + 32'(offset >= 3)));
+        expect_vertices(data);
+        if (data !== held + 1)
+          fail($sformatf("the read after that gave %0d, expected %0d", data, held + 1));
+      end
+
+      // Offsets that hold no register, 0x60, 0xA0 and 0xE0 among them, which differ from VERTICES only in
+      // address bits 7 and 6.
+      note("VERTICES: 0x24, 0x60, 0xA0 and 0xE0 answer SLVERR");
+      empty_addresses = '{8'h24, 8'h60, 8'hA0, 8'hE0};
+      expect_vertices(held);
+      if (held == 0)
+        fail("VERTICES holds 0 before the accesses to empty offsets");
+      foreach (empty_addresses[i]) begin
+        expect_read(empty_addresses[i], 0, 32'hFFFF_FFFF, SLVERR);
+        expect_write(empty_addresses[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
+        expect_read(empty_addresses[i] | 8'h3, 0, 32'hFFFF_FFFF, SLVERR);
+        expect_vertices(data);
+        if (data !== held)
+          fail($sformatf("VERTICES reads %0d after a write to %h, %0d before it", data, empty_addresses[i], held));
+      end
+      expect_read(ADDRESS_TOLERANCE, 64);
+      expect_read(ADDRESS_ID, ID_VALUE);
+
+      // a clear with one transfer at C - 2, C - 1 or C, C being the edge after s_axi_bvalid rises
+      note("VERTICES: one transfer at C - 2 to C around a clear");
+      offsets = '{-2, -1, 0, -2, -1};
+      strobes = '{4'hF, 4'h0, 4'b0101, 4'b1000, 4'h0};
+      write_data = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h1234_5678, 32'h8000_0000, 32'h0000_0001};
+      for (int i = 0; i < 5; i++) begin
+        take_vertices(3);
+        expect_vertices(held);
+        if (held < 3)
+          fail($sformatf("VERTICES holds %0d before the clear, expected at least 3", held));
+        seen = vertices_seen;
+        start = port.cycle;
+        take_vertex_at(start + write_latency + 1 + offsets[i]);
+        axi_write(ADDRESS_VERTICES, write_data[i], strobes[i], write_response);
+        if (write_response !== OKAY)
+          fail($sformatf("write to VERTICES answered %b", write_response));
+        if (bvalid_cycle != start + write_latency)
+          fail("a write of VERTICES took longer than on the idle port");
+        expect_vertices(data);
+        if (vertices_seen != seen + 1)
+          fail("the planned transfer did not take place");
+        if (data !== 32'(offsets[i] >= -1))
+          fail($sformatf("clear with a transfer at C %0d: VERTICES reads %0d, expected %0d", offsets[i], data,
+                         offsets[i] >= -1));
+      end
+
+      // a read and a write of VERTICES accepted together: the read returns the count from before the clear
+      note("VERTICES: a read and a clear accepted together");
+      take_vertices(2);
+      expect_vertices(held);
+      fork
+        axi_read(ADDRESS_VERTICES, data, response);
+        axi_write(ADDRESS_VERTICES, 32'h0000_0000, 4'hF, write_response);
+      join
+      if (ar_handshake_cycle != aw_handshake_cycle)
+        fail("the read and the write of VERTICES were not accepted in the same clk_cfg cycle");
+      if (data !== held || data !== read_vertex_count)
+        fail($sformatf("the read beside a clear returned %0d, expected %0d", data, held));
+      expect_vertices(data);
+      if (data !== 0)
+        fail($sformatf("VERTICES reads %0d after the clear, expected 0", data));
+      stream_vertices();
+      repeat (40)
+        @(negedge port.clk_core);
+      cfg_wait();
+      fork
+        axi_read(ADDRESS_VERTICES, data, response);
+        axi_write(ADDRESS_VERTICES, 32'h0000_0000, 4'h0, write_response);
+      join
+      if (ar_handshake_cycle != aw_handshake_cycle)
+        fail("the read and the write of VERTICES were not accepted in the same clk_cfg cycle");
+      if (data !== read_vertex_count)
+        fail($sformatf("the read beside a clear while vertices stream returned %0d, the bench counts %0d", data,
+                       read_vertex_count));
+      expect_vertices(data);
+      drain();
+
+      // A read and then a clear while vertices stream. The transfers from E - 2 of the read to C - 2 of the
+      // clear show in neither, and the case must have some.
+      note("VERTICES: a read and then a clear while vertices stream");
+      queue_vertex_traffic(2, 10);
+      stall_vertices();
+      expect_vertices(first);
+      transfer_edges.delete();
+      record_transfers = 1;
+      stream_vertices();
+      repeat (30)
+        @(negedge port.clk_core);
+      cfg_wait();
+      expect_vertices(held);
+      read_edge = rvalid_cycle;
+      cfg_wait_cycles(2);
+      expect_write(ADDRESS_VERTICES, 0);
+      clear_edge = bvalid_cycle + 1;
+      repeat (30)
+        @(negedge port.clk_core);
+      stall_vertices();
+      expect_vertices(data);
+      record_transfers = 0;
+      before_read = 0;
+      between = 0;
+      after_clear = 0;
+      foreach (transfer_edges[i]) begin
+        if (transfer_edges[i] <= read_edge - 3)
+          before_read++;
+        else if (transfer_edges[i] <= clear_edge - 2)
+          between++;
+        else
+          after_clear++;
+      end
+      note($sformatf("read at E = %0d, clear at C = %0d: %0d transfers up to E - 3, %0d up to C - 2, %0d after",
+                     read_edge, clear_edge, before_read, between, after_clear));
+      if (held !== first + 32'(before_read))
+        fail($sformatf("the read while vertices stream gave %0d, expected %0d", held, first + 32'(before_read)));
+      if (data !== 32'(after_clear))
+        fail($sformatf("VERTICES reads %0d after the clear, expected the %0d transfers from C - 1 on", data,
+                       after_clear));
+      if (between == 0)
+        fail("no transfer fell between the read and the clear");
+      if (longint'(held - first) + longint'(data) + between != longint'(transfer_edges.size()))
+        fail("the two reads and the transfers between them do not add up to the transfers taken");
+      stream_vertices();
+      drain();
+
+      // core reset alone: VERTICES keeps its count, and vtx_ready stays high while vtx_valid is low
+      note("VERTICES: core reset with a vertex waiting");
+      queue_vertex_traffic(2, 5);
+      repeat (200)
+        @(negedge port.clk_core);
+      stall_vertices();
+      expect_vertices(held);
+      ready_exempt = 1;
+      preprocessor_reset = 1;
+      rasterizer_reset = 1;
+      port.rst_core_n = 1'b0;
+      for (int slot = 0; slot < CONTEXTS; slot++)
+        outbox[slot].delete();
+      model.reset_core();
+      note("core reset asserted with a vertex waiting");
+      repeat (4)
+        @(negedge port.clk_core);
+      stream_vertices();
+      rasterizer_reset = 0;
+      cfg_wait();
+      expect_vertices(data);
+      if (data !== held)
+        fail($sformatf("VERTICES reads %0d during the core reset, expected %0d", data, held));
+
+      // the first cycle after the reset ends carries the handshake of a read, a record and vtx_ready
+      levels = '{4, 4, 4, 4};
+      queue_pillow(5, 0, 0, 4800 * GRID, levels);
+      first_record = outbox[5].pop_front();
+      start = port.cycle;
+      release_cycle = start + accept_latency - 3;
+      fork
+        begin
+          while (port.cycle < release_cycle) begin
+            if (port.vtx_valid !== 1'b0)
+              fail("vtx_valid is not low during the core reset");
+            @(negedge port.clk_core);
+          end
+          port.rst_core_n = 1'b1;
+          forced_from = port.cycle + 2;
+          forced.push_back(first_record);
+          preprocessor_reset = 0;
+        end
+        expect_vertices(data);
+      join
+      if (ar_handshake_edge != release_cycle + 3)
+        fail("the read of VERTICES was not accepted at the end of the first cycle after the core reset");
+      if (data !== held)
+        fail($sformatf("VERTICES reads %0d after the core reset, expected %0d", data, held));
+      while (forced.size() > 0 || presenting)
+        @(negedge port.clk_core);
+      repeat (4)
+        @(negedge port.clk_core);
+      ready_exempt = 0;
+      note($sformatf("the record offered in the first cycle after the core reset was taken %0d edges after the pin",
+                     transfer_cycle[5][transfer_cycle[5].size() - 1] + 1 - release_cycle));
+      for (int slot = 0; slot < CONTEXTS; slot++)
+        queue_pillow(slot, (slot - 4) * 6000 * GRID, 7 * 6000 * GRID, 4800 * GRID, levels);
+      drain();
+      expect_vertices(data);
+      if (data <= held)
+        fail($sformatf("VERTICES reads %0d after the traffic that followed the core reset, %0d before it", data,
+                       held));
+
+      // core reset in mid-traffic, then a clear before traffic starts again: VERTICES then counts every vertex
+      note("VERTICES: core reset in mid-traffic, then a clear before traffic starts again");
+      queue_vertex_traffic(2, 11);
+      repeat (300)
+        @(negedge port.clk_core);
+      ready_exempt = 1;
+      preprocessor_reset = 1;
+      rasterizer_reset = 1;
+      port.rst_core_n = 1'b0;
+      for (int slot = 0; slot < CONTEXTS; slot++)
+        outbox[slot].delete();
+      model.reset_core();
+      repeat (4)
+        @(negedge port.clk_core);
+      rasterizer_reset = 0;
+      cfg_wait();
+      expect_vertices(held);
+      if (held == 0)
+        fail("VERTICES holds 0 before the clear that follows the core reset");
+      port.rst_core_n = 1'b1;
+      repeat (4)
+        @(negedge port.clk_core);
+      preprocessor_reset = 0;
+      ready_exempt = 0;
+      cfg_wait();
+      seen = vertices_seen;
+      expect_write(ADDRESS_VERTICES, 0);
+      expect_read(ADDRESS_VERTICES, 0);
+      if (vertices_seen != seen)
+        fail("a vertex was taken between the core reset and the clear");
+      for (int slot = 0; slot < CONTEXTS; slot++)
+        queue_pillow(slot, (slot - 4) * 6000 * GRID, 12 * 6000 * GRID, 4800 * GRID, levels);
+      drain();
+      expect_vertices(data);
+      if (data !== 32'(vertices_seen - seen))
+        fail($sformatf("VERTICES reads %0d after the core reset and the clear, %0d vertices were taken since", data,
+                       vertices_seen - seen));
+
+      // cfg reset alone: VERTICES holds 0 while the synchronized reset is high, though vertices go on leaving
+      note("VERTICES: cfg reset while vertices stream");
+      queue_vertex_traffic(2, 8);
+      repeat (200)
+        @(negedge port.clk_core);
+      cfg_wait();
+      port.rst_cfg_n = 1'b0;
+      note("cfg reset asserted while vertices stream");
+      seen = vertices_seen;
+      cfg_wait_cycles(8);
+      if (vertices_seen == seen)
+        fail("no vertex left during the cfg reset");
+      stall_vertices();
+
+      // The synchronized reset falls at the second clk_cfg edge after the pin, at edge 4. The transfer at edge 3
+      // counts at edge 4, where the reset still holds the count at 0, and those at edges 4 to 6 count.
+      port.rst_cfg_n = 1'b1;
+      release_cycle = port.cycle;
+      seen = vertices_seen;
+      for (int offset = 3; offset <= 6; offset++)
+        take_vertex_at(release_cycle + offset);
+      cfg_wait_cycles(2);
+      // first clk_cfg cycle after the reset ends
+      expect_vertices(data);
+      if (vertices_seen != seen + 4)
+        fail($sformatf("%0d of the 4 planned transfers took place", vertices_seen - seen));
+      if (data !== 3)
+        fail($sformatf("VERTICES reads %0d after the cfg reset, expected 3", data));
+      model.clear_counts();
+      expect_read(ADDRESS_TOLERANCE, 64);
+      stream_vertices();
+      drain();
+      expect_vertices(data);
+      expect_read(ADDRESS_ID, ID_VALUE);
+    endtask
+
     // seg_slot_ready of a slot without a context stays low
     task automatic missing_slot_monitor();
       bit reported[8];
@@ -1711,6 +2208,15 @@
       held_valid = 0;
       vertices_seen = 0;
       last_vertex_cycle = 0;
+      vertex_count = 0;
+      for (int i = 0; i < HISTORY; i++) begin
+        vertex_history[i] = 0;
+        taken_at[i] = 0;
+      end
+      cfg_first_copy = 0;
+      cfg_reset_copy = 1;
+      clear_next = 0;
+      record_transfers = 0;
       preprocessor_reset = 1;
       pause = 0;
       presenting = 0;
@@ -1758,6 +2264,7 @@
         phase_monitor();
         rasterizer();
         preprocessor();
+        vertex_counter();
       join_none
       start_up();
       case (test)
@@ -1768,7 +2275,10 @@
         "polygon": run_polygon();
         "depth": run_depth();
         "repair": run_repair();
-        "registers": run_registers();
+        "registers": begin
+          run_registers();
+          run_vertices();
+        end
         "core_reset": run_core_reset();
         "cfg_reset": run_cfg_reset();
         "cfg_sync": run_cfg_sync();
@@ -1781,6 +2291,7 @@
         end
         default: fail($sformatf("unknown test %s", test));
       endcase
+      check_vertices_sent();
       note($sformatf("%0d records, %0d vertices", records_sent, vertices_seen));
       finish_bench();
     endtask
