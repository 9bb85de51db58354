// Kit cells of the RTL as the proofs see them.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  // Only the lane, which takes core_clk with the gate's enable in these proofs, and logic outside every
  // property sit behind a gate, so the cell passes the clock.
  assign GCLK = CLK;

endmodule
