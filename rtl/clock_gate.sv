// Integrated clock gate with scan test enable, open while reset is asserted.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_active,  // domain's synchronous reset is asserted
  output logic gated_clk
);

  logic open;

  // Gated registers need edges to take their synchronous reset, so reset opens the gate.
  assign open = enable | reset_active;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK (clk),
    .ENA (open),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
