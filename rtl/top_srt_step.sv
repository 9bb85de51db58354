// One radix-4 SRT residual update on a carry-save residual: 4w - q d for a digit q of -2 to 2.
module top_srt_step #(
  parameter int WIDTH = 30
) (
  input  logic [WIDTH-1:0] sum_in,
  input  logic [WIDTH-1:0] carry_in,
  input  logic [WIDTH-1:0] term,         // -q d, as the complement of q d when q is positive
  input  logic             positive,     // q above zero: the one that completes the complement
  output logic [WIDTH-1:0] sum_out,
  output logic [WIDTH-1:0] carry_out
);

  logic [WIDTH-1:0] shifted_sum;
  logic [WIDTH-1:0] shifted_carry;
  logic [WIDTH-1:0] majority;

  assign shifted_sum = sum_in << 2;
  assign shifted_carry = carry_in << 2;

  // The one of the complement enters at the carry's free low bit.
  assign majority = (shifted_sum & shifted_carry) | (shifted_sum & term) | (shifted_carry & term);
  assign sum_out = shifted_sum ^ shifted_carry ^ term;
  assign carry_out = {majority[WIDTH-2:0], positive};

endmodule
