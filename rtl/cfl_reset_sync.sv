// Reset synchronizer for an asynchronous active-low reset: two flops, then the reset register.
module cfl_reset_sync (
  input  logic clock,
  input  logic reset_n,      // asynchronous
  output logic reset,        // synchronous, active high
  output logic port_reset    // for the port handshake flops: high from one edge before reset rises until it falls
);

  logic first_stage;
  logic second_stage;

  // The raw reset is the first stage's data, so assertion and release both pass two flops and the scan
  // flops need no reset pin. The first stage feeds the second alone.
  always_ff @(posedge clock) begin
    first_stage <= reset_n;
    second_stage <= first_stage;
    reset <= ~second_stage;
  end

  // The second stage tells one edge ahead that reset will rise, so a port flop cleared by port_reset is low
  // from the first cycle in which reset is high, and no port shows ready or valid in any cycle of the reset.
  // port_reset falls with reset, so the ports come out of reset at the same edge as the logic behind them.
  assign port_reset = ~second_stage || reset;

endmodule
