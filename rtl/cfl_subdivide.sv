// Subdivide unit: the turn counter and the six-stage loop that tests, emits or splits each piece.
module cfl_subdivide
  import cfl_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             reset,
  input  logic                             scan_en,

  // LOAD
  input  logic                             load_valid,
  input  logic [CONTEXT_BITS-1:0]          load_context,
  input  logic                             load_kind,          // 1 for an arc
  input  logic                             load_last,
  input  logic [SCALED_TOLERANCE_BITS-1:0] load_tolerance,
  input  logic [LEVEL_BITS-1:0]            load_depth_limit,
  input  logic [OFFSET_BITS-1:0]           load_offset_x,
  input  logic [OFFSET_BITS-1:0]           load_offset_y,
  output logic [CONTEXTS-1:0]              context_idle,
  output logic [CONTEXTS-1:0]              context_busy,

  // REGISTER FILE
  output logic [CONTEXT_BITS-1:0]          read_a_context,
  input  logic [PIECE_BITS-1:0]            read_a_values,
  output logic [CONTEXT_BITS-1:0]          read_b_context,
  input  logic [PIECE_BITS-1:0]            read_b_values,
  output logic                             write_valid,
  output logic [CONTEXT_BITS-1:0]          write_context,
  output logic [PIECE_BITS-1:0]            write_values,

  // STACK
  output logic                             pop_valid,
  output logic [CONTEXT_BITS-1:0]          pop_context,
  input  logic [STACK_ENTRY_BITS-1:0]      pop_entry,
  output logic                             push_valid,
  output logic [CONTEXT_BITS-1:0]          push_context,
  output logic [STACK_ENTRY_BITS-1:0]      push_entry,
  input  logic [CONTEXTS-1:0]              stack_empty,
  input  logic [CONTEXTS-1:0]              stack_full,
  output logic                             stack_overflow,

  // POINTS
  output logic                             point_valid,
  output logic [CONTEXT_BITS-1:0]          point_context,
  output logic [1:0]                       point_source,
  output logic                             point_last,
  output logic [VALUE_BITS-1:0]            point_x,
  output logic [VALUE_BITS-1:0]            point_y,
  output logic [WEIGHT_BITS-1:0]           point_weight,
  output logic [OFFSET_BITS-1:0]           point_offset_x,
  output logic [OFFSET_BITS-1:0]           point_offset_y,

  // CREDITS
  output logic [CONTEXTS-1:0]              credit_take,
  input  logic [CONTEXTS-1:0]              credit_available
);

  localparam int SUM_BITS = VALUE_BITS + 1;
  localparam int DIFFERENCE_BITS = VALUE_BITS + 2;
  localparam int MARGIN_BITS = DIFFERENCE_BITS + 1;
  localparam int ENTRY_VALUES = 6;

  typedef logic [VALUE_BITS-1:0] value_t;
  typedef logic [SUM_BITS-1:0] sum_t;
  typedef logic [DIFFERENCE_BITS-1:0] difference_t;
  typedef logic [SCALED_TOLERANCE_BITS-1:0] tolerance_t;

  // ARITHMETIC
  function automatic sum_t pair_sum(input value_t a, input value_t b);
    return {a[VALUE_BITS-1], a} + {b[VALUE_BITS-1], b};
  endfunction

  function automatic difference_t second_difference(input value_t a, input value_t b, input value_t c);
    return {{2{a[VALUE_BITS-1]}}, a} - {b[VALUE_BITS-1], b, 1'b0} + {{2{c[VALUE_BITS-1]}}, c};
  endfunction

  // Both bounds are tested as the signs of two sums, so no absolute value is formed.
  function automatic logic in_tolerance(input difference_t difference, input tolerance_t tolerance);
    logic [MARGIN_BITS-1:0] value;
    logic [MARGIN_BITS-1:0] bound;
    logic [MARGIN_BITS-1:0] above;
    logic [MARGIN_BITS-1:0] below;
    value = {difference[DIFFERENCE_BITS-1], difference};
    bound = {2'b00, tolerance};
    above = bound - value;
    below = bound + value;
    return !above[MARGIN_BITS-1] && !below[MARGIN_BITS-1];
  endfunction

  // Half-even rounding of n / 2^k adds 2^(k-1) - 1 and bit k of n before the
  // shift, so each result takes one adder. The sums are exact modulo 2^(28+k).
  function automatic value_t round_half(input sum_t a);
    sum_t total;
    total = a + SUM_BITS'(a[1]);
    return VALUE_BITS'(total >> 1);
  endfunction

  function automatic value_t round_quarter(input sum_t a, input sum_t b);
    logic [2:0] low;
    logic odd;
    logic [SUM_BITS:0] total;
    low = a[2:0] + b[2:0];
    odd = 1'(low >> 2);
    total = {a[SUM_BITS-1], a} + {b[SUM_BITS-1], b} + {{(SUM_BITS-1){1'b0}}, odd, !odd};
    return VALUE_BITS'(total >> 2);
  endfunction

  function automatic value_t round_eighth(input sum_t a, input sum_t b, input sum_t c);
    logic [3:0] low;
    logic odd;
    logic [SUM_BITS+1:0] total;
    low = a[3:0] + {b[2:0], 1'b0} + c[3:0];
    odd = 1'(low >> 3);
    total = {{2{a[SUM_BITS-1]}}, a} + {b[SUM_BITS-1], b, 1'b0} + {{2{c[SUM_BITS-1]}}, c}
          + {{(SUM_BITS-1){1'b0}}, odd, !odd, !odd};
    return VALUE_BITS'(total >> 3);
  endfunction

  function automatic logic [CONTEXT_BITS-1:0] stage_reset(input int stage);
    return CONTEXT_BITS'((CONTEXTS - stage) % CONTEXTS);
  endfunction

  // TURN COUNTER AND STAGE CONTEXTS
  logic [CONTEXT_BITS-1:0] turn;
  logic [CONTEXT_BITS-1:0] l1_context;
  logic [CONTEXT_BITS-1:0] l2_context;
  logic [CONTEXT_BITS-1:0] l3_context;
  logic [CONTEXT_BITS-1:0] l4_context;
  logic [CONTEXT_BITS-1:0] l5_context;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      turn <= '0;
      l1_context <= stage_reset(1);
      l2_context <= stage_reset(2);
      l3_context <= stage_reset(3);
      l4_context <= stage_reset(4);
      l5_context <= stage_reset(5);
    end else begin
      if (turn == CONTEXT_BITS'(CONTEXTS - 1)) begin
        turn <= '0;
      end else begin
        turn <= turn + 1'b1;
      end
      l1_context <= turn;
      l2_context <= l1_context;
      l3_context <= l2_context;
      l4_context <= l3_context;
      l5_context <= l4_context;
    end
  end

  assign read_a_context = turn;
  assign read_b_context = l2_context;
  assign pop_context = l3_context;
  assign write_context = l5_context;
  assign push_context = l5_context;

  // CONTEXT STATE
  logic [CONTEXTS-1:0] busy;
  logic [CONTEXTS-1:0] contour_open;
  logic [CONTEXTS-1:0] start_pending;
  logic [CONTEXTS-1:0] arc;
  logic [CONTEXTS-1:0] last_segment;
  tolerance_t [CONTEXTS-1:0]             tolerance;
  logic [CONTEXTS-1:0][LEVEL_BITS-1:0]  depth_limit;
  logic [LEVEL_BITS-1:0]                level       [CONTEXTS];
  logic [CONTEXTS-1:0][OFFSET_BITS-1:0] offset_x;
  logic [CONTEXTS-1:0][OFFSET_BITS-1:0] offset_y;

  assign context_busy = busy;
  assign context_idle = ~busy;

  // L0 READ
  logic l1_valid;
  logic l1_arc;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= busy[turn];
    end
    l1_arc <= arc[turn];
  end

  // L1 SECOND DIFFERENCES
  // P1 and P2 of the tested polygon sit in values 2 and 4 of a cubic and 3 and 6 of an arc (x, y one higher).
  value_t      a_value [VALUES];
  value_t      a_p1_x;
  value_t      a_p1_y;
  value_t      a_p2_x;
  value_t      a_p2_y;
  logic        l2_valid;
  logic        l2_arc;
  logic        l2_at_limit;
  tolerance_t  l2_tolerance;
  difference_t l2_difference [4];

  for (genvar i = 0; i < VALUES; i++) begin : g_a_value
    assign a_value[i] = read_a_values[VALUE_BITS*i +: VALUE_BITS];
  end

  assign a_p1_x = l1_arc ? a_value[3] : a_value[2];
  assign a_p1_y = l1_arc ? a_value[4] : a_value[3];
  assign a_p2_x = l1_arc ? a_value[6] : a_value[4];
  assign a_p2_y = l1_arc ? a_value[7] : a_value[5];

  always_ff @(posedge clk_core) begin
    if (reset) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
    l2_arc <= l1_arc;
    l2_at_limit <= level[l1_context] == depth_limit[l1_context];
    l2_tolerance <= tolerance[l1_context];
    l2_difference[0] <= second_difference(a_value[0], a_p1_x, a_p2_x);
    l2_difference[1] <= second_difference(a_value[1], a_p1_y, a_p2_y);
    l2_difference[2] <= second_difference(a_value[2], a_value[4], a_value[6]);
    l2_difference[3] <= second_difference(a_value[3], a_value[5], a_value[7]);
  end

  // L2 FLATNESS TEST
  logic flat;
  logic ends_here;
  logic emit_as_flat;
  logic credit;
  logic pending;
  logic start_step;
  logic emit;
  logic split;
  logic send_start;
  logic done;

  // An arc has one pair of second differences.
  assign flat = in_tolerance(l2_difference[0], l2_tolerance)
             && in_tolerance(l2_difference[1], l2_tolerance)
             && (l2_arc
                 || (in_tolerance(l2_difference[2], l2_tolerance) && in_tolerance(l2_difference[3], l2_tolerance)));

  // L2 VERDICT
  // A piece that would split with a full stack is emitted as if flat.
  assign ends_here = flat || l2_at_limit;
  assign emit_as_flat = ends_here || stack_full[l2_context];
  assign credit = credit_available[l2_context];
  assign pending = start_pending[l2_context];

  assign start_step = l2_valid && pending && emit_as_flat && credit;
  assign emit = l2_valid && !pending && emit_as_flat && credit;
  assign split = l2_valid && !emit_as_flat;
  assign send_start = start_step || (split && pending && credit);
  assign done = emit && stack_empty[l2_context];

  logic l3_point;
  logic l3_start;
  logic l3_split;
  logic l3_last;
  logic l3_arc;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      l3_point <= 1'b0;
      l3_start <= 1'b0;
      l3_split <= 1'b0;
      l3_last <= 1'b0;
      pop_valid <= 1'b0;
      stack_overflow <= 1'b0;
      credit_take <= '0;
    end else begin
      l3_point <= send_start || emit;
      l3_start <= send_start;
      l3_split <= split;
      l3_last <= done && last_segment[l2_context];
      pop_valid <= emit && !stack_empty[l2_context];
      stack_overflow <= emit && !ends_here;
      for (int c = 0; c < CONTEXTS; c++) begin
        credit_take[c] <= (send_start || emit) && l2_context == CONTEXT_BITS'(c);
      end
    end
    l3_arc <= l2_arc;
  end

  // LOAD AND SEGMENT END
  always_ff @(posedge clk_core) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (reset) begin
        busy[c] <= 1'b0;
        contour_open[c] <= 1'b0;
      end else if (load_valid && load_context == CONTEXT_BITS'(c)) begin
        busy[c] <= 1'b1;
        contour_open[c] <= !load_last;
      end else if (done && l2_context == CONTEXT_BITS'(c)) begin
        busy[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (load_valid && load_context == CONTEXT_BITS'(c)) begin
        start_pending[c] <= !contour_open[c];
        arc[c] <= load_kind;
        last_segment[c] <= load_last;
      end else if (send_start && l2_context == CONTEXT_BITS'(c)) begin
        start_pending[c] <= 1'b0;
      end
    end
  end

  // LOAD LIMITS AND OFFSETS
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_load
    logic load_clock;

    cfl_clock_gate u_gate (
      .clock       (clk_core),
      .enable      (load_valid && load_context == CONTEXT_BITS'(c)),
      .test_enable (scan_en),
      .gated_clock (load_clock)
    );

    always_ff @(posedge load_clock) begin
      tolerance[c] <= load_tolerance;
      depth_limit[c] <= load_depth_limit;
      offset_x[c] <= load_offset_x;
      offset_y[c] <= load_offset_y;
    end
  end

  // L3 POINT
  value_t b_value [VALUES];

  for (genvar i = 0; i < VALUES; i++) begin : g_b_value
    assign b_value[i] = read_b_values[VALUE_BITS*i +: VALUE_BITS];
  end

  // The end point sits in values 6 to 8 for both kinds.
  always_ff @(posedge clk_core) begin
    if (reset) begin
      point_valid <= 1'b0;
      point_last <= 1'b0;
    end else begin
      point_valid <= l3_point;
      point_last <= l3_last;
    end
    point_context <= l3_context;
    if (l3_start) begin
      point_source <= SOURCE_START;
    end else if (l3_arc) begin
      point_source <= SOURCE_ARC;
    end else begin
      point_source <= SOURCE_CUBIC;
    end
    point_x <= l3_start ? b_value[0] : b_value[6];
    point_y <= l3_start ? b_value[1] : b_value[7];
    point_weight <= WEIGHT_BITS'((l3_start && l3_arc) ? b_value[2] : b_value[8]);
    point_offset_x <= offset_x[l3_context];
    point_offset_y <= offset_y[l3_context];
  end

  // L3 PAIR SUMS
  // Lanes x and y hold P0+P1, P1+P2 and the right pair (P2+P3 of a cubic,
  // P1+P2 of an arc). Lane w is used by arcs only.
  value_t b_p1_x;
  value_t b_p1_y;
  value_t b_p2_x;
  value_t b_p2_y;
  sum_t   l4_sum_x [3];
  sum_t   l4_sum_y [3];
  sum_t   l4_sum_w [2];
  value_t l4_start [3];
  value_t l4_end   [3];
  logic   l4_pop;
  logic   l4_split;
  logic   l4_arc;

  assign b_p1_x = l3_arc ? b_value[3] : b_value[2];
  assign b_p1_y = l3_arc ? b_value[4] : b_value[3];
  assign b_p2_x = l3_arc ? b_value[6] : b_value[4];
  assign b_p2_y = l3_arc ? b_value[7] : b_value[5];

  always_ff @(posedge clk_core) begin
    if (reset) begin
      l4_pop <= 1'b0;
      l4_split <= 1'b0;
    end else begin
      l4_pop <= pop_valid;
      l4_split <= l3_split;
    end
    l4_arc <= l3_arc;
    l4_sum_x[0] <= pair_sum(b_value[0], b_p1_x);
    l4_sum_x[1] <= pair_sum(b_p1_x, b_p2_x);
    l4_sum_x[2] <= pair_sum(l3_arc ? b_p1_x : b_p2_x, b_value[6]);
    l4_sum_y[0] <= pair_sum(b_value[1], b_p1_y);
    l4_sum_y[1] <= pair_sum(b_p1_y, b_p2_y);
    l4_sum_y[2] <= pair_sum(l3_arc ? b_p1_y : b_p2_y, b_value[7]);
    l4_sum_w[0] <= pair_sum(b_value[2], b_value[5]);
    l4_sum_w[1] <= pair_sum(b_value[5], b_value[8]);
    for (int i = 0; i < 3; i++) begin
      l4_start[i] <= b_value[i];
      l4_end[i] <= b_value[6 + i];
    end
  end

  // L4 ROUNDING
  value_t half_left_x;
  value_t half_left_y;
  value_t half_left_w;
  value_t quarter_left_x;
  value_t quarter_left_y;
  value_t quarter_left_w;
  value_t middle_point_x;
  value_t middle_point_y;
  value_t quarter_right_x;
  value_t quarter_right_y;
  value_t half_right_x;
  value_t half_right_y;
  value_t half_right_w;

  assign half_left_x = round_half(l4_sum_x[0]);
  assign half_left_y = round_half(l4_sum_y[0]);
  assign half_left_w = round_half(l4_sum_w[0]);
  assign quarter_left_x = round_quarter(l4_sum_x[0], l4_sum_x[1]);
  assign quarter_left_y = round_quarter(l4_sum_y[0], l4_sum_y[1]);
  assign quarter_left_w = round_quarter(l4_sum_w[0], l4_sum_w[1]);
  assign middle_point_x = round_eighth(l4_sum_x[0], l4_sum_x[1], l4_sum_x[2]);
  assign middle_point_y = round_eighth(l4_sum_y[0], l4_sum_y[1], l4_sum_y[2]);
  assign quarter_right_x = round_quarter(l4_sum_x[1], l4_sum_x[2]);
  assign quarter_right_y = round_quarter(l4_sum_y[1], l4_sum_y[2]);
  assign half_right_x = round_half(l4_sum_x[2]);
  assign half_right_y = round_half(l4_sum_y[2]);
  assign half_right_w = round_half(l4_sum_w[1]);

  // L4 NEXT PIECE
  // A cubic keeps its weight in value 8. A popped piece starts at the end
  // point just emitted.
  value_t left_piece   [VALUES];
  value_t popped_piece [VALUES];
  value_t right_entry  [ENTRY_VALUES];
  value_t entry_value  [ENTRY_VALUES];
  logic [LEVEL_BITS-1:0] piece_level;
  logic [LEVEL_BITS-1:0] split_level;
  logic [LEVEL_BITS-1:0] popped_level;

  for (genvar i = 0; i < ENTRY_VALUES; i++) begin : g_entry_value
    assign entry_value[i] = pop_entry[VALUE_BITS*i +: VALUE_BITS];
  end

  assign left_piece[0] = l4_start[0];
  assign left_piece[1] = l4_start[1];
  assign left_piece[2] = l4_arc ? l4_start[2] : half_left_x;
  assign left_piece[3] = l4_arc ? half_left_x : half_left_y;
  assign left_piece[4] = l4_arc ? half_left_y : quarter_left_x;
  assign left_piece[5] = l4_arc ? half_left_w : quarter_left_y;
  assign left_piece[6] = l4_arc ? quarter_left_x : middle_point_x;
  assign left_piece[7] = l4_arc ? quarter_left_y : middle_point_y;
  assign left_piece[8] = l4_arc ? quarter_left_w : l4_end[2];

  assign popped_piece[0] = l4_end[0];
  assign popped_piece[1] = l4_end[1];
  assign popped_piece[2] = l4_arc ? l4_end[2] : entry_value[0];
  for (genvar i = 3; i < VALUES - 1; i++) begin : g_popped_piece
    assign popped_piece[i] = l4_arc ? entry_value[i - 3] : entry_value[i - 2];
  end
  assign popped_piece[8] = l4_arc ? entry_value[5] : l4_end[2];

  // The stack entry leaves out the right half's start point, which is the
  // end point that the context emits just before the entry is popped.
  assign right_entry[0] = l4_arc ? half_right_x : quarter_right_x;
  assign right_entry[1] = l4_arc ? half_right_y : quarter_right_y;
  assign right_entry[2] = l4_arc ? half_right_w : half_right_x;
  assign right_entry[3] = l4_arc ? l4_end[0] : half_right_y;
  assign right_entry[4] = l4_arc ? l4_end[1] : l4_end[0];
  assign right_entry[5] = l4_arc ? l4_end[2] : l4_end[1];

  assign piece_level = level[l4_context];
  assign split_level = piece_level + 1'b1;
  assign popped_level = pop_entry[STACK_ENTRY_BITS-1 -: LEVEL_BITS];

  always_ff @(posedge clk_core) begin
    if (reset) begin
      write_valid <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      write_valid <= l4_pop || l4_split;
      push_valid <= l4_split;
    end
    for (int i = 0; i < VALUES; i++) begin
      write_values[VALUE_BITS*i +: VALUE_BITS] <= l4_pop ? popped_piece[i] : left_piece[i];
    end
    for (int i = 0; i < ENTRY_VALUES; i++) begin
      push_entry[VALUE_BITS*i +: VALUE_BITS] <= right_entry[i];
    end
    push_entry[STACK_ENTRY_BITS-1 -: LEVEL_BITS] <= split_level;
  end

  // LEVELS
  always_ff @(posedge clk_core) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (load_valid && load_context == CONTEXT_BITS'(c)) begin
        level[c] <= '0;
      end else if ((l4_pop || l4_split) && l4_context == CONTEXT_BITS'(c)) begin
        level[c] <= l4_split ? split_level : popped_level;
      end
    end
  end

  // CHECKS
  // Contexts c and c + BANKS share one stack SRAM: a pop at L3 and a push at
  // L5 must never reach it in the same cycle.
  one_stack_user: assert property (@(posedge clk_core) disable iff (reset !== 1'b0)
    !(pop_valid && push_valid && (pop_context % CONTEXT_BITS'(BANKS)) == (push_context % CONTEXT_BITS'(BANKS))));

  load_when_idle: assert property (@(posedge clk_core) disable iff (reset !== 1'b0)
    load_valid |-> context_idle[load_context]);

endmodule
