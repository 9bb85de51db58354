// No stage reaches a tile's port register in the cycle in which a SPEED write reaches it, at every tile.
module top_speed_gap_proof (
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

  logic settled;

  top_pins u_pins (.clk, .core_rst_n, .test_mode, .settled);

  // TILES
  // The port's speed_start and go_valid registers, rebuilt from the pins of each tile. The write counts whether
  // or not the tile takes it.
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic rst_n;
    logic reset_seen;
    logic speed_start;
    logic go_valid;

    top_port_view #(.TILE(t)) u_view (
      .clk, .settled, .tile_reset_n(u_top.tile_reset_n[t]), .bus_valid(u_top.tile_bus_in_valid[t]),
      .bus_tile(u_top.tile_bus_in_tile[t]), .bus_addr(u_top.tile_bus_in_addr[t]), .rst_n, .reset_seen,
      .speed_write(), .speed_start, .speed_next()
    );

    always_ff @(posedge clk) begin
      go_valid <= rst_n && u_top.tile_step_go[t];
    end

    always_comb begin
      if (reset_seen) begin
        assert (!(speed_start && go_valid));
      end
    end
  end

endmodule
