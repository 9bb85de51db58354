// Bound into the top, the monitor of host STEPS writes, run ends and the tiles' busy flags.
module steps_watch #(
  parameter int TILES = 6
) (
  input logic             core_clk,
  input logic             core_reset_n,
  input logic             sched_start,
  input logic             sched_done,
  input logic             run_start,
  input logic             run_active,
  input logic             top_write,
  input logic [7:0]       top_address,
  input logic [31:0]      top_value,
  input logic             tile_write_done,
  input logic [15:0]      steps,
  input logic [15:0]      step_count,
  input logic [16:0]      stages_issued,
  input logic [16:0]      stages_finished,
  input logic [TILES-1:0] status_busy,
  input logic [TILES-1:0] stage_done,
  input logic [TILES-1:0] write_ignored,
  input logic [TILES-1:0][15:0] bus_addr      // as the tile port registers it
);

  localparam logic [7:0] TOP_STEPS = 8'h02;
  localparam logic [7:0] TILE_SPEED = 8'h0c;

  longint cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // BOUNDS
  // Cycles from sched_start to sched_done for the first run and for every later one.
  longint first_bound = 0;
  longint later_bound = 0;

  initial begin
    void'($value$plusargs("steps_write_bound_1=%d", first_bound));
    void'($value$plusargs("steps_write_bound_2=%d", later_bound));
    $display("steps watch: bounds %0d cycles for the first run, %0d for later runs", first_bound, later_bound);
  end

  // With +steps_write_observe every assertion goes off at the first sched_done, so that the bench runs on past a
  // tile's own check and shows what the second run does.
  initial begin
    if ($test$plusargs("steps_write_observe")) begin
      do @(posedge core_clk); while (!(core_reset_n && sched_done));
      $assertoff;
      $display("steps watch: assertions off from %0.3f ns", $realtime);
    end
  end

  function automatic string tile_list(logic [TILES-1:0] flags);
    string text;
    text = "";
    for (int t = 0; t < TILES; t++) begin
      if (flags[t]) begin
        text = (text == "") ? $sformatf("%0d", t) : $sformatf("%s,%0d", text, t);
      end
    end
    return (text == "") ? "none" : text;
  endfunction

  // RUNS
  int     run = 0;
  longint start_cycle = -1;
  longint done_cycle = -1;
  longint bound = 0;
  bit     waiting = 1'b0;
  bit     overdue = 1'b0;
  logic [15:0]      count_before = '0;
  logic [TILES-1:0] busy_before = '0;

  always @(posedge core_clk) begin
    busy_before <= status_busy;
    count_before <= step_count;
    if (core_reset_n) begin
      if (sched_start) begin
        start_cycle = cycle;
        $display("steps watch: cycle %0d (%0.3f ns): sched_start, STEPS %0d", cycle, $realtime, steps);
      end
      if (run_start) begin
        run++;
        bound = (run == 1) ? first_bound : later_bound;
        waiting = 1'b1;
        overdue = 1'b0;
        $display("steps watch: cycle %0d (%0.3f ns): run %0d begins, STEPS %0d", cycle, $realtime, run, steps);
      end
      if (run_active && step_count != count_before) begin
        $display("steps watch: cycle %0d (%0.3f ns): run %0d: STEP_COUNT %0d, stages issued %0d, finished %0d",
                 cycle, $realtime, run, step_count, stages_issued, stages_finished);
      end
      if (top_write && top_address == TOP_STEPS) begin
        $display("steps watch: cycle %0d (%0.3f ns): STEPS write %0d, %s, STEP_COUNT %0d, stages issued %0d, finished %0d",
                 cycle, $realtime, top_value[15:0], run_active ? $sformatf("run %0d active", run) : "no run active",
                 step_count, stages_issued, stages_finished);
      end
      if (tile_write_done && top_address == TILE_SPEED) begin
        $display("steps watch: cycle %0d (%0.3f ns): host SPEED write, busy tiles %s", cycle, $realtime,
                 tile_list(status_busy));
      end
      if (sched_done) begin
        done_cycle = cycle;
        waiting = 1'b0;
        $display("steps watch: cycle %0d (%0.3f ns): run %0d: sched_done %0d cycles after sched_start, STEP_COUNT %0d, STEPS %0d, stages issued %0d, finished %0d, busy tiles %s",
                 cycle, $realtime, run, cycle - start_cycle, step_count, steps, stages_issued, stages_finished,
                 tile_list(status_busy));
      end
      if (waiting && !overdue && bound > 0 && cycle - start_cycle > bound) begin
        overdue = 1'b1;
        $display("steps watch: cycle %0d (%0.3f ns): run %0d: no sched_done within %0d cycles, STEP_COUNT %0d, STEPS %0d, stages issued %0d, finished %0d, busy tiles %s",
                 cycle, $realtime, run, bound, step_count, steps, stages_issued, stages_finished,
                 tile_list(status_busy));
      end
    end
  end

  // TILES OUTSIDE A RUN
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    always @(posedge core_clk) begin
      if (core_reset_n && !run_active && done_cycle >= 0) begin
        if (stage_done[t]) begin
          $display("steps watch: cycle %0d (%0.3f ns): tile %0d: step_done %0d cycles after sched_done", cycle,
                   $realtime, t, cycle - done_cycle);
        end
        if (status_busy[t] != busy_before[t]) begin
          $display("steps watch: cycle %0d (%0.3f ns): tile %0d: busy %0d, %0d cycles after sched_done", cycle,
                   $realtime, t, status_busy[t], cycle - done_cycle);
        end
      end
      if (core_reset_n && write_ignored[t]) begin
        $display("steps watch: cycle %0d (%0.3f ns): tile %0d: REGISTER WRITE IGNORED, address %h", cycle,
                 $realtime, t, bus_addr[t][7:0]);
      end
    end
  end

endmodule

bind fvs_top steps_watch u_steps_watch (
  .core_clk        (core_clk),
  .core_reset_n    (core_reset_n),
  .sched_start     (sched_start),
  .sched_done      (sched_done),
  .run_start       (run_start),
  .run_active      (run_active),
  .top_write       (top_write),
  .top_address     (top_address),
  .top_value       (top_value),
  .tile_write_done (tile_write_done),
  .steps           (steps),
  .step_count      (step_count),
  .stages_issued   (u_sequencer.goes),
  .stages_finished (u_sequencer.done_all),
  .status_busy     ({g_tile[5].u_tile.status_busy, g_tile[4].u_tile.status_busy, g_tile[3].u_tile.status_busy,
                     g_tile[2].u_tile.status_busy, g_tile[1].u_tile.status_busy, g_tile[0].u_tile.status_busy}),
  .stage_done      (tile_step_done),
  .write_ignored   ({g_tile[5].u_tile.u_port.register_write & ~g_tile[5].u_tile.u_port.host_allowed,
                     g_tile[4].u_tile.u_port.register_write & ~g_tile[4].u_tile.u_port.host_allowed,
                     g_tile[3].u_tile.u_port.register_write & ~g_tile[3].u_tile.u_port.host_allowed,
                     g_tile[2].u_tile.u_port.register_write & ~g_tile[2].u_tile.u_port.host_allowed,
                     g_tile[1].u_tile.u_port.register_write & ~g_tile[1].u_tile.u_port.host_allowed,
                     g_tile[0].u_tile.u_port.register_write & ~g_tile[0].u_tile.u_port.host_allowed}),
  .bus_addr        ({g_tile[5].u_tile.u_port.bus_addr_q, g_tile[4].u_tile.u_port.bus_addr_q,
                     g_tile[3].u_tile.u_port.bus_addr_q, g_tile[2].u_tile.u_port.bus_addr_q,
                     g_tile[1].u_tile.u_port.bus_addr_q, g_tile[0].u_tile.u_port.bus_addr_q})
);
