// Bound into the top, the monitor of runs, core resets and recovery traffic at the top's and the tiles' ports.
module restart_watch #(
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
  input logic [TILES-1:0]       step_go,
  input logic [TILES-1:0]       step_done,
  input logic [TILES-1:0]       step_error
);

  localparam logic [7:0] TILE_SPEED = 8'h0c;

  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // With +restart_observe every assertion goes off once the host sends its first beat, so that the bench runs on
  // past a tile's own check and the output shows what the fault does to the data.
  initial begin
    if ($test$plusargs("restart_observe")) begin
      @(posedge host_in_valid);
      $assertoff;
      $display("restart watch: assertions off from %0.3f ns", $realtime);
    end
  end

  // HOST STREAMS
  // The link side keeps its packet state through a core reset, and the cases cut no packet, so the header
  // trackers are never reset.
  bit         in_header = 1'b1;
  bit         out_header = 1'b1;
  logic [3:0] in_kind = '0;
  int         in_beat = 0;

  always @(posedge link_clk) begin
    logic [3:0] kind;
    logic [3:0] target;
    logic [7:0] address;
    if (host_in_valid && host_in_ready) begin
      kind = host_in_data[127:124];
      target = host_in_data[123:120];
      address = host_in_data[119:112];
      if (in_header) begin
        case (kind)
          4'd1: begin
            if (target != 4'd14 && address == TILE_SPEED) begin
              $display("restart watch: cycle %0d: host SPEED write to target %0d handed over", cycle, target);
            end
          end
          4'd2: if (host_in_data[111:104] == 8'd0) begin
            $display("restart watch: cycle %0d: host row write to target %0d, memory %0d, count %0d handed over",
                     cycle, target, address[1:0], host_in_data[95:80]);
          end
          4'd3: $display("restart watch: cycle %0d: host boundary packet handed over", cycle);
          4'd4: $display("restart watch: cycle %0d: host row read of target %0d, count %0d handed over", cycle,
                         target, host_in_data[95:80]);
          4'd5: $display("restart watch: cycle %0d: host register read of target %0d, address %h handed over",
                         cycle, target, address);
          default: ;
        endcase
      end
      // The first payload beat names the packet by its ghost speed of end 0.
      if (!in_header && in_kind == 4'd3 && in_beat == 1) begin
        $display("restart watch: cycle %0d: host boundary packet, end 0 speed %h", cycle, host_in_data[127:96]);
      end
      in_kind = in_header ? kind : in_kind;
      in_beat = in_header ? 1 : in_beat + 1;
      in_header = host_in_last;
    end
    if (host_out_valid && host_out_ready) begin
      kind = host_out_data[127:124];
      if (out_header) begin
        case (kind)
          4'd8: $display("restart watch: cycle %0d: end states of step %0d, dt %h, out", cycle, host_out_data[31:0],
                         host_out_data[63:32]);
          4'd9: $display("restart watch: cycle %0d: row data of target %0d out", cycle, host_out_data[123:120]);
          4'd10: $display("restart watch: cycle %0d: register data %h of target %0d, address %h out", cycle,
                          host_out_data[31:0], host_out_data[123:120], host_out_data[119:112]);
          4'd12: $display("restart watch: cycle %0d: error packet %h out", cycle, host_out_data[31:0]);
          default: ;
        endcase
      end
      out_header = host_out_last;
    end
  end

  // RUNS
  // Cycles from a sched_start pulse to the run's sched_done. A core reset ends the run that it cuts.
  longint bound = 0;
  int     run = 0;
  longint start_cycle = -1;
  bit     waiting = 1'b0;
  bit     done_before = 1'b0;
  bit     reset_before = 1'b1;
  int     issued [TILES];
  int     finished [TILES];

  initial begin
    void'($value$plusargs("restart_bound=%d", bound));
    $display("restart watch: bound %0d cycles from sched_start to sched_done", bound);
  end

  function automatic string stage_counts();
    string text;
    text = "";
    for (int t = 0; t < TILES; t++) begin
      text = {text, $sformatf("%s%0d/%0d", (t == 0) ? "" : " ", issued[t], finished[t])};
    end
    return text;
  endfunction

  always @(posedge core_clk) begin
    done_before <= sched_done;
    reset_before <= !core_rst_n;
    if (!core_rst_n && !reset_before) begin
      if (waiting) begin
        $display("restart watch: cycle %0d: core reset cuts run %0d, %0d cycles after sched_start", cycle, run,
                 cycle - start_cycle);
      end
      else begin
        $display("restart watch: cycle %0d: core reset, no run active", cycle);
      end
      waiting = 1'b0;
    end
    if (core_rst_n) begin
      if (sched_start) begin
        if (waiting) begin
          $display("restart watch: cycle %0d: sched_start during a run", cycle);
        end
        else begin
          $display("restart watch: cycle %0d: sched_start", cycle);
          run++;
          start_cycle = cycle;
          waiting = 1'b1;
          for (int t = 0; t < TILES; t++) begin
            issued[t] = 0;
            finished[t] = 0;
          end
        end
      end
      if (sched_done && !done_before) begin
        $display("restart watch: cycle %0d: run %0d: sched_done %0d cycles after sched_start", cycle, run,
                 cycle - start_cycle);
        waiting = 1'b0;
      end
      // A run past its bound has failed, so the simulation stops there rather than at the bench's watchdog.
      if (waiting && bound > 0 && cycle - start_cycle > bound) begin
        $display("restart watch: cycle %0d: run %0d: no sched_done within %0d cycles, stages issued/done %s", cycle,
                 run, bound, stage_counts());
        $finish;
      end
    end
  end

  // TILE PORTS
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic taken;
    logic error_before;

    assign taken = bus_valid[t] && (bus_tile[t] == 3'(t) || bus_tile[t] == 3'd7);

    always @(posedge core_clk) begin
      error_before <= step_error[t];
      if (core_rst_n) begin
        if (taken && bus_addr[t][15:14] == 2'd0 && bus_addr[t][7:0] == TILE_SPEED) begin
          $display("restart watch: cycle %0d: tile %0d: SPEED write at the pins", cycle, t);
        end
        if (step_go[t]) begin
          issued[t]++;
        end
        if (step_done[t]) begin
          finished[t]++;
          $display("restart watch: cycle %0d: tile %0d: step_done", cycle, t);
        end
        if (step_error[t] && !error_before) begin
          $display("restart watch: cycle %0d: tile %0d: step_error", cycle, t);
        end
      end
    end
  end

endmodule

bind fvs_top restart_watch u_restart_watch (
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
  .step_go       ({g_tile[5].u_tile.step_go, g_tile[4].u_tile.step_go, g_tile[3].u_tile.step_go,
                   g_tile[2].u_tile.step_go, g_tile[1].u_tile.step_go, g_tile[0].u_tile.step_go}),
  .step_done     ({g_tile[5].u_tile.step_done, g_tile[4].u_tile.step_done, g_tile[3].u_tile.step_done,
                   g_tile[2].u_tile.step_done, g_tile[1].u_tile.step_done, g_tile[0].u_tile.step_done}),
  .step_error    ({g_tile[5].u_tile.step_error, g_tile[4].u_tile.step_error, g_tile[3].u_tile.step_error,
                   g_tile[2].u_tile.step_error, g_tile[1].u_tile.step_error, g_tile[0].u_tile.step_error})
);
