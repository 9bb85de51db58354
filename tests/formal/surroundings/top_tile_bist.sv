// A tile's bist_done rises only inside a memory test, for a top that starts one only after the last has ended.
module tile_bist_done_proof
  import fvs_pkg::*;
(
  input logic        clk,
  input logic        core_rst_n,
  input logic [2:0]  tile_id,
  input logic        bus_in_valid,
  input logic [2:0]  bus_in_tile,
  input logic [15:0] bus_in_addr,
  input logic [63:0] bus_in_data,
  input logic        step_go,
  input logic        step_stage,
  input logic        step_parity,
  input logic        step_dt_valid,
  input logic [31:0] step_dt,
  input logic        bist_start,
  input logic [1:0]  bist_mode,
  input logic        scan_en,
  input logic        test_mode,
  input logic [3:0]  scan_in
);

  logic bist_done;

  fvs_tile u_tile (
    .core_clk(clk), .core_rst_n, .tile_id, .bus_in_valid, .bus_in_tile, .bus_in_addr, .bus_in_data,
    .bus_out_valid(), .bus_out_tag(), .bus_out_data(), .step_go, .step_stage, .step_parity, .step_dt_valid,
    .step_dt, .step_done(), .step_error(), .cfl_valid(), .cfl_wave(), .bist_start, .bist_mode, .bist_done,
    .bist_fail(), .scan_en, .test_mode, .scan_in, .scan_out()
  );

  logic rst_n;

  assign rst_n = u_tile.rst_n;

  // START IN RESET
  logic started = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_seen <= started;
  end

  // TEST OPEN, AS THE TOP PROOF KEEPS IT
  logic done_before;
  logic bist_open;

  always_ff @(posedge clk) begin
    done_before <= bist_done;
    if (!reset_seen || !rst_n) begin
      bist_open <= 1'b0;
    end else if (bist_start) begin
      bist_open <= 1'b1;
    end else if (bist_done && !done_before) begin
      bist_open <= 1'b0;
    end
  end

  // The top starts a test only once the last has ended (top_bist).
  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end else if (bist_start) begin
      assume (!bist_open);
    end
  end

  always_comb begin
    if (reset_seen && bist_done && !done_before) begin
      assert (bist_open);
    end
  end

endmodule
