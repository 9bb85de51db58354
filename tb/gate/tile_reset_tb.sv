// Reset of the tile netlist from an unknown state, after which every control output must be known.
`timescale 1ns/1ps
module tile_reset_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic armed = 1'b0;
  logic report = 1'b0;
  logic bus_out_valid;
  logic [7:0] bus_out_tag;
  logic [63:0] bus_out_data;
  logic step_done;
  logic step_error;
  logic cfl_valid;
  logic [31:0] cfl_wave;
  logic bist_done;
  logic bist_fail;
  logic [3:0] scan_out;
  logic [8:0] clean;

  always #0.476 clk = ~clk;

  fvs_tile dut (
    .core_clk(clk),
    .core_rst_n(rst_n),
    .tile_id(3'd0),
    .bus_in_valid(1'b0),
    .bus_in_tile(3'd0),
    .bus_in_addr(16'd0),
    .bus_in_data(64'd0),
    .bus_out_valid(bus_out_valid),
    .bus_out_tag(bus_out_tag),
    .bus_out_data(bus_out_data),
    .step_go(1'b0),
    .step_stage(1'b0),
    .step_parity(1'b0),
    .step_dt_valid(1'b0),
    .step_dt(32'd0),
    .step_done(step_done),
    .step_error(step_error),
    .cfl_valid(cfl_valid),
    .cfl_wave(cfl_wave),
    .bist_start(1'b0),
    .bist_mode(2'd0),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // WATCHED OUTPUTS
  // The top ORs the tiles' buses, so tag and data count as control: an
  // unknown bit outside the tile's slot would spoil every other tile's word.
  x_watch #(.NAME("bus_out_valid")) u_bus_out_valid (clk, armed, report, bus_out_valid, clean[0]);
  x_watch #(.WIDTH(8), .NAME("bus_out_tag")) u_bus_out_tag (clk, armed, report, bus_out_tag, clean[1]);
  x_watch #(.WIDTH(64), .NAME("bus_out_data")) u_bus_out_data (clk, armed, report, bus_out_data, clean[2]);
  x_watch #(.NAME("step_done")) u_step_done (clk, armed, report, step_done, clean[3]);
  x_watch #(.NAME("step_error")) u_step_error (clk, armed, report, step_error, clean[4]);
  x_watch #(.NAME("cfl_valid")) u_cfl_valid (clk, armed, report, cfl_valid, clean[5]);
  x_watch #(.NAME("bist_done")) u_bist_done (clk, armed, report, bist_done, clean[6]);
  x_watch #(.NAME("bist_fail")) u_bist_fail (clk, armed, report, bist_fail, clean[7]);
  x_watch #(.WIDTH(32), .NAME("cfl_wave"), .CONTROL(1'b0)) u_cfl_wave (clk, armed, report, cfl_wave, clean[8]);

  // SEQUENCE
  initial begin
    int reset_cycles;
    int idle_cycles;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 19;
    end
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      idle_cycles = 600;
    end
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    armed = 1'b1;
    repeat (idle_cycles) @(posedge clk);
    @(negedge clk);
    report = 1'b1;
    #0.1;
    $display("tile reset: %0d core_clk cycles low, %0d cycles watched, scan_out %s", reset_cycles, idle_cycles,
             $isunknown(scan_out) ? "unknown (not a control output)" : "known");
    if (&clean) begin
      $display("tile reset: pass");
    end
    else begin
      $error("tile reset: a control output is unknown after the reset");
    end
    $finish;
  end

endmodule
