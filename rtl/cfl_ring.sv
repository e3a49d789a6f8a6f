// Vertex rings, ring credits and the output port.
module cfl_ring
  import cfl_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              reset,
  input  logic                              port_reset,       // reset of the port handshake flops
  input  logic                              scan_en,

  // RING WRITES
  input  logic [BANKS-1:0]                  ring_write_valid,
  input  logic [BANKS-1:0]                  ring_write_half,
  input  logic [BANKS-1:0][VERTEX_BITS-1:0] ring_write_data,

  // CREDITS
  input  logic [CONTEXTS-1:0]               credit_take,
  input  logic [CONTEXTS-1:0]               credit_return,
  input  logic [CONTEXTS-1:0]               credit_return_two,
  output logic [CONTEXTS-1:0]               credit_available,

  // VERTEX PORT
  output logic                              vtx_valid,
  input  logic                              vtx_ready,
  output logic [VERTEX_BITS-1:0]            vtx_data
);

  localparam int POINTER_BITS = RING_POINTER_BITS + 1;   // with the wrap bit
  localparam int BUFFER_DEPTH = 4;
  localparam int BUFFER_BITS = 2;

  // WRITE STAGE
  // Repair's writes wait here for one cycle, so the arbiter knows the banks that are written in the next
  // cycle and never requests a read from one of them.
  logic [BANKS-1:0]       staged_valid;
  logic [BANKS-1:0]       staged_half;
  logic [VERTEX_BITS-1:0] staged_data [BANKS];

  always_ff @(posedge clk_core) begin
    if (reset) begin
      staged_valid <= '0;
    end else begin
      staged_valid <= ring_write_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    staged_half <= ring_write_half;
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_stage
    always_ff @(posedge clk_core) begin
      if (ring_write_valid[k]) begin
        staged_data[k] <= ring_write_data[k];
      end
    end
  end

  // READ REQUEST
  // A request is chosen a cycle ahead, so every SRAM input comes from a flop or a single multiplexer.
  logic [CONTEXTS-1:0]          request_grant;             // one-hot, zero for none
  logic [RING_POINTER_BITS-1:0] request_address;
  logic [BANKS-1:0]             request_bank;
  logic                         request_half;
  logic                         read_fire;
  logic [CONTEXTS-1:0]          context_read;

  for (genvar k = 0; k < BANKS; k++) begin : g_request_bank
    assign request_bank[k] = request_grant[k] || request_grant[k + BANKS];
  end

  assign request_half = |request_grant[CONTEXTS-1:BANKS];
  assign read_fire = |request_grant;
  assign context_read = request_grant;

  // POINTERS
  logic [POINTER_BITS-1:0] write_pointer [CONTEXTS];
  logic [POINTER_BITS-1:0] read_pointer [CONTEXTS];
  logic [CONTEXTS-1:0]     context_write;
  logic [CONTEXTS-1:0]     filled;                         // ring holds a vertex

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    localparam int BANK = c % BANKS;
    localparam logic HALF = c >= BANKS;

    logic [POINTER_BITS-1:0] write_pointer_next;
    logic [POINTER_BITS-1:0] read_pointer_next;

    assign context_write[c] = staged_valid[BANK] && staged_half[BANK] == HALF;
    assign write_pointer_next = write_pointer[c] + POINTER_BITS'(context_write[c]);
    assign read_pointer_next = read_pointer[c] + POINTER_BITS'(context_read[c]);

    always_ff @(posedge clk_core) begin
      if (reset) begin
        write_pointer[c] <= '0;
        read_pointer[c] <= '0;
        filled[c] <= 1'b0;
      end else begin
        write_pointer[c] <= write_pointer_next;
        read_pointer[c] <= read_pointer_next;
        filled[c] <= write_pointer_next != read_pointer_next;
      end
    end
  end

  // CREDITS
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_credit
    logic [CREDIT_BITS-1:0] credit;
    logic [CREDIT_BITS-1:0] credit_next;
    logic [1:0]             credit_gain;

    assign credit_gain = 2'(credit_return[c]) + 2'(credit_return_two[c]) + 2'(context_read[c]);
    assign credit_next = credit + CREDIT_BITS'(credit_gain) - CREDIT_BITS'(credit_take[c]);

    always_ff @(posedge clk_core) begin
      if (reset) begin
        credit <= CREDIT_BITS'(RING_DEPTH);
        credit_available[c] <= 1'b1;
      end else begin
        credit <= credit_next;
        credit_available[c] <= credit_next != '0;
      end
    end
  end

  // SRAMS
  logic [VERTEX_BITS-1:0] read_data [BANKS];

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [RING_POINTER_BITS-1:0] write_address;
    logic [RING_POINTER_BITS:0]   address;

    assign write_address = staged_half[k] ? write_pointer[k + BANKS][RING_POINTER_BITS-1:0]
                                          : write_pointer[k][RING_POINTER_BITS-1:0];
    assign address = request_bank[k] ? {request_half, request_address} : {staged_half[k], write_address};

    cfl_sram_ring u_sram (
      .clock        (clk_core),
      .scan_en      (scan_en),
      .chip_enable  (staged_valid[k] || request_bank[k]),
      .write_enable (staged_valid[k]),
      .address      (address),
      .write_data   (staged_data[k]),
      .read_data    (read_data[k])
    );
  end

  // VERTEX BUFFER
  // The port register takes vtx_ready at its enable, and everything behind it learns of a load one cycle
  // later (load_taken). The buffer therefore counts a loaded vertex until that cycle, and the head is the
  // entry after the read pointer while a load is still uncounted.
  logic [BANKS-1:0]       read_returning;                  // SRAM read data valid this cycle
  logic [VERTEX_BITS-1:0] returned_vertex;
  logic [VERTEX_BITS-1:0] buffer [BUFFER_DEPTH];
  logic [BUFFER_BITS-1:0] buffer_write;
  logic [BUFFER_BITS-1:0] buffer_read;
  logic [BUFFER_BITS:0]   buffer_count;
  logic                   load_taken;
  logic                   head_available;
  logic [VERTEX_BITS-1:0] head;
  logic                   port_enable;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      read_returning <= '0;
    end else begin
      read_returning <= read_fire ? request_bank : '0;
    end
  end

  always_comb begin
    returned_vertex = '0;
    for (int k = 0; k < BANKS; k++) begin
      returned_vertex |= read_returning[k] ? read_data[k] : '0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (|read_returning) begin
      buffer[buffer_write] <= returned_vertex;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
    end else begin
      buffer_write <= buffer_write + BUFFER_BITS'(|read_returning);
      buffer_read <= buffer_read + BUFFER_BITS'(load_taken);
      buffer_count <= buffer_count + (BUFFER_BITS + 1)'(|read_returning) - (BUFFER_BITS + 1)'(load_taken);
    end
  end

  assign head_available = buffer_count > (BUFFER_BITS + 1)'(load_taken);
  assign head = buffer[buffer_read + BUFFER_BITS'(load_taken)];

  // PORT REGISTERS
  assign port_enable = vtx_ready || !vtx_valid;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      load_taken <= 1'b0;
    end else begin
      load_taken <= port_enable && head_available;
    end
  end

  // vtx_valid falls one edge before the rest, so it is low in every cycle of the reset. A vertex that leaves
  // the buffer at that edge is lost with the buffer at the next.
  always_ff @(posedge clk_core) begin
    if (port_reset) begin
      vtx_valid <= 1'b0;
    end else if (port_enable) begin
      vtx_valid <= head_available;
    end
  end

  always_ff @(posedge clk_core) begin
    if (port_enable) begin
      vtx_data <= head;
    end
  end

  // ARBITER
  // Round robin over the contexts with vertices whose bank is not written in the next cycle, skipping the one
  // read in this cycle. A request is made only if the buffer has room for it two cycles later, counting every
  // vertex on its way and no load.
  logic                         buffer_room;
  logic [CONTEXTS-1:0]          bank_free;
  logic [CONTEXTS-1:0]          eligible;
  logic [CONTEXTS-1:0]          eligible_after;
  logic [CONTEXTS-1:0]          grant;
  logic [CONTEXT_BITS-1:0]      last_grant;
  logic [RING_POINTER_BITS-1:0] grant_address;

  assign buffer_room = buffer_count + (BUFFER_BITS + 1)'(|read_returning) + (BUFFER_BITS + 1)'(read_fire)
                       < (BUFFER_BITS + 1)'(BUFFER_DEPTH) + (BUFFER_BITS + 1)'(load_taken);
  assign eligible = buffer_room ? filled & ~context_read & bank_free : '0;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_bank_free
    assign bank_free[c] = !ring_write_valid[c % BANKS];
  end

  assign eligible_after = eligible & ~((CONTEXTS'(2) << last_grant) - CONTEXTS'(1));

  always_comb begin
    grant = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (eligible[c]) begin
        grant = '0;
        grant[c] = 1'b1;
      end
    end
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (eligible_after[c]) begin
        grant = '0;
        grant[c] = 1'b1;
      end
    end
  end

  always_comb begin
    grant_address = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      grant_address |= grant[c] ? read_pointer[c][RING_POINTER_BITS-1:0] : '0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      request_grant <= '0;
      last_grant <= '0;
    end else begin
      request_grant <= grant;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (grant[c]) begin
          last_grant <= CONTEXT_BITS'(c);
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    request_address <= grant_address;
  end

endmodule
