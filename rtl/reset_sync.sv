// Reset synchronizer of one clock domain, bypassed by the pin in test mode.
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic rst_sync_n;

  // Assertion and release both pass the chain, so the clock must run during reset.
  sync_bit #(
    .STAGES(STAGES)
  ) u_sync (
    .clk     (clk),
    .data_in (rst_pin_n),
    .data_out(rst_sync_n)
  );

  test_mux u_bypass (
    .test_mode (test_mode),
    .pin       (rst_pin_n),
    .functional(rst_sync_n),
    .selected  (rst_n)
  );

endmodule
