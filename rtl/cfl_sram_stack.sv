// Stack SRAM with its own clock gate.
module cfl_sram_stack (
  input  logic         clock,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic gated_clock;

  cfl_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (gated_clock),
    .ce_in   (chip_enable)
  );

endmodule
