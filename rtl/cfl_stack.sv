// Subdivision stack over the shared stack SRAMs.
module cfl_stack
  import cfl_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        reset,
  input  logic                        scan_en,

  // POP
  input  logic                        pop_valid,
  input  logic [CONTEXT_BITS-1:0]     pop_context,
  output logic [STACK_ENTRY_BITS-1:0] pop_entry,

  // PUSH
  input  logic                        push_valid,
  input  logic [CONTEXT_BITS-1:0]     push_context,
  input  logic [STACK_ENTRY_BITS-1:0] push_entry,

  // STATE
  output logic [CONTEXTS-1:0]         stack_empty,
  output logic [CONTEXTS-1:0]         stack_full
);

  localparam int ADDRESS_BITS = 6;
  localparam int INDEX_BITS = ADDRESS_BITS - 1;
  localparam int WORD_BITS = 256;

  // Context c lives in bank c mod BANKS, in the half c / BANKS.
  function automatic logic [BANK_BITS-1:0] bank_of(input logic [CONTEXT_BITS-1:0] number);
    return BANK_BITS'(number % CONTEXT_BITS'(BANKS));
  endfunction

  function automatic logic half_of(input logic [CONTEXT_BITS-1:0] number);
    return number >= CONTEXT_BITS'(BANKS);
  endfunction

  logic [STACK_POINTER_BITS-1:0] pointer      [CONTEXTS];
  logic [STACK_POINTER_BITS-1:0] next_pointer [CONTEXTS];
  logic [INDEX_BITS-1:0]         pop_index;
  logic [ADDRESS_BITS-1:0]       pop_address;
  logic [ADDRESS_BITS-1:0]       push_address;
  logic [WORD_BITS-1:0]          write_data;
  logic [WORD_BITS-1:0]          read_data [BANKS];
  logic [BANK_BITS-1:0]          read_bank;

  // POINTERS
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      next_pointer[c] = pointer[c];
      if (pop_valid && pop_context == CONTEXT_BITS'(c)) begin
        next_pointer[c] = pointer[c] - 1'b1;
      end
      if (push_valid && push_context == CONTEXT_BITS'(c)) begin
        next_pointer[c] = pointer[c] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (reset) begin
        pointer[c] <= '0;
        stack_empty[c] <= 1'b1;
        stack_full[c] <= 1'b0;
      end else begin
        pointer[c] <= next_pointer[c];
        stack_empty[c] <= next_pointer[c] == '0;
        stack_full[c] <= next_pointer[c] == STACK_POINTER_BITS'(STACK_DEPTH);
      end
    end
  end

  // ADDRESSES
  assign pop_index = INDEX_BITS'(pointer[pop_context]) - 1'b1;
  assign pop_address = {half_of(pop_context), pop_index};
  assign push_address = {half_of(push_context), INDEX_BITS'(pointer[push_context])};
  assign write_data = {{(WORD_BITS - STACK_ENTRY_BITS){1'b0}}, push_entry};

  // BANKS
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic pop_here;
    logic push_here;

    assign pop_here = pop_valid && bank_of(pop_context) == BANK_BITS'(k);
    assign push_here = push_valid && bank_of(push_context) == BANK_BITS'(k);

    cfl_sram_stack u_sram (
      .clock        (clk_core),
      .scan_en      (scan_en),
      .chip_enable  (pop_here || push_here),
      .write_enable (push_here),
      .address      (pop_here ? pop_address : push_address),
      .write_data   (write_data),
      .read_data    (read_data[k])
    );
  end

  // POP DATA
  always_ff @(posedge clk_core) begin
    read_bank <= bank_of(pop_context);
  end

  assign pop_entry = read_data[read_bank][STACK_ENTRY_BITS-1:0];

  // CHECKS
  no_underflow: assert property (@(posedge clk_core) disable iff (reset !== 1'b0)
    pop_valid |-> !stack_empty[pop_context]);

  no_overflow: assert property (@(posedge clk_core) disable iff (reset !== 1'b0)
    push_valid |-> !stack_full[push_context]);

endmodule
