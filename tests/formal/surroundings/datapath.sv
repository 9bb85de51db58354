// Datapath units cut from the proofs: every output is a free value in every cycle.

module fp_fma
  import fvs_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic        negate_product,
  input  logic        negate_addend,
  output logic [31:0] result
);

  (* anyseq *) logic [31:0] free;

  assign result = free;

endmodule

module fp_add
  import fvs_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  add_op_t     op,
  input  logic        negate_a,
  input  logic        negate_b,
  input  logic        abs_a,
  input  logic        abs_b,
  input  logic        select,
  output logic [31:0] result
);

  (* anyseq *) logic [31:0] free;

  assign result = free;

endmodule

module lane_regfile #(
  parameter int ENTRIES = 32,
  parameter int READS = 7,
  parameter int WRITES = 3
) (
  input  logic clk,
  input  logic reset_active,
  input  logic test_mode,
  input  logic [READS-1:0][4:0] read_address,
  output logic [READS-1:0][31:0] read_data,
  input  logic [WRITES-1:0] write_enable,
  input  logic [WRITES-1:0][4:0] write_address,
  input  logic [WRITES-1:0][31:0] write_data
);

  (* anyseq *) logic [READS-1:0][31:0] free;

  assign read_data = free;

endmodule

module lane_return #(
  parameter int DEPTH = 8
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic push,
  input  logic [31:0] push_value,
  input  logic pop,
  output logic [31:0] head
);

  (* anyseq *) logic [31:0] free;

  assign head = free;

endmodule
