// Per-contour window of open vertices, duplicate, spike and loop removal, closure and the ring writes.
module cfl_repair
  import cfl_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              reset,
  input  logic                              scan_en,

  // VERTEX FROM DIVIDE AND SNAP
  input  logic                              vertex_valid,
  input  logic [CONTEXT_BITS-1:0]           vertex_context,
  input  logic [1:0]                        vertex_source,
  input  logic                              vertex_last,
  input  logic [GRID_BITS-1:0]              vertex_x,
  input  logic [GRID_BITS-1:0]              vertex_y,

  // RING WRITES
  output logic [BANKS-1:0]                  ring_write_valid,
  output logic [BANKS-1:0]                  ring_write_half,
  output logic [BANKS-1:0][VERTEX_BITS-1:0] ring_write_data,

  // CREDITS AND EVENTS
  output logic [CONTEXTS-1:0]               credit_return,
  output logic [CONTEXTS-1:0]               credit_return_two,
  output logic                              closure_error,
  output logic                              loop_removed
);

  localparam int DIFFERENCE_BITS = GRID_BITS + 1;
  localparam int PRODUCT_BITS = 2 * DIFFERENCE_BITS;
  localparam int TURN_BITS = PRODUCT_BITS + 1;           // an exact orientation
  localparam int OLDEST = 0;                             // window slots, oldest first
  localparam int MIDDLE = 1;
  localparam int NEWEST = 2;
  localparam int DRAIN_CYCLES = CONTEXTS / 2 - 1;        // own write cycles after the one of the update

  typedef struct packed {
    logic [GRID_BITS-1:0] y;
    logic [GRID_BITS-1:0] x;
  } place_t;

  typedef struct packed {
    logic [1:0] source;
    place_t     place;
  } entry_t;

  function automatic logic signed [DIFFERENCE_BITS-1:0] difference(
    input logic signed [GRID_BITS-1:0] minuend,
    input logic signed [GRID_BITS-1:0] subtrahend
  );
    return DIFFERENCE_BITS'(minuend) - DIFFERENCE_BITS'(subtrahend);
  endfunction

  function automatic entry_t pick(input entry_t [2:0] slots, input logic [1:0] slot);
    case (slot)
      2'(OLDEST): return slots[OLDEST];
      2'(MIDDLE): return slots[MIDDLE];
      default: return slots[NEWEST];
    endcase
  endfunction

  function automatic logic opposite(input logic [TURN_BITS-1:0] first, input logic [TURN_BITS-1:0] second);
    return first != '0 && second != '0 && first[TURN_BITS-1] != second[TURN_BITS-1];
  endfunction

  // CONTEXT STATE
  // The window is kept at its newest end: a window of n vertices fills slots 3 - n to 2, so C is always the
  // newest vertex and B the one before it. Turn holds orient(A, B, C) of a full window, so that
  // orient(A, B, V) = orient(A, B, C) + orient(C, V, A) - orient(C, V, B) needs no products of its own.
  // The window size needs no reset because every contour begins with its start point.
  entry_t [CONTEXTS-1:0][2:0]          window;
  place_t [CONTEXTS-1:0]               start_place;
  logic [CONTEXTS-1:0][1:0]            window_size;    // 1 to 3
  logic [CONTEXTS-1:0][TURN_BITS-1:0]  turn;

  // READ AND DIFFERENCES
  entry_t               arrival;
  place_t               oldest;
  place_t               middle;
  place_t               newest;
  place_t               start;

  assign arrival = '{source: vertex_source, place: '{x: vertex_x, y: vertex_y}};
  assign oldest = window[vertex_context][OLDEST].place;
  assign middle = window[vertex_context][MIDDLE].place;
  assign newest = window[vertex_context][NEWEST].place;
  assign start = start_place[vertex_context];

  logic                              read_valid;
  logic [CONTEXT_BITS-1:0]           read_context;
  entry_t                            read_vertex;
  logic                              read_last;
  logic signed [DIFFERENCE_BITS-1:0] read_vc [2];    // V - C, x then y
  logic signed [DIFFERENCE_BITS-1:0] read_ac [2];    // A - C
  logic signed [DIFFERENCE_BITS-1:0] read_bc [2];    // B - C
  logic                              read_v_is_c;
  logic                              read_v_is_b;
  logic                              read_v_is_s;
  logic                              read_c_is_s;
  logic                              read_b_is_s;

  always_ff @(posedge clk_core) begin
    read_context <= vertex_context;
    read_vertex <= arrival;
    read_last <= vertex_last;
    read_vc[0] <= difference(vertex_x, newest.x);
    read_vc[1] <= difference(vertex_y, newest.y);
    read_ac[0] <= difference(oldest.x, newest.x);
    read_ac[1] <= difference(oldest.y, newest.y);
    read_bc[0] <= difference(middle.x, newest.x);
    read_bc[1] <= difference(middle.y, newest.y);
    read_v_is_c <= arrival.place == newest;
    read_v_is_b <= arrival.place == middle;
    read_v_is_s <= arrival.place == start;
    read_c_is_s <= newest == start;
    read_b_is_s <= middle == start;
  end

  // PRODUCTS
  logic                           product_valid;
  logic [CONTEXT_BITS-1:0]        product_context;
  entry_t                         product_vertex;
  logic                           product_last;
  logic signed [PRODUCT_BITS-1:0] product [4];       // the two terms of orient(C, V, A), then of orient(C, V, B)
  logic                           product_v_is_c;
  logic                           product_v_is_b;
  logic                           product_v_is_s;
  logic                           product_c_is_s;
  logic                           product_b_is_s;

  always_ff @(posedge clk_core) begin
    product_context <= read_context;
    product_vertex <= read_vertex;
    product_last <= read_last;
    product[0] <= read_vc[0] * read_ac[1];
    product[1] <= read_vc[1] * read_ac[0];
    product[2] <= read_vc[0] * read_bc[1];
    product[3] <= read_vc[1] * read_bc[0];
    product_v_is_c <= read_v_is_c;
    product_v_is_b <= read_v_is_b;
    product_v_is_s <= read_v_is_s;
    product_c_is_s <= read_c_is_s;
    product_b_is_s <= read_b_is_s;
  end

  // ORIENTATIONS AND CROSSING
  logic signed [TURN_BITS-1:0] extended [4];
  logic [TURN_BITS-1:0]        turn_abc;
  logic [TURN_BITS-1:0]        turn_cva;
  logic [TURN_BITS-1:0]        turn_cvb;
  logic [TURN_BITS-1:0]        turn_abv;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      extended[p] = TURN_BITS'(product[p]);
    end
  end

  assign turn_abc = turn[product_context];
  assign turn_cva = extended[0] - extended[1];
  assign turn_cvb = extended[2] - extended[3];
  assign turn_abv = turn_abc + extended[0] - extended[1] - extended[2] + extended[3];

  logic                        update_valid;
  logic [CONTEXT_BITS-1:0]     update_context;
  entry_t                      update_vertex;
  logic                        update_last;
  logic                        update_crossing;
  logic [TURN_BITS-1:0]        update_turn;        // orient(A, B, C) of the window after an append
  logic                        update_v_is_c;
  logic                        update_v_is_b;
  logic                        update_v_is_s;
  logic                        update_c_is_s;
  logic                        update_b_is_s;

  always_ff @(posedge clk_core) begin
    update_context <= product_context;
    update_vertex <= product_vertex;
    update_last <= product_last;
    update_crossing <= opposite(turn_abc, turn_abv) && opposite(turn_cva, turn_cvb);
    update_turn <= turn_cvb;
    update_v_is_c <= product_v_is_c;
    update_v_is_b <= product_v_is_b;
    update_v_is_s <= product_v_is_s;
    update_c_is_s <= product_c_is_s;
    update_b_is_s <= product_b_is_s;
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      read_valid <= 1'b0;
      product_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      read_valid <= vertex_valid;
      product_valid <= read_valid;
      update_valid <= product_valid;
    end
  end

  // RULES
  logic [1:0]          size;
  logic                is_start;
  logic                is_duplicate;
  logic                is_spike;
  logic                is_loop;
  logic                is_append;
  logic                leaving;
  logic [1:0]          size_after;
  logic                newest_is_start;
  logic                closing;
  logic                drop_newest;
  logic [CONTEXTS-1:0] update_here;

  assign size = window_size[update_context];
  assign is_start = update_vertex.source == SOURCE_START;
  assign is_duplicate = !is_start && update_v_is_c;
  assign is_spike = !is_start && !update_v_is_c && size >= 2'd2 && update_v_is_b;
  assign is_loop = !is_start && !update_v_is_c && !is_spike && size == 2'd3 && update_crossing;
  assign is_append = !is_start && !update_v_is_c && !is_spike && !is_loop;
  assign leaving = is_append && size == 2'd3;

  always_comb begin
    if (is_start) begin
      size_after = 2'd1;
    end else if (is_duplicate) begin
      size_after = size;
    end else if (is_spike) begin
      size_after = size - 2'd1;
    end else if (is_loop) begin
      size_after = 2'd2;
    end else begin
      size_after = leaving ? 2'd3 : size + 2'd1;
    end
  end

  always_comb begin
    if (is_duplicate) begin
      newest_is_start = update_c_is_s;
    end else if (is_spike) begin
      newest_is_start = update_b_is_s;
    end else begin
      newest_is_start = update_v_is_s;
    end
  end

  assign closing = update_valid && update_last;
  assign drop_newest = newest_is_start && size_after > 2'd1;

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_update_here
    assign update_here[c] = update_valid && update_context == CONTEXT_BITS'(c);
  end

  // WINDOW UPDATE
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_window
    logic window_clock;

    cfl_clock_gate u_gate (
      .clock       (clk_core),
      .enable      (update_here[c]),
      .test_enable (scan_en),
      .gated_clock (window_clock)
    );

    always_ff @(posedge window_clock) begin
      if (is_start) begin
        window[c][NEWEST] <= update_vertex;
        start_place[c] <= update_vertex.place;
      end else if (is_spike) begin
        window[c][NEWEST] <= window[c][MIDDLE];
        window[c][MIDDLE] <= window[c][OLDEST];
      end else if (is_loop) begin
        window[c][NEWEST] <= update_vertex;
        window[c][MIDDLE] <= window[c][OLDEST];
      end else if (is_append) begin
        window[c][NEWEST] <= update_vertex;
        window[c][MIDDLE] <= window[c][NEWEST];
        window[c][OLDEST] <= window[c][MIDDLE];
        turn[c] <= update_turn;
      end
      window_size[c] <= size_after;
    end
  end

  // CLOSURE DRAIN
  // A closure leaves its window to be written after the update, oldest first, one vertex a cycle in the
  // context's own write cycles. The next vertex of the context updates the window N cycles after this one,
  // so the drain reads the window registers themselves.
  logic                    drain_valid [BANKS];
  logic                    drain_half [BANKS];
  logic [1:0]              drain_slot [BANKS];
  logic                    drain_dropped [BANKS];      // the newest was dropped, so the drain ends at B
  logic                    drain_split [BANKS];        // the newest waits for the next turn
  logic                    drain_end [BANKS];
  entry_t                  drain_entry [BANKS];

  for (genvar k = 0; k < BANKS; k++) begin : g_drain
    localparam int LOW = k;
    localparam int HIGH = k + BANKS;

    logic update_in_bank;

    assign update_in_bank = update_here[LOW] || update_here[HIGH];
    assign drain_end[k] = drain_slot[k] == ((drain_dropped[k] || drain_split[k]) ? 2'(MIDDLE) : 2'(NEWEST));
    assign drain_entry[k] = drain_half[k] ? pick(window[HIGH], drain_slot[k]) : pick(window[LOW], drain_slot[k]);

    always_ff @(posedge clk_core) begin
      if (reset) begin
        drain_valid[k] <= 1'b0;
      end else if (closing && update_in_bank) begin
        drain_valid[k] <= 1'b1;
      end else if (drain_end[k]) begin
        drain_valid[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk_core) begin
      if (closing && update_in_bank) begin
        drain_half[k] <= update_here[HIGH];
        drain_slot[k] <= 2'd3 - size_after;
        drain_dropped[k] <= drop_newest;
      end else if (drain_valid[k]) begin
        drain_slot[k] <= drain_slot[k] + 2'd1;
      end
    end
  end

  // With fewer than three drain cycles in a turn, a closure of three window vertices and no drop writes
  // its newest one a turn later, in the first own cycle of the next turn. The next vertex of the context
  // is a start point, which writes nothing and replaces the newest slot only at the end of that cycle.
  logic                    carry_valid [BANKS];
  logic                    carry_half [BANKS];

  if (DRAIN_CYCLES < 3) begin : g_carry
    logic                    delay_valid [CONTEXTS];
    logic [CONTEXT_BITS-1:0] delay_context [CONTEXTS];

    always_ff @(posedge clk_core) begin
      if (reset) begin
        for (int j = 0; j < CONTEXTS; j++) begin
          delay_valid[j] <= 1'b0;
        end
      end else begin
        delay_valid[0] <= closing && !drop_newest && size_after == 2'd3;
        for (int j = 1; j < CONTEXTS; j++) begin
          delay_valid[j] <= delay_valid[j-1];
        end
      end
    end

    always_ff @(posedge clk_core) begin
      delay_context[0] <= update_context;
      for (int j = 1; j < CONTEXTS; j++) begin
        delay_context[j] <= delay_context[j-1];
      end
    end

    for (genvar k = 0; k < BANKS; k++) begin : g_bank
      always_ff @(posedge clk_core) begin
        if (closing && (update_here[k] || update_here[k + BANKS])) begin
          drain_split[k] <= !drop_newest && size_after == 2'd3;
        end
      end

      assign carry_valid[k] = delay_valid[CONTEXTS-1] && (delay_context[CONTEXTS-1] == CONTEXT_BITS'(k)
                              || delay_context[CONTEXTS-1] == CONTEXT_BITS'(k + BANKS));
      assign carry_half[k] = delay_context[CONTEXTS-1] == CONTEXT_BITS'(k + BANKS);
    end
  end else begin : g_no_carry
    for (genvar k = 0; k < BANKS; k++) begin : g_bank
      assign drain_split[k] = 1'b0;
      assign carry_valid[k] = 1'b0;
      assign carry_half[k] = 1'b0;
    end
  end

  // RING WRITES
  // The update writes the vertex that leaves a full window, the drain and the carried newest vertex follow
  // in later cycles of the same context, so at most one of them wants a bank in any cycle.
  entry_t [BANKS-1:0]      write_entry;
  logic [BANKS-1:0]        write_first;
  logic [BANKS-1:0]        write_last;
  logic [BANKS-1:0]        write_error;

  for (genvar k = 0; k < BANKS; k++) begin : g_write
    localparam int LOW = k;
    localparam int HIGH = k + BANKS;

    logic   leaving_here;
    entry_t leaving_entry;
    entry_t carry_entry;
    entry_t next_entry;

    assign leaving_here = leaving && (update_here[LOW] || update_here[HIGH]);
    assign leaving_entry = update_here[HIGH] ? window[HIGH][OLDEST] : window[LOW][OLDEST];
    assign carry_entry = carry_half[k] ? window[HIGH][NEWEST] : window[LOW][NEWEST];

    always_comb begin
      if (leaving_here) begin
        next_entry = leaving_entry;
      end else if (drain_valid[k]) begin
        next_entry = drain_entry[k];
      end else begin
        next_entry = carry_entry;
      end
    end

    always_ff @(posedge clk_core) begin
      if (reset) begin
        ring_write_valid[k] <= 1'b0;
      end else begin
        ring_write_valid[k] <= leaving_here || drain_valid[k] || carry_valid[k];
      end
    end

    always_ff @(posedge clk_core) begin
      write_entry[k] <= next_entry;
      write_first[k] <= next_entry.source == SOURCE_START;
      if (leaving_here) begin
        ring_write_half[k] <= update_here[HIGH];
        write_last[k] <= 1'b0;
        write_error[k] <= 1'b0;
      end else if (drain_valid[k]) begin
        ring_write_half[k] <= drain_half[k];
        write_last[k] <= drain_end[k] && !drain_split[k];
        write_error[k] <= drain_end[k] && !drain_split[k] && !drain_dropped[k];
      end else begin
        ring_write_half[k] <= carry_half[k];
        write_last[k] <= 1'b1;
        write_error[k] <= 1'b1;
      end
    end

    assign ring_write_data[k] = {
      8'd0,
      write_error[k],
      write_entry[k].source,
      write_last[k],
      write_first[k],
      ring_write_half[k] ? CONTEXT_BITS'(HIGH) : CONTEXT_BITS'(LOW),
      write_entry[k].place.y,
      write_entry[k].place.x
    };
  end

  // CREDITS AND EVENTS
  // The credit of a newest vertex dropped at closure goes back a cycle later, because a spike or a loop in
  // the same update already returns two.
  logic                    closure_return;
  logic [CONTEXT_BITS-1:0] closure_return_context;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      credit_return <= '0;
      credit_return_two <= '0;
      closure_return <= 1'b0;
      closure_error <= 1'b0;
      loop_removed <= 1'b0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        credit_return[c] <= update_here[c] && (is_duplicate || is_spike || is_loop)
                            || closure_return && closure_return_context == CONTEXT_BITS'(c);
        credit_return_two[c] <= update_here[c] && (is_spike || is_loop);
      end
      closure_return <= closing && drop_newest;
      closure_error <= closing && !drop_newest;
      loop_removed <= update_valid && is_loop;
    end
  end

  always_ff @(posedge clk_core) begin
    closure_return_context <= update_context;
  end

  // ASSERTIONS
  // The checks stay off while the reset is high or still unknown. Those that look back several edges need no
  // guard against a reset between: it clears every valid of the pipeline at once, and the first vertex after
  // it arrives more than the divide and snap latency (D >= N + 2 edges) later, so no window holds an arrival
  // or ring write from each side of a reset. Vertices of one context arrive at least N cycles apart, and one
  // that follows within N + 2 cycles comes exactly N cycles after the one before.
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_arrival_check
    for (genvar d = 1; d <= CONTEXTS + 2; d++) begin : g_distance
      if (d != CONTEXTS) begin : g_check
        assert property (@(posedge clk_core) disable iff (reset !== 1'b0)
                         !(vertex_valid && vertex_context == CONTEXT_BITS'(c)
                           && $past(vertex_valid && vertex_context == CONTEXT_BITS'(c), d)));
      end
    end
  end

  // A bank takes one write a cycle, and never in a write cycle of the other context of the bank. A context
  // owns the cycles 4 to 3 + N/2 after each of its arrivals.
  for (genvar k = 0; k < BANKS; k++) begin : g_write_check
    assert property (@(posedge clk_core) disable iff (reset !== 1'b0)
                     $onehot0({leaving && (update_here[k] || update_here[k + BANKS]), drain_valid[k],
                               carry_valid[k]}));
    for (genvar h = 0; h < 2; h++) begin : g_half
      localparam int OTHER = h == 0 ? k + BANKS : k;
      for (genvar d = 4; d < 4 + CONTEXTS / 2; d++) begin : g_distance
        assert property (@(posedge clk_core) disable iff (reset !== 1'b0)
                         !(ring_write_valid[k] && ring_write_half[k] == 1'(h)
                           && $past(vertex_valid && vertex_context == CONTEXT_BITS'(OTHER), d)));
      end
    end
  end

endmodule
