// Reports, with core cycle numbers, how SPEED writes and BIST starts meet at every tile's pins.
module hazard_watch #(
  parameter int TILES = 6
) (
  input logic                   core_clk,
  input logic                   core_reset_n,
  input logic                   bist_request,
  input logic                   bist_virus,
  input logic                   bist_start,
  input logic                   result_valid,
  input logic [127:0]           result_data,
  input logic                   result_ready,
  input logic [TILES-1:0]       bus_valid,
  input logic [TILES-1:0][2:0]  bus_tile,
  input logic [TILES-1:0][15:0] bus_addr,
  input logic [TILES-1:0]       tile_reset_n,
  input logic [TILES-1:0]       speed_start,
  input logic [TILES-1:0]       status_busy,
  input logic [TILES-1:0]       bist_active,
  input logic [TILES-1:0]       write_ignored,
  input logic [TILES-1:0]       wave_valid,
  input logic [TILES-1:0][31:0] wave
);

  localparam logic [7:0] TILE_SPEED = 8'h0c;
  localparam logic [2:0] TILE_ALL = 3'd7;

  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // The bench switches every assertion on after its first reset. With +hazard_assertions_off they go off again
  // once the host sends its first beat, so that the run goes on past the tile's own check and shows what follows.
  initial begin
    if ($test$plusargs("hazard_assertions_off")) begin
      @(posedge fvs_tb.host_in_valid);
      $assertoff;
      $display("hazard watch: assertions off from %0.3f ns", $realtime);
    end
  end

  // DECODER AND CONTROLLER
  longint request_cycle = -1;

  always @(posedge core_clk) begin
    if (core_reset_n && bist_request) begin
      request_cycle <= cycle;
      $display("hazard watch: cycle %0d: BIST packet dispatched (%s)", cycle, bist_virus ? "virus" : "March");
    end
    if (core_reset_n && result_valid && result_ready) begin
      $display("hazard watch: cycle %0d: BIST result %h", cycle, result_data[31:0]);
    end
  end

  // TILE PINS
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic   speed_write;
    logic   busy_before;
    logic   active_before;
    logic   both_before;
    longint speed_cycle = -1;
    string  last_write;
    string  pass;

    assign speed_write = bus_valid[t] && (bus_tile[t] == 3'(t) || bus_tile[t] == TILE_ALL)
                         && bus_addr[t][15:14] == 2'd0 && bus_addr[t][7:0] == TILE_SPEED;

    always @(posedge core_clk) begin
      busy_before <= status_busy[t];
      active_before <= bist_active[t];
      both_before <= status_busy[t] && bist_active[t];
      if (tile_reset_n[t]) begin
        if (speed_write) begin
          speed_cycle <= cycle;
          $display("hazard watch: cycle %0d: tile %0d: SPEED write at the pins", cycle, t);
        end
        if (bist_start) begin
          if (speed_write) begin
            last_write = "in the same cycle";
          end else if (speed_cycle < 0) begin
            last_write = "never";
          end else begin
            last_write = $sformatf("%0d cycles before", cycle - speed_cycle);
          end
          pass = status_busy[t] ? "running" : "idle";
          $display("hazard watch: cycle %0d: tile %0d: bist_start, SPEED write %s, speed pass %s", cycle, t,
                   last_write, pass);
        end
        if (speed_start[t] && bist_active[t]) begin
          $display("hazard watch: cycle %0d: tile %0d: speed_start during MBIST", cycle, t);
        end
        else if (speed_start[t]) begin
          $display("hazard watch: cycle %0d: tile %0d: speed_start", cycle, t);
        end
        if (status_busy[t] != busy_before) begin
          $display("hazard watch: cycle %0d: tile %0d: busy %0d", cycle, t, status_busy[t]);
        end
        if (bist_active[t] != active_before) begin
          $display("hazard watch: cycle %0d: tile %0d: MBIST active %0d", cycle, t, bist_active[t]);
        end
        if (status_busy[t] && bist_active[t] && !both_before) begin
          $display("hazard watch: cycle %0d: tile %0d: TWO MASTERS, speed pass and MBIST together", cycle, t);
        end
        if (wave_valid[t]) begin
          $display("hazard watch: cycle %0d: tile %0d: wave speed %h", cycle, t, wave[t]);
        end
        if (write_ignored[t]) begin
          $display("hazard watch: cycle %0d: tile %0d: REGISTER WRITE IGNORED, address %h", cycle, t,
                   bus_addr[t][7:0]);
        end
      end
    end
  end

endmodule

bind fvs_top hazard_watch u_hazard_watch (
  .core_clk     (core_clk),
  .core_reset_n (core_reset_n),
  .bist_request (bist_request),
  .bist_virus   (bist_virus),
  .bist_start   (bist_start),
  .result_valid (packet_valid[SOURCE_BIST]),
  .result_data  (packet_data[SOURCE_BIST]),
  .result_ready (packet_ready[SOURCE_BIST]),
  .bus_valid    (tile_bus_in_valid),
  .bus_tile     (tile_bus_in_tile),
  .bus_addr     (tile_bus_in_addr),
  .tile_reset_n (tile_reset_n),
  .speed_start  ({g_tile[5].u_tile.speed_start, g_tile[4].u_tile.speed_start, g_tile[3].u_tile.speed_start,
                  g_tile[2].u_tile.speed_start, g_tile[1].u_tile.speed_start, g_tile[0].u_tile.speed_start}),
  .status_busy  ({g_tile[5].u_tile.status_busy, g_tile[4].u_tile.status_busy, g_tile[3].u_tile.status_busy,
                  g_tile[2].u_tile.status_busy, g_tile[1].u_tile.status_busy, g_tile[0].u_tile.status_busy}),
  .bist_active  ({g_tile[5].u_tile.bist_active, g_tile[4].u_tile.bist_active, g_tile[3].u_tile.bist_active,
                  g_tile[2].u_tile.bist_active, g_tile[1].u_tile.bist_active, g_tile[0].u_tile.bist_active}),
  .write_ignored({g_tile[5].u_tile.u_port.register_write & ~g_tile[5].u_tile.u_port.host_allowed,
                  g_tile[4].u_tile.u_port.register_write & ~g_tile[4].u_tile.u_port.host_allowed,
                  g_tile[3].u_tile.u_port.register_write & ~g_tile[3].u_tile.u_port.host_allowed,
                  g_tile[2].u_tile.u_port.register_write & ~g_tile[2].u_tile.u_port.host_allowed,
                  g_tile[1].u_tile.u_port.register_write & ~g_tile[1].u_tile.u_port.host_allowed,
                  g_tile[0].u_tile.u_port.register_write & ~g_tile[0].u_tile.u_port.host_allowed}),
  .wave_valid   (tile_cfl_valid),
  .wave         (tile_cfl_wave)
);
