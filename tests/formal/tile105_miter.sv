// The shared unit and its mutant behind one issue register, under resets as long as the tile sees them.
module rcp_sqrt_miter
  import fvs_pkg::*;
#(
  parameter int RESET_CYCLES = 19
) (
  input logic        clk,
  input logic        rst_n,
  input logic        issue,
  input logic        op,
  input logic [31:0] x,
  input logic [31:0] y,
  input logic [31:0] gamma,
  input logic [2:0]  tag
);

  // RESET AS THE TILE SEES IT
  logic [4:0] reset_left;
  logic       unit_rst_n;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_n) begin
      reset_left <= 5'(RESET_CYCLES - 1);
    end else if (reset_left != 5'd0) begin
      reset_left <= reset_left - 5'd1;
    end
  end

  assign unit_rst_n = rst_n && reset_left == 5'd0;

  // ISSUE REGISTER
  logic issue_valid_q;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue;
    end
  end

  // BOTH UNITS
  logic original_valid;
  logic mutant_valid;

  rcp_sqrt #(.TAG(3)) u_original (.clk, .rst_n(unit_rst_n), .issue_valid(issue_valid_q), .op(shared_op_t'(op)), .x, .y,
                                  .gamma, .issue_tag(tag), .result_valid(original_valid), .result(), .result_tag());
  rcp_sqrt_mutant #(.TAG(3)) u_mutant (.clk, .rst_n(unit_rst_n), .issue_valid(issue_valid_q), .op(shared_op_t'(op)), .x,
                                       .y, .gamma, .issue_tag(tag), .result_valid(mutant_valid), .result(), .result_tag());

  // Results count only outside a reset, since the lanes' return buffers and the sequencer are reset with the unit.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else if (unit_rst_n) begin
      assert (original_valid == mutant_valid);
    end
  end

endmodule
