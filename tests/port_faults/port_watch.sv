// Bound into the top, the monitor of runs, BIST and tile accesses at the top's and the tiles' ports.
module port_watch #(
  parameter int TILES = 6
) (
  input logic                   core_clk,
  input logic                   link_clk,
  input logic                   core_rst_n,
  input logic                   host_in_valid,
  input logic                   host_in_ready,
  input logic [127:0]           host_in_data,
  input logic                   host_in_last,
  input logic                   host_out_valid,
  input logic                   host_out_ready,
  input logic [127:0]           host_out_data,
  input logic                   host_out_last,
  input logic                   sched_start,
  input logic                   sched_done,
  input logic [TILES-1:0]       bus_valid,
  input logic [TILES-1:0][2:0]  bus_tile,
  input logic [TILES-1:0][15:0] bus_addr,
  input logic [TILES-1:0][63:0] bus_data,
  input logic [TILES-1:0]       step_go,
  input logic [TILES-1:0]       step_done,
  input logic [TILES-1:0]       step_error,
  input logic [TILES-1:0]       bist_start,
  input logic [TILES-1:0]       bist_done
);

  localparam logic [7:0] TILE_VIRUS_CYCLES = 8'h09;
  localparam logic [7:0] TILE_SPEED = 8'h0c;

  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // With +port_observe every assertion goes off once the host sends its first beat, so that the bench runs on
  // past a tile's own check and the output shows what the fault does to the data.
  initial begin
    if ($test$plusargs("port_observe")) begin
      @(posedge host_in_valid);
      $assertoff;
      $display("port watch: assertions off from %0.3f ns", $realtime);
    end
  end

  // HOST STREAMS
  bit in_header = 1'b1;
  bit out_header = 1'b1;

  always @(posedge link_clk) begin
    logic [3:0] kind;
    logic [3:0] target;
    logic [7:0] address;
    if (!core_rst_n) begin
      in_header = 1'b1;
      out_header = 1'b1;
    end
    else begin
      if (host_in_valid && host_in_ready) begin
        kind = host_in_data[127:124];
        target = host_in_data[123:120];
        address = host_in_data[119:112];
        if (in_header) begin
          case (kind)
            4'd1: begin
              if (target != 4'd14 && address == TILE_SPEED) begin
                $display("port watch: cycle %0d: host SPEED write to target %0d handed over", cycle, target);
              end
              if (target != 4'd14 && address == TILE_VIRUS_CYCLES) begin
                $display("port watch: cycle %0d: host VIRUS_CYCLES write %0d to target %0d handed over", cycle,
                         host_in_data[31:0], target);
              end
            end
            4'd2: $display("port watch: cycle %0d: host row write to target %0d, memory %0d, row %0d, count %0d handed over",
                           cycle, target, address[1:0], host_in_data[111:104], host_in_data[95:80]);
            4'd3: $display("port watch: cycle %0d: host boundary packet handed over", cycle);
            4'd4: $display("port watch: cycle %0d: host row read of target %0d, memory %0d, row %0d, count %0d handed over",
                           cycle, target, address[1:0], host_in_data[111:104], host_in_data[95:80]);
            4'd6: $display("port watch: cycle %0d: host BIST packet, immediate %0d, handed over", cycle,
                           host_in_data[31:0]);
            default: ;
          endcase
        end
        in_header = host_in_last;
      end
      if (host_out_valid && host_out_ready) begin
        kind = host_out_data[127:124];
        if (out_header) begin
          case (kind)
            4'd8: $display("port watch: cycle %0d: end states of step %0d out", cycle, host_out_data[31:0]);
            4'd9: $display("port watch: cycle %0d: row data of target %0d, row %0d, count %0d out", cycle,
                           host_out_data[123:120], host_out_data[111:104], host_out_data[95:80]);
            4'd11: $display("port watch: cycle %0d: BIST result %h out", cycle, host_out_data[31:0]);
            4'd12: $display("port watch: cycle %0d: error packet %h out", cycle, host_out_data[31:0]);
            default: ;
          endcase
        end
        out_header = host_out_last;
      end
    end
  end

  // RUNS
  // Cycles from a sched_start pulse to the run's sched_done, for every run
  longint bound = 0;
  int     run = 0;
  longint start_cycle = -1;
  bit     waiting = 1'b0;
  bit     done_before = 1'b0;

  initial begin
    void'($value$plusargs("port_bound=%d", bound));
    $display("port watch: bound %0d cycles from sched_start to sched_done", bound);
  end

  always @(posedge core_clk) begin
    done_before <= sched_done;
    if (core_rst_n) begin
      if (sched_start) begin
        if (waiting) begin
          $display("port watch: cycle %0d: sched_start during a run", cycle);
        end
        else begin
          $display("port watch: cycle %0d: sched_start", cycle);
          run++;
          start_cycle = cycle;
          waiting = 1'b1;
        end
      end
      if (sched_done && !done_before) begin
        $display("port watch: cycle %0d: run %0d: sched_done %0d cycles after sched_start", cycle, run,
                 cycle - start_cycle);
        waiting = 1'b0;
      end
      // A run past its bound has failed, so the simulation stops there rather than at the bench's watchdog.
      if (waiting && bound > 0 && cycle - start_cycle > bound) begin
        $display("port watch: cycle %0d: run %0d: no sched_done within %0d cycles", cycle, run, bound);
        $finish;
      end
    end
  end

  // TILE PORTS
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic   taken;
    logic   error_before;
    logic   done_flag_before;
    longint bist_cycle = -1;
    longint row_cycle = -1000;
    int     row_last = -2;
    int     memory_last = -1;
    int     stages = 0;

    assign taken = bus_valid[t] && (bus_tile[t] == 3'(t) || bus_tile[t] == 3'd7);

    always @(posedge core_clk) begin
      error_before <= step_error[t];
      done_flag_before <= bist_done[t];
      if (core_rst_n) begin
        if (taken && bus_addr[t][15:14] == 2'd0 && bus_addr[t][7:0] == TILE_SPEED) begin
          $display("port watch: cycle %0d: tile %0d: SPEED write at the pins", cycle, t);
        end
        if (taken && bus_addr[t][15:14] == 2'd0 && bus_addr[t][7:0] == TILE_VIRUS_CYCLES) begin
          $display("port watch: cycle %0d: tile %0d: VIRUS_CYCLES write %0d at the pins", cycle, t,
                   bus_data[t][31:0]);
        end

        // A burst of rows is reported at its first row.
        if (taken && bus_addr[t][15:14] == 2'd1 && bus_addr[t][0]) begin
          if (!(bus_addr[t][13:12] == memory_last && bus_addr[t][11:4] == row_last + 1 && cycle - row_cycle < 64)) begin
            $display("port watch: cycle %0d: tile %0d: row write, memory %0d, from row %0d at the pins", cycle, t,
                     bus_addr[t][13:12], bus_addr[t][11:4]);
          end
          memory_last = bus_addr[t][13:12];
          row_last = bus_addr[t][11:4];
          row_cycle = cycle;
        end

        if (step_go[t]) begin
          $display("port watch: cycle %0d: tile %0d: step_go", cycle, t);
        end
        if (step_done[t]) begin
          stages++;
          $display("port watch: cycle %0d: tile %0d: step_done %0d", cycle, t, stages);
        end
        if (step_error[t] && !error_before) begin
          $display("port watch: cycle %0d: tile %0d: step_error", cycle, t);
        end
        if (bist_start[t]) begin
          bist_cycle = cycle;
          $display("port watch: cycle %0d: tile %0d: bist_start", cycle, t);
        end
        if (bist_done[t] && !done_flag_before && bist_cycle >= 0) begin
          $display("port watch: cycle %0d: tile %0d: bist_done %0d cycles after bist_start", cycle, t,
                   cycle - bist_cycle);
        end
      end
    end
  end

endmodule

bind fvs_top port_watch u_port_watch (
  .core_clk      (core_clk),
  .link_clk      (link_clk),
  .core_rst_n    (core_rst_n),
  .host_in_valid (host_in_valid),
  .host_in_ready (host_in_ready),
  .host_in_data  (host_in_data),
  .host_in_last  (host_in_last),
  .host_out_valid(host_out_valid),
  .host_out_ready(host_out_ready),
  .host_out_data (host_out_data),
  .host_out_last (host_out_last),
  .sched_start   (sched_start),
  .sched_done    (sched_done),
  .bus_valid     ({g_tile[5].u_tile.bus_in_valid, g_tile[4].u_tile.bus_in_valid, g_tile[3].u_tile.bus_in_valid,
                   g_tile[2].u_tile.bus_in_valid, g_tile[1].u_tile.bus_in_valid, g_tile[0].u_tile.bus_in_valid}),
  .bus_tile      ({g_tile[5].u_tile.bus_in_tile, g_tile[4].u_tile.bus_in_tile, g_tile[3].u_tile.bus_in_tile,
                   g_tile[2].u_tile.bus_in_tile, g_tile[1].u_tile.bus_in_tile, g_tile[0].u_tile.bus_in_tile}),
  .bus_addr      ({g_tile[5].u_tile.bus_in_addr, g_tile[4].u_tile.bus_in_addr, g_tile[3].u_tile.bus_in_addr,
                   g_tile[2].u_tile.bus_in_addr, g_tile[1].u_tile.bus_in_addr, g_tile[0].u_tile.bus_in_addr}),
  .bus_data      ({g_tile[5].u_tile.bus_in_data, g_tile[4].u_tile.bus_in_data, g_tile[3].u_tile.bus_in_data,
                   g_tile[2].u_tile.bus_in_data, g_tile[1].u_tile.bus_in_data, g_tile[0].u_tile.bus_in_data}),
  .step_go       ({g_tile[5].u_tile.step_go, g_tile[4].u_tile.step_go, g_tile[3].u_tile.step_go,
                   g_tile[2].u_tile.step_go, g_tile[1].u_tile.step_go, g_tile[0].u_tile.step_go}),
  .step_done     ({g_tile[5].u_tile.step_done, g_tile[4].u_tile.step_done, g_tile[3].u_tile.step_done,
                   g_tile[2].u_tile.step_done, g_tile[1].u_tile.step_done, g_tile[0].u_tile.step_done}),
  .step_error    ({g_tile[5].u_tile.step_error, g_tile[4].u_tile.step_error, g_tile[3].u_tile.step_error,
                   g_tile[2].u_tile.step_error, g_tile[1].u_tile.step_error, g_tile[0].u_tile.step_error}),
  .bist_start    ({g_tile[5].u_tile.bist_start, g_tile[4].u_tile.bist_start, g_tile[3].u_tile.bist_start,
                   g_tile[2].u_tile.bist_start, g_tile[1].u_tile.bist_start, g_tile[0].u_tile.bist_start}),
  .bist_done     ({g_tile[5].u_tile.bist_done, g_tile[4].u_tile.bist_done, g_tile[3].u_tile.bist_done,
                   g_tile[2].u_tile.bist_done, g_tile[1].u_tile.bist_done, g_tile[0].u_tile.bist_done})
);
