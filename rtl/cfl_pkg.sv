// Shared sizes of the contour flattener.
package cfl_pkg;

  // CONTEXTS
  // Each part chooses its count at build time: the eight-context part defines CFL_CONTEXTS as 8 in its design
  // file, and the six-context part leaves it undefined.
`ifdef CFL_CONTEXTS
  parameter int CONTEXTS = `CFL_CONTEXTS;      // 6 or 8
`else
  parameter int CONTEXTS = 6;
`endif
  parameter int CONTEXT_BITS = 3;
  parameter int BANKS = CONTEXTS / 2;          // stack and ring SRAMs of each kind
  parameter int BANK_BITS = $clog2(BANKS);

  // SEGMENT RECORD
  parameter int VALUE_BITS = 28;
  parameter int VALUES = 9;
  parameter int PIECE_BITS = VALUE_BITS * VALUES;  // 252
  parameter int RECORD_BITS = 256;
  parameter int WEIGHT_BITS = 27;
  parameter int WEIGHT_FRACTION = 26;
  parameter int COORD_FRACTION = 6;

  // SUBDIVISION
  parameter int LEVEL_BITS = 6;                // levels 0 to 32
  parameter int MAX_LEVEL = 32;
  parameter int STACK_DEPTH = 32;
  parameter int STACK_POINTER_BITS = 6;
  parameter int STACK_ENTRY_BITS = 6 * VALUE_BITS + LEVEL_BITS;  // 174
  parameter int TOLERANCE_BITS = 28;
  parameter int SCALED_TOLERANCE_BITS = 29;
  parameter int OFFSET_BITS = 23;                // an arc's offset reaches 2^21

  // VERTICES AND RINGS
  parameter int GRID_BITS = 24;
  parameter int VERTEX_BITS = 64;
  parameter int RING_DEPTH = 128;
  parameter int RING_POINTER_BITS = 7;
  parameter int CREDIT_BITS = 8;               // 0 to 128

  // POINT SOURCE
  parameter logic [1:0] SOURCE_START = 2'd0;
  parameter logic [1:0] SOURCE_CUBIC = 2'd1;
  parameter logic [1:0] SOURCE_ARC = 2'd2;

endpackage
