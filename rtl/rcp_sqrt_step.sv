// One restoring step of the shared divider and square root, in units of 2^-24.
module rcp_sqrt_step #(
  parameter int INDEX = 0
) (
  input  logic [25:0] remainder,
  input  logic [25:0] quotient,
  input  logic [22:0] divisor,
  input  logic        root,
  output logic [25:0] remainder_next,
  output logic [25:0] quotient_next
);

  // A root digit j = INDEX - 2 is tried against 2Q + 2^-(j+1); root steps begin at INDEX 2.
  logic [25:0] trial_term;

  generate
    if (INDEX >= 2) begin : g_root
      localparam int DIGIT = INDEX - 2;

      logic [51:0] doubled;
      logic [25:0] root_term;

      assign doubled = {26'd0, quotient} << (25 - DIGIT);
      assign root_term = doubled[25:0] | (26'd1 << (23 - DIGIT));
      assign trial_term = root ? root_term : {2'b01, divisor, 1'b0};
    end else begin : g_divide
      assign trial_term = {2'b01, divisor, 1'b0};
    end
  endgenerate

  logic [27:0] difference;
  logic        digit;

  assign difference = {1'b0, remainder, 1'b0} - {2'b00, trial_term};
  assign digit = ~difference[27];
  assign remainder_next = digit ? difference[25:0] : {remainder[24:0], 1'b0};
  assign quotient_next = {quotient[24:0], digit};

endmodule
