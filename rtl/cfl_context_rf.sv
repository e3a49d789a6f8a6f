// Context register file: one 252-bit piece per context in gated flops.
module cfl_context_rf
  import cfl_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    scan_en,

  // READ PORT A
  input  logic [CONTEXT_BITS-1:0] read_a_context,
  output logic [PIECE_BITS-1:0]   read_a_values,

  // READ PORT B
  input  logic [CONTEXT_BITS-1:0] read_b_context,
  output logic [PIECE_BITS-1:0]   read_b_values,

  // WRITE PORT 0
  input  logic                    write_valid,
  input  logic [CONTEXT_BITS-1:0] write_context,
  input  logic [PIECE_BITS-1:0]   write_values,

  // WRITE PORT 1
  input  logic                    load_valid,
  input  logic [CONTEXT_BITS-1:0] load_context,
  input  logic [PIECE_BITS-1:0]   load_values
);

  logic [PIECE_BITS-1:0] piece [CONTEXTS];

  // CONTEXTS
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic write_here;
    logic load_here;
    logic context_clock;
    logic [PIECE_BITS-1:0] stored;

    assign write_here = write_valid && write_context == CONTEXT_BITS'(c);
    assign load_here = load_valid && load_context == CONTEXT_BITS'(c);

    cfl_clock_gate u_gate (
      .clock       (clk_core),
      .enable      (write_here || load_here),
      .test_enable (scan_en),
      .gated_clock (context_clock)
    );

    always_ff @(posedge context_clock) begin
      stored <= write_here ? write_values : load_values;
    end

    assign piece[c] = stored;
  end

  // READ PORTS
  always_ff @(posedge clk_core) begin
    read_a_values <= piece[read_a_context];
    read_b_values <= piece[read_b_context];
  end

  // CHECKS
  // The ingest loads only idle contexts, so the two write ports never meet.
  one_writer: assert property (@(posedge clk_core)
    !(write_valid === 1'b1 && load_valid === 1'b1 && write_context == load_context));

endmodule
