// Shared sizes, latencies and encodings of the Drumfish-FVS solver.
package fvs_pkg;

  // SIZING
`ifdef FVS_LANES
  parameter int LANES = `FVS_LANES;         // another lane count, set at the build
`else
  parameter int LANES = 1;                  // solver lanes a tile, legal 1 to 3
`endif
  parameter int TILES = 6;
  parameter int CELLS = 256;                // grid cells a tile
  parameter int ENDS = 4;                   // runner ends a tile: two runners
  parameter int FRAME = 32;                 // cycles a cell in each lane
  parameter int REGS = 32;                  // operand register file entries

  // FP UNIT LATENCIES, inputs sampled to result registered
  parameter int LAT_FMA = 5;
  parameter int LAT_ADD = 3;
  parameter int LAT_SHARED = 16;

  // ADDER OPERATIONS
  typedef enum logic [2:0] {
    ADD_SUM  = 3'd0,                        // a + b
    ADD_HALF = 3'd1,                        // (a + b) / 2, one rounding
    ADD_MIN  = 3'd2,
    ADD_MAX  = 3'd3,
    ADD_SEL  = 3'd4                         // select ? b : a
  } add_op_t;

  // SHARED UNIT OPERATIONS
  typedef enum logic {
    SHARED_DIV   = 1'b0,                    // x / y
    SHARED_SQRTG = 1'b1                     // sqrt(gamma * x)
  } shared_op_t;

  // MEMORIES
  typedef enum logic [1:0] {
    MEM_PRIM  = 2'd0,
    MEM_SLOPE = 2'd1,
    MEM_CONS  = 2'd2
  } mem_t;

  // FP32 CONSTANTS
  parameter logic [31:0] FP_QNAN = 32'h7fc0_0000;
  parameter logic [31:0] FP_HALF = 32'h3f00_0000;

endpackage
