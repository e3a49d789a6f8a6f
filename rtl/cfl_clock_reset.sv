// Divided register clock and the two reset synchronizers.
module cfl_clock_reset (
  input  logic clk_core,
  input  logic cfg_sync,
  input  logic rst_core_n,
  input  logic rst_cfg_n,
  output logic clk_cfg,
  output logic cfg_phase,
  output logic core_reset,
  output logic core_port_reset,
  output logic cfg_reset,
  output logic cfg_port_reset
);

  // CFG_SYNC PORT REGISTER
  // The divider flop sits early in the clk_core tree, so that clk_cfg reaches its registers at its own
  // insertion delay, and can't serve as a port register. cfg_sync gets a flop of its own, and the divider acts
  // on it one cycle later. Neither flop has a reset, so both run through both resets.
  logic sync;

  always_ff @(posedge clk_core) begin
    sync <= cfg_sync;
  end

  // CLOCK DIVIDER
  logic divider;
  logic divider_next;

  assign divider_next = sync || !divider;

  always_ff @(posedge clk_core) begin
    divider <= divider_next;
  end

  BUFx4_ASAP7_75t_L u_cfg_clock_buffer (
    .A (divider),
    .Y (clk_cfg)
  );

  // clk_cfg rises at the clk_core edge that sets the divider, so the divider reads 1 in the first clk_core
  // cycle of every clk_cfg cycle. A twin flop carries that value to the clk_core logic, which keeps data
  // loads off the clock net.
  always_ff @(posedge clk_core) begin
    cfg_phase <= divider_next;
  end

  // RESET SYNCHRONIZERS
  cfl_reset_sync u_core_reset_sync (
    .clock      (clk_core),
    .reset_n    (rst_core_n),
    .reset      (core_reset),
    .port_reset (core_port_reset)
  );

  cfl_reset_sync u_cfg_reset_sync (
    .clock      (clk_cfg),
    .reset_n    (rst_cfg_n),
    .reset      (cfg_reset),
    .port_reset (cfg_port_reset)
  );

endmodule
