// Ring SRAM behind its own clock gate.
module cfl_sram_ring (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic gated_clock;

  cfl_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (gated_clock),
    .ce_in   (chip_enable)
  );

endmodule
