// Test-mode select between a functional signal and its pin, built on one kit cell.
module test_mux (
  input  logic test_mode,
  input  logic pin,           // taken in test mode
  input  logic functional,    // taken otherwise
  output logic selected
);

  logic functional_mode;

  // An AO22 keeps the two terms apart. A synthesized mux may add the consensus
  // term pin & functional, which leaves the pin a path to the output while
  // test_mode is held at 0.
  assign functional_mode = ~test_mode;

  AO22x1_ASAP7_75t_R u_cell (
    .A1(test_mode),
    .A2(pin),
    .B1(functional_mode),
    .B2(functional),
    .Y (selected)
  );

endmodule
