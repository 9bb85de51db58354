// At every tile's pins a memory test starts only as the one-master proof assumes, and no stage comes during it.
module top_bist_proof #(
  parameter int RULE = 0,                     // 0: after the last test, 1: apart from SPEED writes, 2: from stages
  parameter int DONE_MODEL = 0                // 1: a tile's step_done only ends a stage or a speed pass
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

  logic settled;

  top_pins u_pins (.clk, .core_rst_n, .test_mode, .settled);

  logic bist_start;

  assign bist_start = u_top.bist_start;

  // HOST RULE
  // With the tile model the host writes STEPS only between runs. The register unit is cut, so its steps output is
  // free, and a change during a run can end the run while a stage is still on its way to the tiles.
  logic [15:0] steps_before;
  logic        run_before;

  always_ff @(posedge clk) begin
    steps_before <= u_top.steps;
    run_before <= u_top.run_active;
  end

  always_comb begin
    if (DONE_MODEL == 1 && settled && run_before && u_top.run_active) begin
      assume (u_top.steps == steps_before);
    end
  end

  // TILES
  // A test is open from bist_start until the tile's bist_done rises, or until the tile's reset.
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic       rst_n;
    logic       reset_seen;
    logic       speed_write;
    logic [1:0] speed_writes;
    logic       step_go;
    logic       go_before;
    logic       bist_done;
    logic       done_before;
    logic       bist_open;
    logic       speed_start;
    logic       step_done;
    logic       pass_open;
    logic [1:0] stages_open;
    logic       rst_before;

    top_port_view #(.TILE(t)) u_view (
      .clk, .settled, .tile_reset_n(u_top.tile_reset_n[t]), .bus_valid(u_top.tile_bus_in_valid[t]),
      .bus_tile(u_top.tile_bus_in_tile[t]), .bus_addr(u_top.tile_bus_in_addr[t]), .rst_n, .reset_seen,
      .speed_write, .speed_start, .speed_next()
    );

    // DONE MODEL
    // A stage is open from its step_go at the pins, a speed pass from the port's speed_start register, each until a
    // step_done, which ends the oldest open stage first. A SPEED write that comes while a pass or a stage is open
    // opens a pass too, which allows more dones than the tile gives. step_done is a port register that the tile's
    // reset clears. Not proved of the tile.
    assign step_done = u_top.tile_step_done[t];

    always_ff @(posedge clk) begin
      rst_before <= rst_n;
      if (!reset_seen || !rst_n) begin
        pass_open <= 1'b0;
        stages_open <= 2'd0;
      end else begin
        stages_open <= stages_open + 2'(step_go && stages_open != 2'd3) - 2'(step_done && stages_open != 2'd0);
        if (speed_start) begin
          pass_open <= 1'b1;
        end else if (step_done && stages_open == 2'd0) begin
          pass_open <= 1'b0;
        end
      end
    end

    always_comb begin
      if (DONE_MODEL == 1 && reset_seen && step_done) begin
        assume (rst_before);
        if (rst_n) begin
          assume (pass_open || stages_open != 2'd0);
        end
      end
    end

    assign step_go = u_top.tile_step_go[t];
    assign bist_done = u_top.tile_bist_done[t];

    always_ff @(posedge clk) begin
      speed_writes <= {speed_writes[0], speed_write};
      go_before <= step_go;
      done_before <= bist_done;
      if (!reset_seen || !rst_n) begin
        bist_open <= 1'b0;
      end else if (bist_start) begin
        bist_open <= 1'b1;
      end else if (bist_done && !done_before) begin
        bist_open <= 1'b0;
      end
    end

    // The tile's bist_done rises only inside a test, which tile_bist_done proves of the tile.
    always_comb begin
      if (reset_seen && bist_done && !done_before) begin
        assume (bist_open);
      end
    end

    always_comb begin
      if (reset_seen && bist_start) begin
        if (RULE == 0) begin
          assert (!bist_open);
        end
        if (RULE == 1) begin
          assert (!speed_write && speed_writes == '0);
        end
        if (RULE == 2) begin
          assert (!step_go && !go_before);
        end
      end
      if (reset_seen && bist_open && RULE == 2) begin
        assert (!step_go);
      end
    end
  end

endmodule
