// Single-port 256x128 SRAM macro behind its own clock gate.
module sram_256x128 (
  input  logic         clk,
  input  logic         reset_active,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic access;
  logic macro_clk;

  // The macro has no reset to take, so it stays idle while the requesters come out of reset.
  assign access = enable & ~reset_active;

  // The macro clock runs only on an access, so the read word holds until the next one.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_mode),
    .reset_active(1'b0),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out (rdata),
    .addr_in(addr),
    .we_in  (write),
    .wd_in  (wdata),
    .clk    (macro_clk),
    .ce_in  (access)
  );

endmodule
