// The shared unit behind the tile's issue register, under resets as long as the tile sees them.
module rcp_sqrt_issue
  import fvs_pkg::*;
#(
  parameter int RESET_CYCLES = 19
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  input  logic        op,
  input  logic [31:0] x,
  input  logic [31:0] y,
  input  logic [31:0] gamma,
  input  logic [2:0]  tag,
  output logic        result_valid,
  output logic [31:0] result,
  output logic [2:0]  result_tag
);

  // RESET AS THE TILE SEES IT
  // The shortest core_rst_n that the specification allows reaches the tile as at least RESET_CYCLES cycles, so a
  // shorter pulse here is held low for the rest of them. Results are not compared during a reset, because the
  // lanes' return buffers and the sequencer that take them are in reset too.
  logic [4:0] reset_left;
  logic       unit_rst_n;
  logic       unit_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_left <= 5'(RESET_CYCLES - 1);
    end else if (reset_left != 5'd0) begin
      reset_left <= reset_left - 5'd1;
    end
  end

  assign unit_rst_n = rst_n && reset_left == 5'd0;
  assign result_valid = unit_rst_n && unit_valid;

  // ISSUE REGISTER AND UNIT
  logic        issue_valid_q;
  shared_op_t  issue_op_q;
  logic [31:0] issue_x_q;
  logic [31:0] issue_y_q;
  logic [2:0]  issue_tag_q;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue;
    end
    issue_op_q <= shared_op_t'(op);
    issue_x_q <= x;
    issue_y_q <= y;
    issue_tag_q <= tag;
  end

  rcp_sqrt #(
    .TAG(3)
  ) u_shared (
    .clk(clk),
    .rst_n(unit_rst_n),
    .issue_valid(issue_valid_q),
    .op(issue_op_q),
    .x(issue_x_q),
    .y(issue_y_q),
    .gamma(gamma),
    .issue_tag(issue_tag_q),
    .result_valid(unit_valid),
    .result(result),
    .result_tag(result_tag)
  );

endmodule
