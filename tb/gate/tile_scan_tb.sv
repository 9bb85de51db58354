// Scan shift through the four chains of the tile netlist, from an unknown state.
`timescale 1ns/1ps
module tile_scan_tb;

  logic clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic [3:0] finished;
  logic [3:0] passed;
  logic [3:0] probed;
  logic [3:0] sampling;
  logic [32767:0] chain_state [4];

  always #5 clk = ~clk;         // tester clock of the shift mode, 100 MHz

  fvs_tile dut (
    .core_clk(clk),
    .core_rst_n(1'b1),
    .tile_id(3'd0),
    .bus_in_valid(1'b0),
    .bus_in_tile(3'd0),
    .bus_in_addr(16'd0),
    .bus_in_data(64'd0),
    .bus_out_valid(),
    .bus_out_tag(),
    .bus_out_data(),
    .step_go(1'b0),
    .step_stage(1'b0),
    .step_parity(1'b0),
    .step_dt_valid(1'b0),
    .step_dt(32'd0),
    .step_done(),
    .step_error(),
    .cfl_valid(),
    .cfl_wave(),
    .bist_start(1'b0),
    .bist_mode(2'd0),
    .bist_done(),
    .bist_fail(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // FLOP STATE
  // The include, written from the chain files, sets probed and copies each
  // chain's flops in chain order from their QN pins into chain_state at the
  // falling edges where its checker samples.
  `include "scan_probes.svh"

  for (genvar c = 0; c < 4; c++) begin : g_chain
    scan_chain_check #(
      .INDEX(c)
    ) u_check (
      .clk(clk),
      .probed(probed[c]),
      .state(chain_state[c]),
      .sampling(sampling[c]),
      .scan_in(scan_in[c]),
      .scan_out(scan_out[c]),
      .finished(finished[c]),
      .passed(passed[c])
    );
  end

  initial begin
    wait (&finished);
    $display("tile scan: %0d of 4 chains pass", $countones(passed));
    $finish;
  end

endmodule
