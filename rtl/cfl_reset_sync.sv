// Two-flop synchronizer for an asynchronous active-low reset.
module cfl_reset_sync (
  input  logic clock,
  input  logic reset_n,   // asynchronous
  output logic reset      // synchronous, active high
);

  logic first_stage;

  // The raw reset is the first stage's data, so assertion and release both pass two flops and the scan
  // flops need no reset pin.
  always_ff @(posedge clock) begin
    first_stage <= reset_n;
    reset <= ~first_stage;
  end

endmodule
