// Segment port, arc translation, tolerance scaling and the pending records.
module cfl_ingest
  import cfl_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             reset,
  input  logic                             port_reset,       // reset of the port handshake flops
  input  logic                             scan_en,

  // SEGMENT PORT
  input  logic                             seg_valid,
  output logic                             seg_ready,
  output logic [7:0]                       seg_slot_ready,
  input  logic [RECORD_BITS-1:0]           seg_data,

  // REGISTERS
  input  logic [TOLERANCE_BITS-1:0]        tolerance,
  input  logic [LEVEL_BITS-1:0]            depth_limit,
  output logic                             slot_error,

  // LOAD
  input  logic [CONTEXTS-1:0]              context_idle,
  output logic                             load_valid,
  output logic [CONTEXT_BITS-1:0]          load_context,
  output logic                             load_kind,
  output logic                             load_last,
  output logic [SCALED_TOLERANCE_BITS-1:0] load_tolerance,
  output logic [LEVEL_BITS-1:0]            load_depth_limit,
  output logic [OFFSET_BITS-1:0]           load_offset_x,
  output logic [OFFSET_BITS-1:0]           load_offset_y,
  output logic [PIECE_BITS-1:0]            load_values
);

  localparam logic [VALUE_BITS-1:0] WEIGHT_ONE = VALUE_BITS'(1) << WEIGHT_FRACTION;
  localparam int SPLIT = 14;                         // low part of a split multiplier operand
  localparam int PRODUCT_X_BITS = 36;                // bits [54:19] of the first product
  localparam int PRODUCT_Y_BITS = 29;                // bits [47:19] of the second product

  function automatic logic [VALUE_BITS-1:0] value(input logic [PIECE_BITS-1:0] values, input int index);
    return values[VALUE_BITS * index +: VALUE_BITS];
  endfunction

  // PORT REGISTER AND SKID REGISTER
  // seg_ready is high exactly while the skid register is empty. A record in the port register must then
  // leave it at the next edge, into the pipeline or into the skid register.
  logic                   port_valid;
  logic [RECORD_BITS-1:0] port_record;
  logic                   skid_valid;
  logic [RECORD_BITS-1:0] skid_record;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else if (seg_ready) begin
      port_valid <= seg_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (seg_ready) begin
      port_record <= seg_data;
    end
  end

  // HEAD OF THE QUEUE
  logic                    head_valid;
  logic [RECORD_BITS-1:0]  head;
  logic [CONTEXT_BITS-1:0] head_slot;
  logic                    head_known;
  logic                    head_free;
  logic                    head_leaves;
  logic                    head_enters;
  logic [CONTEXTS-1:0]     occupied;               // record in the pipeline or in the pending record

  assign head_valid = skid_valid || port_valid;
  assign head = skid_valid ? skid_record : port_record;
  assign head_slot = head[RECORD_BITS-2 -: CONTEXT_BITS];
  assign head_known = 32'(head_slot) < CONTEXTS;
  assign head_free = !head_known || !occupied[head_slot];
  assign head_leaves = head_valid && head_free;
  assign head_enters = head_leaves && head_known;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= head_valid && !head_leaves;
    end
  end

  // The port's handshake flops fall one edge before the rest, so they are low in every cycle of the reset.
  always_ff @(posedge clk_core) begin
    if (port_reset) begin
      seg_ready <= 1'b0;
    end else begin
      seg_ready <= !head_valid || head_leaves;
    end
  end

  // The skid record is read only while skid_valid is high, so it loads only while it is empty and the port
  // register holds a record.
  logic skid_clock;

  cfl_clock_gate u_skid_gate (
    .clock       (clk_core),
    .enable      (!skid_valid && port_valid),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_record <= port_record;
  end

  // A record for a slot without a context is dropped and counted.
  always_ff @(posedge clk_core) begin
    if (reset) begin
      slot_error <= 1'b0;
    end else begin
      slot_error <= head_leaves && !head_known;
    end
  end

  // STAGE A: ARC OFFSET AND MULTIPLIER OPERANDS
  // Ox = rhe((X0 + X2) / 128), with the half-even rounding taken from the bits below the shift.
  logic [VALUE_BITS-1:0]  head_x0;
  logic [VALUE_BITS-1:0]  head_y0;
  logic [VALUE_BITS-1:0]  head_x2;
  logic [VALUE_BITS-1:0]  head_y2;
  logic [VALUE_BITS:0]    offset_sum_x;
  logic [VALUE_BITS:0]    offset_sum_y;
  logic                   offset_up_x;
  logic                   offset_up_y;
  logic [OFFSET_BITS-1:0] offset_x;
  logic [OFFSET_BITS-1:0] offset_y;
  logic                   head_arc;

  assign head_x0 = value(head[PIECE_BITS-1:0], 0);
  assign head_y0 = value(head[PIECE_BITS-1:0], 1);
  assign head_x2 = value(head[PIECE_BITS-1:0], 6);
  assign head_y2 = value(head[PIECE_BITS-1:0], 7);
  assign head_arc = head[PIECE_BITS-1];

  assign offset_sum_x = (VALUE_BITS + 1)'($signed(head_x0)) + (VALUE_BITS + 1)'($signed(head_x2));
  assign offset_sum_y = (VALUE_BITS + 1)'($signed(head_y0)) + (VALUE_BITS + 1)'($signed(head_y2));
  assign offset_up_x = offset_sum_x[6] && (|offset_sum_x[5:0] || offset_sum_x[7]);
  assign offset_up_y = offset_sum_y[6] && (|offset_sum_y[5:0] || offset_sum_y[7]);
  assign offset_x = OFFSET_BITS'($signed(offset_sum_x[VALUE_BITS:7])) + OFFSET_BITS'(offset_up_x);
  assign offset_y = OFFSET_BITS'($signed(offset_sum_y[VALUE_BITS:7])) + OFFSET_BITS'(offset_up_y);

  logic                      a_valid;
  logic [CONTEXT_BITS-1:0]   a_slot;
  logic                      a_last;
  logic [PIECE_BITS-1:0]     a_values;
  logic [TOLERANCE_BITS-1:0] a_tolerance;
  logic [LEVEL_BITS-1:0]     a_depth_limit;
  logic [OFFSET_BITS-1:0]    a_offset_x;
  logic [OFFSET_BITS-1:0]    a_offset_y;
  logic [VALUE_BITS:0]       a_multiplicand;          // signed: TOLERANCE or Ox
  logic [WEIGHT_BITS-1:0]    a_multiplier;            // unsigned: W or W1

  always_ff @(posedge clk_core) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= head_enters;
    end
  end

  // Each stage's data registers load only with the record that enters the stage and hold it afterwards, so
  // nothing may read them while the stage's valid bit is low. The register values are taken here, a few
  // cycles before the record reaches its pending record.
  logic a_clock;

  cfl_clock_gate u_a_gate (
    .clock       (clk_core),
    .enable      (head_enters),
    .test_enable (scan_en),
    .gated_clock (a_clock)
  );

  always_ff @(posedge a_clock) begin
    a_slot <= head_slot;
    a_last <= head[RECORD_BITS-1];
    a_values <= head[PIECE_BITS-1:0];
    a_tolerance <= tolerance;
    a_depth_limit <= depth_limit;
    a_offset_x <= head_arc ? offset_x : '0;
    a_offset_y <= head_arc ? offset_y : '0;
    a_multiplicand <= head_arc ? (VALUE_BITS + 1)'($signed(offset_x)) : {1'b0, tolerance};
    a_multiplier <= head_arc ? head[VALUE_BITS * 5 +: WEIGHT_BITS] : head[VALUE_BITS * 8 +: WEIGHT_BITS];
  end

  // STAGE B: TRANSLATION AND PARTIAL PRODUCTS
  // One multiplier serves the cubic's TOLERANCE * W and the arc's Ox * W1, a second one the arc's Oy * W1.
  // Each is split at bit 14 of the unsigned operand, and the halves are added in stage C.
  logic                  a_arc;
  logic [PIECE_BITS-1:0] translated;

  assign a_arc = a_values[PIECE_BITS-1];

  always_comb begin
    translated = a_values;
    translated[VALUE_BITS * 0 +: VALUE_BITS] = value(a_values, 0) - {a_offset_x, 6'd0};
    translated[VALUE_BITS * 1 +: VALUE_BITS] = value(a_values, 1) - {a_offset_y, 6'd0};
    translated[VALUE_BITS * 6 +: VALUE_BITS] = value(a_values, 6) - {a_offset_x, 6'd0};
    translated[VALUE_BITS * 7 +: VALUE_BITS] = value(a_values, 7) - {a_offset_y, 6'd0};
    translated[VALUE_BITS * 8 +: VALUE_BITS] = {1'b0, a_multiplier};
    if (a_arc) begin
      translated[VALUE_BITS * 2 +: VALUE_BITS] = WEIGHT_ONE;
      translated[VALUE_BITS * 5 +: VALUE_BITS] = {1'b0, a_multiplier};
      translated[VALUE_BITS * 8 +: VALUE_BITS] = WEIGHT_ONE;
    end
  end

  logic                      b_valid;
  logic [CONTEXT_BITS-1:0]   b_slot;
  logic                      b_last;
  logic                      b_arc;
  logic [PIECE_BITS-1:0]     b_values;
  logic [TOLERANCE_BITS-1:0] b_tolerance;
  logic [LEVEL_BITS-1:0]     b_depth_limit;
  logic [OFFSET_BITS-1:0]    b_offset_x;
  logic [OFFSET_BITS-1:0]    b_offset_y;
  logic [40:0]               b_partial_x_high;        // bits that reach [54:14]
  logic signed [43:0]        b_partial_x_low;
  logic [33:0]               b_partial_y_high;        // bits that reach [47:14]
  logic signed [36:0]        b_partial_y_low;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  logic b_clock;

  cfl_clock_gate u_b_gate (
    .clock       (clk_core),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clock (b_clock)
  );

  always_ff @(posedge b_clock) begin
    b_slot <= a_slot;
    b_last <= a_last;
    b_arc <= a_arc;
    b_values <= translated;
    b_tolerance <= a_tolerance;
    b_depth_limit <= a_depth_limit;
    b_offset_x <= a_offset_x;
    b_offset_y <= a_offset_y;
    b_partial_x_high <= 41'($signed(a_multiplicand) * $signed({1'b0, a_multiplier[WEIGHT_BITS-1:SPLIT]}));
    b_partial_x_low <= $signed(a_multiplicand) * $signed({1'b0, a_multiplier[SPLIT-1:0]});
    b_partial_y_high <= 34'($signed(a_offset_y) * $signed({1'b0, a_multiplier[WEIGHT_BITS-1:SPLIT]}));
    b_partial_y_low <= $signed(a_offset_y) * $signed({1'b0, a_multiplier[SPLIT-1:0]});
  end

  // STAGE C: PRODUCTS
  // The products are kept modulo 2^55 and 2^48, which is all that the scaled tolerance and the rounded arc
  // corrections use, and the bits below 19 only as a sticky bit.
  logic [54:0] product_x;
  logic [47:0] product_y;

  assign product_x = {b_partial_x_high, SPLIT'(0)} + 55'(b_partial_x_low);
  assign product_y = {b_partial_y_high, SPLIT'(0)} + 48'(b_partial_y_low);

  logic                      c_valid;
  logic [CONTEXT_BITS-1:0]   c_slot;
  logic                      c_last;
  logic                      c_arc;
  logic [PIECE_BITS-1:0]     c_values;
  logic [TOLERANCE_BITS-1:0] c_tolerance;
  logic [LEVEL_BITS-1:0]     c_depth_limit;
  logic [OFFSET_BITS-1:0]    c_offset_x;
  logic [OFFSET_BITS-1:0]    c_offset_y;
  logic [PRODUCT_X_BITS-1:0] c_product_x;
  logic                      c_sticky_x;
  logic [PRODUCT_Y_BITS-1:0] c_product_y;
  logic                      c_sticky_y;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  logic c_clock;

  cfl_clock_gate u_c_gate (
    .clock       (clk_core),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gated_clock (c_clock)
  );

  always_ff @(posedge c_clock) begin
    c_slot <= b_slot;
    c_last <= b_last;
    c_arc <= b_arc;
    c_values <= b_values;
    c_tolerance <= b_tolerance;
    c_depth_limit <= b_depth_limit;
    c_offset_x <= b_offset_x;
    c_offset_y <= b_offset_y;
    c_product_x <= product_x[54:19];
    c_sticky_x <= |product_x[18:0];
    c_product_y <= product_y[47:19];
    c_sticky_y <= |product_y[18:0];
  end

  // STAGE D: ARC MIDDLE POINT AND TOLERANCE
  // X1' = X1 - rhe(P / 2^20) is taken as X1 + ~floor(P / 2^20) + (1 - round up), one carry chain.
  logic [VALUE_BITS-1:0]            quotient_x;
  logic [VALUE_BITS-1:0]            quotient_y;
  logic                             round_up_x;
  logic                             round_up_y;
  logic [PIECE_BITS-1:0]            finished;
  logic [SCALED_TOLERANCE_BITS-1:0] finished_tolerance;

  assign quotient_x = c_product_x[VALUE_BITS:1];
  assign quotient_y = c_product_y[VALUE_BITS:1];
  assign round_up_x = c_product_x[0] && (c_sticky_x || c_product_x[1]);
  assign round_up_y = c_product_y[0] && (c_sticky_y || c_product_y[1]);

  always_comb begin
    finished = c_values;
    finished_tolerance = {1'b0, c_tolerance};
    if (c_arc) begin
      finished[VALUE_BITS * 3 +: VALUE_BITS] = value(c_values, 3) + ~quotient_x + VALUE_BITS'(!round_up_x);
      finished[VALUE_BITS * 4 +: VALUE_BITS] = value(c_values, 4) + ~quotient_y + VALUE_BITS'(!round_up_y);
    end else begin
      finished_tolerance = c_product_x[PRODUCT_X_BITS-1 -: SCALED_TOLERANCE_BITS];
    end
  end

  // PENDING RECORDS
  // Each pending record has its own clock gate, which opens only in the cycle its record arrives.
  logic [PIECE_BITS-1:0]            pending_values [CONTEXTS];
  logic [CONTEXTS-1:0]              pending_arc;
  logic [CONTEXTS-1:0]              pending_last;
  logic [SCALED_TOLERANCE_BITS-1:0] pending_tolerance [CONTEXTS];
  logic [LEVEL_BITS-1:0]            pending_depth_limit [CONTEXTS];
  logic [OFFSET_BITS-1:0]           pending_offset_x [CONTEXTS];
  logic [OFFSET_BITS-1:0]           pending_offset_y [CONTEXTS];
  logic [CONTEXTS-1:0]              pending_valid;
  logic [CONTEXTS-1:0]              loading;
  logic [CONTEXTS-1:0]              entering;
  logic [CONTEXTS-1:0]              arriving;
  logic [CONTEXTS-1:0]              occupied_next;

  for (genvar s = 0; s < CONTEXTS; s++) begin : g_pending
    logic                             pending_clock;
    logic [PIECE_BITS-1:0]            values;
    logic                             arc;
    logic                             last;
    logic [SCALED_TOLERANCE_BITS-1:0] scaled_tolerance;
    logic [LEVEL_BITS-1:0]            limit;
    logic [OFFSET_BITS-1:0]           stored_offset_x;
    logic [OFFSET_BITS-1:0]           stored_offset_y;

    assign entering[s] = head_enters && head_slot == CONTEXT_BITS'(s);
    assign arriving[s] = c_valid && c_slot == CONTEXT_BITS'(s);
    assign occupied_next[s] = (occupied[s] && !loading[s]) || entering[s];

    always_ff @(posedge clk_core) begin
      if (reset) begin
        occupied[s] <= 1'b0;
        pending_valid[s] <= 1'b0;
      end else begin
        occupied[s] <= occupied_next[s];
        pending_valid[s] <= (pending_valid[s] && !loading[s]) || arriving[s];
      end
    end

    cfl_clock_gate u_gate (
      .clock       (clk_core),
      .enable      (arriving[s]),
      .test_enable (scan_en),
      .gated_clock (pending_clock)
    );

    always_ff @(posedge pending_clock) begin
      values <= finished;
      arc <= c_arc;
      last <= c_last;
      scaled_tolerance <= finished_tolerance;
      limit <= c_depth_limit;
      stored_offset_x <= c_offset_x;
      stored_offset_y <= c_offset_y;
    end

    assign pending_values[s] = values;
    assign pending_arc[s] = arc;
    assign pending_last[s] = last;
    assign pending_tolerance[s] = scaled_tolerance;
    assign pending_depth_limit[s] = limit;
    assign pending_offset_x[s] = stored_offset_x;
    assign pending_offset_y[s] = stored_offset_y;
  end

  // SLOT READY
  // A slot is taken from the cycle after its record reaches the port register until its pending record
  // is loaded into the context.
  logic [CONTEXTS-1:0] queued;

  for (genvar s = 0; s < CONTEXTS; s++) begin : g_queued
    assign queued[s] = (port_valid && port_record[RECORD_BITS-2 -: CONTEXT_BITS] == CONTEXT_BITS'(s))
                       || (skid_valid && skid_record[RECORD_BITS-2 -: CONTEXT_BITS] == CONTEXT_BITS'(s));
  end

  // Slots without a context have no pending record, so their bits stay low. A record sent for one anyway is
  // taken and dropped.
  logic [CONTEXTS-1:0] slot_free;

  assign slot_free = ~(occupied_next | queued);

  always_ff @(posedge clk_core) begin
    if (port_reset) begin
      seg_slot_ready <= '0;
    end else begin
      seg_slot_ready <= 8'(slot_free);
    end
  end

  // LOAD
  // The lowest idle context with a pending record is loaded. A context is loaded at most once a turn, so
  // none waits longer than N cycles.
  logic [CONTEXTS-1:0] candidate;

  assign candidate = pending_valid & context_idle;

  always_comb begin
    loading = '0;
    for (int s = CONTEXTS - 1; s >= 0; s--) begin
      if (candidate[s]) begin
        loading = '0;
        loading[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= |candidate;
    end
  end

  // The load registers hold the last load, and every reader qualifies them with load_valid. The gate opens
  // only when one pending record is loaded, so the zeros below never reach a register.
  logic load_clock;

  cfl_clock_gate u_load_gate (
    .clock       (clk_core),
    .enable      (|candidate),
    .test_enable (scan_en),
    .gated_clock (load_clock)
  );

  always_ff @(posedge load_clock) begin
    load_context <= '0;
    load_kind <= 1'b0;
    load_last <= 1'b0;
    load_tolerance <= '0;
    load_depth_limit <= '0;
    load_offset_x <= '0;
    load_offset_y <= '0;
    load_values <= '0;
    for (int s = 0; s < CONTEXTS; s++) begin
      if (loading[s]) begin
        load_context <= CONTEXT_BITS'(s);
        load_kind <= pending_arc[s];
        load_last <= pending_last[s];
        load_tolerance <= pending_tolerance[s];
        load_depth_limit <= pending_depth_limit[s];
        load_offset_x <= pending_offset_x[s];
        load_offset_y <= pending_offset_y[s];
        load_values <= pending_values[s];
      end
    end
  end

endmodule
