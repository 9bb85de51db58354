// Resets of the top netlist at their minimum low times, from an unknown state, with the host and scheduler idle.
`timescale 1ns/1ps
module top_reset_tb;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic armed = 1'b0;
  logic report = 1'b0;
  logic host_in_ready;
  logic host_out_valid;
  logic [127:0] host_out_data;
  logic host_out_last;
  logic sched_done;
  logic [5:0] scan_out;
  logic [5:0] clean;

  always #0.476 core_clk = ~core_clk;

  // The link clock is asynchronous. Its phase is a plusarg, so that runs can place the release differently.
  initial begin
    real phase;
    if (!$value$plusargs("link_phase=%f", phase)) begin
      phase = 0.3;
    end
    #(phase);
    forever #1.0 link_clk = ~link_clk;
  end

  fvs_top dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .host_in_valid(1'b0),
    .host_in_ready(host_in_ready),
    .host_in_data(128'd0),
    .host_in_last(1'b0),
    .host_out_valid(host_out_valid),
    .host_out_ready(1'b1),
    .host_out_data(host_out_data),
    .host_out_last(host_out_last),
    .sched_start(1'b0),
    .sched_done(sched_done),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(6'd0),
    .scan_out(scan_out)
  );

  // WATCHED OUTPUTS
  // host_out_last frames a beat and is checked like the handshakes. The beat
  // itself is data, qualified by host_out_valid.
  x_watch #(.NAME("host_in_ready")) u_host_in_ready (link_clk, armed, report, host_in_ready, clean[0]);
  x_watch #(.NAME("host_out_valid")) u_host_out_valid (link_clk, armed, report, host_out_valid, clean[1]);
  x_watch #(.NAME("host_out_last")) u_host_out_last (link_clk, armed, report, host_out_last, clean[2]);
  x_watch #(.NAME("sched_done")) u_sched_done (core_clk, armed, report, sched_done, clean[3]);
  x_watch #(.WIDTH(128), .NAME("host_out_data"), .CONTROL(1'b0)) u_host_out_data (link_clk, armed, report,
                                                                                  host_out_data, clean[4]);
  x_watch #(.WIDTH(6), .NAME("scan_out"), .CONTROL(1'b0)) u_scan_out (core_clk, armed, report, scan_out, clean[5]);

  // SEQUENCE
  // Both pins fall together at the start and rise together once each has
  // been low for its minimum count of both clocks. A core reset alone and a
  // link reset alone of the same length follow, each with its idle time.
  int core_cycles;
  int link_cycles;
  int idle_cycles;
  real low_time;
  int held_errors = 0;

  task automatic hold_reset(input logic core, input logic link, input string name);
    int started;
    core_rst_n = !core;
    link_rst_n = !link;
    #(low_time);

    // Both sides are held by now, so neither handshake may be high.
    if (host_in_ready !== 1'b0 || host_out_valid !== 1'b0) begin
      $display("top reset: %s: host_in_ready %b, host_out_valid %b at the end of the reset, both must be 0", name,
               host_in_ready, host_out_valid);
      held_errors++;
    end
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    armed = 1'b1;
    started = u_sched_done.cycles;
    repeat (idle_cycles) @(posedge core_clk);
    $display("top reset: %s, released at watched core_clk cycle %0d", name, started);
  endtask

  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_cycles)) begin
      core_cycles = 20;
    end
    if (!$value$plusargs("link_reset_cycles=%d", link_cycles)) begin
      link_cycles = 10;
    end
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      idle_cycles = 600;
    end
    low_time = core_cycles * 0.952 > link_cycles * 2.0 ? core_cycles * 0.952 : link_cycles * 2.0;
    hold_reset(1'b1, 1'b1, "both pins from an unknown state");
    hold_reset(1'b1, 1'b0, "core_rst_n alone");
    hold_reset(1'b0, 1'b1, "link_rst_n alone");
    @(negedge core_clk);
    report = 1'b1;
    #0.1;
    $display("top reset: pins low for %.3f ns (%0d core_clk, %0d link_clk cycles), %0d core_clk cycles watched after each",
             low_time, core_cycles, link_cycles, idle_cycles);
    if (&clean && held_errors == 0) begin
      $display("top reset: pass");
    end
    else begin
      $error("top reset: a control output is unknown after the reset, or a handshake was not held low");
    end
    $finish;
  end

endmodule
