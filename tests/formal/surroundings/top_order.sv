// At every tile's pins the stages come in step order, which starts again at a core reset or a SPEED write.
module top_order_proof #(
  parameter bit INVARIANT = 1'b1              // the induction's invariant, not needed from power-up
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

  // RUN CONTROL
  typedef enum logic [2:0] {
    IDLE,
    SPEED_WRITE,
    SPEED_WAIT,
    RUN,
    FINISH
  } state_t;

  localparam logic [3:0] TILE_WRITE = 4'd2;
  localparam logic [3:0] HEAD = 4'd0;

  logic [2:0]  state;
  logic [16:0] goes;
  logic        stepping;
  logic        issuing;
  logic        clean;

  assign state = u_top.u_sequencer.state;
  assign goes = u_top.u_sequencer.goes;
  assign stepping = u_top.u_sequencer.stepping;
  assign issuing = stepping && (state == RUN || state == FINISH);

  // Ten cycles of the pin low reset every register below.
  assign clean = u_pins.pin_low >= 6'd10;

  always_comb begin
    if (INVARIANT && clean) begin
      assert (state == IDLE && goes == '0 && !stepping && !u_top.u_sequencer.begin_run);
      assert (u_top.station_go == '0 && u_top.station_in_valid == '0 && u_top.u_decode.state == HEAD);
    end
    if (INVARIANT && settled) begin
      if (state != IDLE || u_top.u_sequencer.begin_run) begin
        assert (u_top.u_decode.state != TILE_WRITE || u_top.u_decode.head_address != 8'h0c);
      end
      if (state == SPEED_WRITE) begin
        assert (goes == '0 && !stepping);
      end
    end
  end

  // TILES
  // The order is kept as the parity proof keeps it, except that every SPEED write that reaches the port register
  // starts it again, whether the tile takes the write or not. Stage 1 of a step also has the other parity than the
  // step before it, unless the order has started again since.
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic rst_n;
    logic reset_seen;
    logic speed_start;
    logic step_go;
    logic step_stage;
    logic step_parity;
    logic second_due;
    logic second_parity;
    logic fresh;
    logic due;

    top_port_view #(.TILE(t)) u_view (
      .clk, .settled, .tile_reset_n(u_top.tile_reset_n[t]), .bus_valid(u_top.tile_bus_in_valid[t]),
      .bus_tile(u_top.tile_bus_in_tile[t]), .bus_addr(u_top.tile_bus_in_addr[t]), .rst_n, .reset_seen,
      .speed_write(), .speed_start, .speed_next()
    );

    assign step_go = u_top.tile_step_go[t];
    assign step_stage = u_top.tile_step_stage[t];
    assign step_parity = u_top.tile_step_parity[t];
    assign due = second_due && !speed_start;

    always_ff @(posedge clk) begin
      if (!reset_seen || !rst_n) begin
        second_due <= 1'b0;
        fresh <= 1'b1;
      end else if (step_go) begin
        second_due <= !step_stage;
        second_parity <= step_parity;
        fresh <= 1'b0;
      end else if (speed_start) begin
        second_due <= 1'b0;
        fresh <= 1'b1;
      end
    end

    // INVARIANT
    // Everything on its way to the tile is taken in the order in which it will land. A stage in go register k
    // (0 is the sequencer's, k the output of station k - 1) reaches the pins in COLUMN + 1 - k cycles, and a SPEED
    // write in bus register k (0 is the arbiter's) reaches the port's speed_start in COLUMN + 3 - k. A SPEED write
    // that lands with a stage is taken first, as the monitor takes it. The monitor, run through all of it, must
    // accept every stage and then agree with the sequencer's next stage.
    localparam int COLUMN = t % 3;
    localparam int LAST = COLUMN + 3;

    logic [LAST:0] go_lands;
    logic [LAST:0] stage_lands;
    logic [LAST:0] parity_lands;
    logic [LAST:0] speed_lands;
    logic          chain_ok;
    logic          end_due;
    logic          end_parity;
    logic          end_fresh;
    logic          due_now;

    always_comb begin
      go_lands = '0;
      stage_lands = '0;
      parity_lands = '0;
      speed_lands = '0;
      for (int k = 0; k <= COLUMN + 1; k++) begin
        go_lands[COLUMN+1-k] = u_top.station_go[k];
        stage_lands[COLUMN+1-k] = u_top.station_stage[k];
        parity_lands[COLUMN+1-k] = u_top.station_parity[k];
        speed_lands[COLUMN+3-k] = u_top.station_in_valid[k] && (u_top.station_in_tile[k] == 3'(t) ||
                                  u_top.station_in_tile[k] == 3'd7) && u_top.station_in_addr[k][15:14] == 2'd0 &&
                                  u_top.station_in_addr[k][7:0] == 8'h0c;
      end
      speed_lands[1] = u_view.speed_next;
      speed_lands[0] = speed_start;

      chain_ok = 1'b1;
      end_due = second_due;
      end_parity = second_parity;
      end_fresh = fresh;
      for (int time_left = 0; time_left <= LAST; time_left++) begin
        due_now = end_due && !speed_lands[time_left];
        if (go_lands[time_left]) begin
          chain_ok &= stage_lands[time_left] == due_now;
          if (due_now) begin
            chain_ok &= parity_lands[time_left] == end_parity;
          end else if (!end_fresh && !speed_lands[time_left]) begin
            chain_ok &= parity_lands[time_left] != end_parity;
          end
          end_due = !stage_lands[time_left];
          end_parity = parity_lands[time_left];
          end_fresh = 1'b0;
        end else if (speed_lands[time_left]) begin
          end_due = 1'b0;
          end_fresh = 1'b1;
        end
      end
    end

    // A tile in reset has nothing on its way and a sequencer that has issued nothing.
    always_comb begin
      if (INVARIANT && clean) begin
        assert (!rst_n && !u_view.speed_next && !speed_start);
        if (u_pins.cycle >= 6'd9) begin
          assert (reset_seen);
        end
      end
      if (INVARIANT && settled && !rst_n) begin
        assert (go_lands == '0 && goes == '0 && !stepping && (state == IDLE || state == SPEED_WRITE));
      end
      if (INVARIANT && reset_seen) begin
        assert (chain_ok);
        if (state == SPEED_WAIT || (state == RUN && !stepping)) begin
          assert (goes == '0 && end_fresh && !end_due);
        end
        if (issuing) begin
          assert (end_due == goes[0]);
          if (goes[0]) begin
            assert (end_parity == goes[1]);
          end else if (!end_fresh) begin
            assert (end_parity != goes[1]);
          end
        end
      end
    end

    always_comb begin
      if (reset_seen && step_go) begin
        assert (step_stage == due);
        if (due) begin
          assert (step_parity == second_parity);
        end else if (!fresh && !speed_start) begin
          assert (step_parity != second_parity);
        end
      end
    end
  end

endmodule
