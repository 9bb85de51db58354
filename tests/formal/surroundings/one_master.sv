// BIST never runs beside a stage or a speed pass of the tile, for a top that keeps to the tile's start rules.
module one_master_proof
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
  logic bist_active;
  logic running;
  logic speed_next;
  logic status_busy;

  assign rst_n = u_tile.rst_n;
  assign bist_active = u_tile.bist_active;
  assign running = u_tile.u_seq.running;
  assign speed_next = u_tile.u_seq.speed_next;
  assign status_busy = u_tile.status_busy;

  // START IN RESET
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // TOP
  // A SPEED write (register 0x0c) at the tile's bus port, for this tile or for all.
  logic speed_write;
  logic [1:0] speed_writes;
  logic go_before;
  logic done_before;
  logic bist_open;

  assign speed_write = bus_in_valid && (bus_in_tile == tile_id || bus_in_tile == 3'd7) && bus_in_addr[15:14] == 2'd0 &&
                       bus_in_addr[7:0] == 8'h0c;

  always_ff @(posedge clk) begin
    speed_writes <= {speed_writes[0], speed_write};
    go_before <= step_go;
    done_before <= bist_done;
    if (!started || !rst_n) begin
      bist_open <= 1'b0;
    end else if (bist_start) begin
      bist_open <= 1'b1;
    end else if (bist_done && !done_before) begin
      bist_open <= 1'b0;
    end
  end

  // BIST starts on an idle tile once the last one has ended, with no step or SPEED write just ahead of it, and no
  // step comes until the tile's bist_done rises.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      if (bist_start) begin
        assume (!bist_open && !status_busy && !speed_write && speed_writes == '0 && !step_go && !go_before);
      end
      if (bist_open) begin
        assume (!step_go);
      end
    end
  end

  // PROPERTY, WITH THE SPEED PASS AS THE MONITOR SEES IT
  logic speed_model;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      speed_model <= 1'b0;
    end else begin
      speed_model <= speed_next;
    end
  end

  // The virus pattern, which the lanes take from the virus register, stays inside BIST too.
  logic virus;

  assign virus = u_tile.virus;

  always_comb begin
    if (started) begin
      assert (!(bist_active && (running || speed_model)));
      assert (!(virus && status_busy));
    end
  end

endmodule
