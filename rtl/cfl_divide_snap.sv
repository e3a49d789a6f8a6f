// Projective divide, half-even snap to the write grid, offset add and clamp.
module cfl_divide_snap
  import cfl_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    reset,
  input  logic                    scan_en,

  // POINT FROM SUBDIVIDE
  input  logic                    point_valid,
  input  logic [CONTEXT_BITS-1:0] point_context,
  input  logic [1:0]              point_source,
  input  logic                    point_last,
  input  logic [VALUE_BITS-1:0]   point_x,
  input  logic [VALUE_BITS-1:0]   point_y,
  input  logic [WEIGHT_BITS-1:0]  point_weight,
  input  logic [OFFSET_BITS-1:0]  point_offset_x,
  input  logic [OFFSET_BITS-1:0]  point_offset_y,

  // VERTEX TO REPAIR
  output logic                    vertex_valid,
  output logic [CONTEXT_BITS-1:0] vertex_context,
  output logic [1:0]              vertex_source,
  output logic                    vertex_last,
  output logic [GRID_BITS-1:0]    vertex_x,
  output logic [GRID_BITS-1:0]    vertex_y
);

  // A quotient of 2^24 or more clamps whatever the offset, so the divider finds 24 bits and one more for the
  // rounding, and flags a larger quotient instead of computing it.
  localparam int SNAP_SHIFT = WEIGHT_FRACTION - COORD_FRACTION;   // 20
  localparam int QUOTIENT_BITS = GRID_BITS;                        // 24
  localparam int LOW_BITS = QUOTIENT_BITS - SNAP_SHIFT;            // numerator bits that enter after the start
  localparam int REMAINDER_BITS = WEIGHT_BITS;                     // a remainder stays below the weight
  localparam int STAGE_STEPS = 3;                                  // compare-subtracts in one stage
  localparam int DIVIDE_STAGES = 1 + QUOTIENT_BITS / STAGE_STEPS;  // one step in the first, three in the rest
  localparam int LATENCY = DIVIDE_STAGES + 1;                      // D, point registers to vertex registers
  localparam int SUM_BITS = GRID_BITS + 2;
  localparam logic [GRID_BITS-1:0] GRID_MAX = {1'b0, {GRID_BITS-1{1'b1}}};
  localparam logic [GRID_BITS-1:0] GRID_MIN = {1'b1, {GRID_BITS-1{1'b0}}};

  // One restoring step: shift in a numerator bit, subtract the weight if it fits.
  function automatic logic [REMAINDER_BITS:0] divide_step(
    input logic [REMAINDER_BITS-1:0] remainder,
    input logic                      incoming,
    input logic [WEIGHT_BITS-1:0]    weight
  );
    logic [REMAINDER_BITS:0]   trial;
    logic [REMAINDER_BITS+1:0] difference;
    trial = {remainder, incoming};
    difference = {1'b0, trial} - {2'b00, weight};
    if (difference[REMAINDER_BITS+1]) begin
      return {1'b0, trial[REMAINDER_BITS-1:0]};
    end
    return {1'b1, difference[REMAINDER_BITS-1:0]};
  endfunction

  // PIPELINE
  // Index i selects the coordinate (0 for x, 1 for y). Quotients grow by stage and live in g_stage.
  logic                      stage_valid [DIVIDE_STAGES];
  logic [DIVIDE_STAGES-1:0][CONTEXT_BITS-1:0]   stage_context;
  logic [DIVIDE_STAGES-1:0][1:0]                stage_source;
  logic [DIVIDE_STAGES-1:0]                     stage_last;
  logic [DIVIDE_STAGES-2:0][WEIGHT_BITS-1:0]    stage_weight;
  // Packed, index 0 for x: each stage loads on a clock of its own, and an unpacked array of such registers
  // is read as a memory that the sign-off cannot map.
  logic [DIVIDE_STAGES-1:0][1:0][OFFSET_BITS-1:0]    stage_offset;
  logic [DIVIDE_STAGES-1:0][1:0]                     stage_negative;
  logic [DIVIDE_STAGES-1:0][1:0]                     stage_overflow;
  logic [DIVIDE_STAGES-2:0][1:0][REMAINDER_BITS-1:0] stage_remainder;
  logic [LOW_BITS-2:0]       stage_low [2];                        // numerator bits for stage 1

  always_ff @(posedge clk_core) begin
    if (reset) begin
      for (int s = 0; s < DIVIDE_STAGES; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= point_valid;
      for (int s = 1; s < DIVIDE_STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  // STAGE CLOCKS
  // A stage's data registers load only with a valid point and hold it afterwards, so nothing may read them
  // while the stage's valid bit is low.
  logic stage_entering [DIVIDE_STAGES];
  logic stage_clock [DIVIDE_STAGES];

  always_comb begin
    stage_entering[0] = point_valid;
    for (int s = 1; s < DIVIDE_STAGES; s++) begin
      stage_entering[s] = stage_valid[s-1];
    end
  end

  for (genvar s = 0; s < DIVIDE_STAGES; s++) begin : g_stage_gate
    cfl_clock_gate u_gate (
      .clock       (clk_core),
      .enable      (stage_entering[s]),
      .test_enable (scan_en),
      .gated_clock (stage_clock[s])
    );
  end

  // FIRST STAGE
  // Magnitude, range flag and the first quotient bit. The start remainder is the magnitude over 2^LOW_BITS,
  // and the quotient fits in 24 bits exactly when that is below the weight.
  logic [VALUE_BITS-1:0]     point_value [2];
  logic [VALUE_BITS-1:0]     magnitude [2];
  logic [REMAINDER_BITS-1:0] start_remainder [2];
  logic [REMAINDER_BITS:0]   first_step [2];

  assign point_value[0] = point_x;
  assign point_value[1] = point_y;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      magnitude[i] = point_value[i][VALUE_BITS-1] ? -point_value[i] : point_value[i];
      start_remainder[i] = REMAINDER_BITS'(magnitude[i][VALUE_BITS-1:LOW_BITS]);
      first_step[i] = divide_step(start_remainder[i], magnitude[i][LOW_BITS-1], point_weight);
    end
  end

  // STAGE REGISTERS
  always_ff @(posedge stage_clock[0]) begin
    stage_context[0] <= point_context;
    stage_source[0] <= point_source;
    stage_last[0] <= point_last;
    stage_weight[0] <= point_weight;
    stage_offset[0][0] <= point_offset_x;
    stage_offset[0][1] <= point_offset_y;
    for (int i = 0; i < 2; i++) begin
      stage_negative[0][i] <= point_value[i][VALUE_BITS-1];
      stage_overflow[0][i] <= start_remainder[i] >= REMAINDER_BITS'(point_weight);
      stage_low[i] <= magnitude[i][LOW_BITS-2:0];
    end
  end

  for (genvar s = 1; s < DIVIDE_STAGES; s++) begin : g_stage_data
    always_ff @(posedge stage_clock[s]) begin
      stage_context[s] <= stage_context[s-1];
      stage_source[s] <= stage_source[s-1];
      stage_last[s] <= stage_last[s-1];
      stage_offset[s] <= stage_offset[s-1];
      stage_negative[s] <= stage_negative[s-1];
      stage_overflow[s] <= stage_overflow[s-1];
    end
  end

  // DIVIDE STAGES
  // Stage s holds 3s + 1 quotient bits. The last step of the last stage is the rounding step, which only
  // compares twice the remainder with the weight, so that stage registers the rounding decision instead of
  // a remainder.
  for (genvar s = 0; s < DIVIDE_STAGES; s++) begin : g_stage
    localparam int KNOWN = 1 + STAGE_STEPS * s;

    logic [KNOWN-1:0] quotient [2];

    if (s == 0) begin : g_first
      always_ff @(posedge stage_clock[s]) begin
        for (int i = 0; i < 2; i++) begin
          quotient[i] <= first_step[i][REMAINDER_BITS];
          stage_remainder[0][i] <= first_step[i][REMAINDER_BITS-1:0];
        end
      end
    end else if (s < DIVIDE_STAGES - 1) begin : g_middle
      logic [STAGE_STEPS-1:0]    incoming [2];
      logic [REMAINDER_BITS-1:0] remainder [2][STAGE_STEPS+1];
      logic [STAGE_STEPS-1:0]    digits [2];
      logic [REMAINDER_BITS:0]   step [2][STAGE_STEPS];

      always_comb begin
        for (int i = 0; i < 2; i++) begin
          incoming[i] = s == 1 ? stage_low[i] : '0;
          remainder[i][0] = stage_remainder[s-1][i];
          for (int j = 0; j < STAGE_STEPS; j++) begin
            step[i][j] = divide_step(remainder[i][j], incoming[i][STAGE_STEPS-1-j], stage_weight[s-1]);
            digits[i][STAGE_STEPS-1-j] = step[i][j][REMAINDER_BITS];
            remainder[i][j+1] = step[i][j][REMAINDER_BITS-1:0];
          end
        end
      end

      always_ff @(posedge stage_clock[s]) begin
        stage_weight[s] <= stage_weight[s-1];
        for (int i = 0; i < 2; i++) begin
          quotient[i] <= {g_stage[s-1].quotient[i], digits[i]};
          stage_remainder[s][i] <= remainder[i][STAGE_STEPS];
        end
      end
    end else begin : g_last
      logic [REMAINDER_BITS-1:0] remainder [2][STAGE_STEPS];
      logic [STAGE_STEPS-2:0]    digits [2];
      logic [REMAINDER_BITS:0]   step [2][STAGE_STEPS-1];
      logic [REMAINDER_BITS:0]   twice [2];
      logic                      round_up [2];

      always_comb begin
        for (int i = 0; i < 2; i++) begin
          remainder[i][0] = stage_remainder[s-1][i];
          for (int j = 0; j < STAGE_STEPS - 1; j++) begin
            step[i][j] = divide_step(remainder[i][j], 1'b0, stage_weight[s-1]);
            digits[i][STAGE_STEPS-2-j] = step[i][j][REMAINDER_BITS];
            remainder[i][j+1] = step[i][j][REMAINDER_BITS-1:0];
          end
          twice[i] = {remainder[i][STAGE_STEPS-1], 1'b0};
          round_up[i] = twice[i] > {1'b0, stage_weight[s-1]}
                        || (twice[i] == {1'b0, stage_weight[s-1]} && digits[i][0]);
        end
      end

      // The rounding decision takes the place of the last quotient bit.
      always_ff @(posedge stage_clock[s]) begin
        for (int i = 0; i < 2; i++) begin
          quotient[i] <= {g_stage[s-1].quotient[i], digits[i], round_up[i]};
        end
      end
    end
  end

  // OFFSET AND CLAMP
  // x = offset + q + up for a positive point and offset - q - up for a negative one. The second is written
  // as offset + ~q + 1 - up, so one adder with the carry in (negative xor up) serves both.
  localparam int LAST = DIVIDE_STAGES - 1;

  logic [QUOTIENT_BITS-1:0] quotient [2];
  logic                     round_up [2];
  logic [SUM_BITS-1:0]      addend [2];
  logic [SUM_BITS-1:0]      sum [2];
  logic [GRID_BITS-1:0]     snapped [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      quotient[i] = g_stage[LAST].quotient[i][QUOTIENT_BITS:1];
      round_up[i] = g_stage[LAST].quotient[i][0];
      addend[i] = SUM_BITS'(quotient[i]) ^ {SUM_BITS{stage_negative[LAST][i]}};
      sum[i] = SUM_BITS'(signed'(stage_offset[LAST][i])) + addend[i]
               + SUM_BITS'(stage_negative[LAST][i] ^ round_up[i]);
      if (stage_overflow[LAST][i]) begin
        snapped[i] = stage_negative[LAST][i] ? GRID_MIN : GRID_MAX;
      end else if (sum[i][SUM_BITS-1:GRID_BITS-1] == '0 || sum[i][SUM_BITS-1:GRID_BITS-1] == '1) begin
        snapped[i] = sum[i][GRID_BITS-1:0];
      end else begin
        snapped[i] = sum[i][SUM_BITS-1] ? GRID_MIN : GRID_MAX;
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk_core) begin
    if (reset) begin
      vertex_valid <= 1'b0;
    end else begin
      vertex_valid <= stage_valid[LAST];
    end
  end

  always_ff @(posedge clk_core) begin
    vertex_context <= stage_context[LAST];
    vertex_source <= stage_source[LAST];
    vertex_last <= stage_last[LAST];
    vertex_x <= snapped[0];
    vertex_y <= snapped[1];
  end

  // ASSERTIONS
  // Repair relies on every point leaving exactly D cycles after it entered, unless a reset clears it at one of
  // the edges between. So each step of the way is checked at its own edge, where the reset is low: into the
  // first stage, from each stage to the next, and into the vertex registers. Together they say that a point
  // that met no reset leaves LATENCY edges after it entered. The second check needs no guard, as a reset only
  // clears. The checks stay off while the reset is high or still unknown.
  assert property (@(posedge clk_core) disable iff (reset !== 1'b0) point_valid |=> stage_valid[0]);
  for (genvar s = 1; s < DIVIDE_STAGES; s++) begin : g_stage_check
    assert property (@(posedge clk_core) disable iff (reset !== 1'b0) stage_valid[s-1] |=> stage_valid[s]);
  end
  assert property (@(posedge clk_core) disable iff (reset !== 1'b0) stage_valid[LAST] |=> vertex_valid);
  assert property (@(posedge clk_core) disable iff (reset !== 1'b0) vertex_valid |-> $past(point_valid, LATENCY));

endmodule
