// Original and mutated adder side by side; their results agree once the pipeline has filled.
module fp_add_miter
  import fvs_pkg::*;
(
  input logic        clk,
  input logic [31:0] a,
  input logic [31:0] b,
  input add_op_t     op,
  input logic        negate_a,
  input logic        negate_b,
  input logic        abs_a,
  input logic        abs_b,
  input logic        select
);

  logic [31:0] original;
  logic [31:0] mutant;
  logic [1:0]  filled = 2'd0;

  fp_add u_original (.clk, .a, .b, .op, .negate_a, .negate_b, .abs_a, .abs_b, .select, .result(original));
  fp_add_mutant u_mutant (.clk, .a, .b, .op, .negate_a, .negate_b, .abs_a, .abs_b, .select, .result(mutant));

  // Every register of both adders is a function of the last three inputs once three edges have passed.
  always_ff @(posedge clk) begin
    if (filled != 2'd3) begin
      filled <= filled + 2'd1;
    end
  end

  always_comb begin
    if (filled == 2'd3) begin
      assert (original == mutant);
    end
  end

endmodule
