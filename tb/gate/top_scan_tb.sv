// Scan shift through the six chains of the top netlist, with both clocks on the tester clock.
`timescale 1ns/1ps
module top_scan_tb;

  logic clk = 1'b0;
  logic [5:0] scan_in;
  logic [5:0] scan_out;
  logic [5:0] finished;
  logic [5:0] passed;
  logic [5:0] probed;
  logic [5:0] sampling;
  logic [32767:0] chain_state [6];

  always #5 clk = ~clk;         // tester clock of the shift mode, 100 MHz

  fvs_top dut (
    .core_clk(clk),
    .link_clk(clk),
    .core_rst_n(1'b1),
    .link_rst_n(1'b1),
    .host_in_valid(1'b0),
    .host_in_ready(),
    .host_in_data(128'd0),
    .host_in_last(1'b0),
    .host_out_valid(),
    .host_out_ready(1'b0),
    .host_out_data(),
    .host_out_last(),
    .sched_start(1'b0),
    .sched_done(),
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

  for (genvar c = 0; c < 6; c++) begin : g_chain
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
    $display("top scan: %0d of 6 chains pass", $countones(passed));
    $finish;
  end

endmodule
