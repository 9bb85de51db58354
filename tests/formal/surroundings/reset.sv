// Every tile's reset register, behind the top's reset path, once the core reset pin keeps its minimum low time.
module reset_proof #(
  parameter int PIN_LOW = 20,                 // the specification's minimum low time of core_rst_n
  parameter int DELAY = 7                     // pin to the tiles' reset registers
) (
  input logic         clk,
  input logic         core_rst_n,
  input logic         link_rst_n,
  input logic         host_in_valid,
  input logic [127:0] host_in_data,
  input logic         host_in_last,
  input logic         host_out_ready,
  input logic         sched_start,
  input logic         scan_en,
  input logic         test_mode,
  input logic [5:0]   scan_in
);

  localparam int TILES = 6;

  fvs_top u_top (
    .core_clk(clk), .link_clk(clk), .core_rst_n, .link_rst_n, .host_in_valid, .host_in_ready(), .host_in_data,
    .host_in_last, .host_out_valid(), .host_out_ready, .host_out_data(), .host_out_last(), .sched_start,
    .sched_done(), .scan_en, .test_mode, .scan_in, .scan_out()
  );

  // PIN
  // From power-up the pin is low for its minimum low time, and so is every later reset. Functional mode only.
  logic [5:0] cycle = '0;
  logic [5:0] pin_low = '0;
  logic       pin_before = 1'b0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 6'(cycle != '1);
    pin_before <= core_rst_n;
    pin_low <= core_rst_n ? '0 : pin_low + 6'(pin_low != '1);
  end

  always_comb begin
    assume (!test_mode);
    if (cycle < 6'(PIN_LOW)) begin
      assume (!core_rst_n);
    end
    if (core_rst_n && !pin_before) begin
      assume (pin_low >= 6'(PIN_LOW));
    end
  end

  // TILES
  // A tile's reset is low from DELAY to the end of the power-up reset, and every later one lasts as long as the
  // pin's. The registers ahead of the tile hold power-up values until DELAY.
  logic [TILES-1:0] tile_rst_n;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [5:0] low = '0;
    logic       rst_n_before = 1'b0;

    assign tile_rst_n[t] = u_top.g_tile[t].u_tile.rst_n;

    always_ff @(posedge clk) begin
      rst_n_before <= tile_rst_n[t];
      low <= tile_rst_n[t] ? '0 : low + 6'(low != '1);
    end

    always_comb begin
      if (cycle >= 6'(DELAY) && cycle < 6'(PIN_LOW)) begin
        assert (!tile_rst_n[t]);
      end
      if (cycle > 6'(DELAY) && tile_rst_n[t] && !rst_n_before) begin
        assert (low >= 6'(PIN_LOW));
      end
    end
  end

endmodule
