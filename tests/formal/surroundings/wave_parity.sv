// Within an open step every wave that a lane counts carries one parity, for a top that issues stages in order.
module wave_parity_proof
  import fvs_pkg::*;
  import lane_rom_pkg::*;
  import tile_seq_pkg::*;
#(
  parameter bit SPEED_CLEARS = 1'b0           // from release 1.1 a speed pass on an idle tile ends an open step
) (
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
  input logic [3:0]  scan_in
);

  // The order below follows one lane, which is what the schedule ROM is generated for.
  if (LANES != 1) begin : g_lanes
    $fatal(1, "the wave parity proof is written for LANES = 1");
  end

  fvs_tile u_tile (
    .core_clk(clk), .core_rst_n, .tile_id, .bus_in_valid, .bus_in_tile, .bus_in_addr, .bus_in_data,
    .bus_out_valid(), .bus_out_tag(), .bus_out_data(), .step_go, .step_stage, .step_parity, .step_dt_valid,
    .step_dt, .step_done(), .step_error(), .cfl_valid(), .cfl_wave(), .bist_start, .bist_mode, .bist_done(),
    .bist_fail(), .scan_en, .test_mode(1'b0), .scan_in, .scan_out()
  );

  logic       rst_n;
  logic       advance;
  logic [4:0] frame_cycle;
  logic       speed_clear;
  logic       wave_valid;
  logic       wave_end;
  logic       wave_parity;
  logic       wave_stage;

  assign rst_n = u_tile.rst_n;
  assign advance = u_tile.advance;
  assign frame_cycle = u_tile.frame_cycle;
  assign speed_clear = SPEED_CLEARS && u_tile.speed_start && !u_tile.status_busy;
  assign wave_valid = u_tile.lane_wave_valid[0];
  assign wave_end = u_tile.lane_wave_end[0];
  assign wave_parity = u_tile.lane_wave_parity[0];
  assign wave_stage = u_tile.lane_wave_stage[0];

  // RESETS
  // The tile starts in a reset of two cycles, and every later reset lasts two cycles at least.
  logic started = 1'b0;
  logic reset_seen = 1'b0;
  logic rst_n_before;
  logic reset_cut;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_seen <= started;
    rst_n_before <= rst_n;
    reset_cut <= !rst_n && rst_n_before;
  end

  // STAGE ORDER AT THE PORT
  // Stage 1 and stage 2 of a step alternate, and stage 2 has the parity of the stage 1 before it. A core reset,
  // or from release 1.1 a speed pass that the idle tile takes, starts the order again. The top holds at most two
  // stages in a tile, so a stage never finds the tile's four-entry queue full.
  logic go_valid;
  logic go_stage;
  logic go_parity;
  logic [2:0] queue_count;
  logic second_due;
  logic second_parity;
  logic due;

  assign go_valid = u_tile.go_valid;
  assign go_stage = u_tile.go_stage;
  assign go_parity = u_tile.go_parity;
  assign queue_count = u_tile.u_seq.queue_count;
  assign due = second_due && !speed_clear;

  always_ff @(posedge clk) begin
    if (!started || !rst_n) begin
      second_due <= 1'b0;
    end else if (step_go) begin
      second_due <= !step_stage;
      second_parity <= step_parity;
    end else if (speed_clear) begin
      second_due <= 1'b0;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end else begin
      assume (!(reset_cut && rst_n));
      if (step_go) begin
        assume (step_stage == due);
        if (due) begin
          assume (step_parity == second_parity);
        end
        assume (queue_count + 3'(go_valid) <= 3'd3);
      end
      // SPEED is written ahead of a run's first stage, so no stage is on its way in then.
      if (speed_clear) begin
        assume (!go_valid);
      end
      // The virus pattern runs only inside BIST, which never runs beside a stage (one_master).
      assume (!(u_tile.virus && u_tile.status_busy));
    end
  end

  // OPEN STEP, AS THE MONITOR KEEPS IT
  logic counted;
  logic closes;
  logic open;
  logic open_parity;
  logic open_stage;
  logic open_end;

  assign counted = wave_valid && advance;
  assign closes = wave_end && wave_stage;

  always_ff @(posedge clk) begin
    if (!rst_n || speed_clear) begin
      open <= 1'b0;
    end else if (counted) begin
      open <= !closes;
      open_parity <= wave_parity;
      open_stage <= wave_stage;
      open_end <= wave_end;
    end
  end

  always_comb begin
    if (reset_seen && rst_n && counted && open) begin
      assert (wave_parity == open_parity);
    end
  end

  // ISSUE ROW OF THE LANE
  // The lane's issue register holds the ROM row that it selected at its last solver edge.
  rom_word_t issue_word;
  logic [4:0] issue_index;

  always_ff @(posedge clk) begin
    if (advance || !rst_n) begin
      issue_index <= frame_cycle - 5'(LANE_OFFSET[0] + FETCH_AHEAD - 1);
    end
  end

  lane_rom u_rom (.direction(1'b0), .index(issue_index), .word(issue_word));

  // INVARIANT: EVERYTHING ON ITS WAY TO THE WAVES IS IN STEP ORDER
  // The order is followed from the last wave counted through the lane's iterations whose waves are still due, the
  // iteration in lane_next until the lane takes it, the sweep's record, the stage that the sweep runs, the queue
  // and the stage in the port register, to what the top may send next. A position is closed, in stage 1, past the
  // last of stage 1, or in stage 2. The waves of an iteration come from age 1, at rows 16 and 18 of its frame.
  localparam logic [1:0] CLOSED = 2'd0;
  localparam logic [1:0] FIRST = 2'd1;
  localparam logic [1:0] FIRST_DONE = 2'd2;
  localparam logic [1:0] SECOND = 2'd3;

  typedef struct packed {
    logic       ok;
    logic [1:0] state;
    logic       parity;
  } order_t;

  function automatic order_t after_iteration(input order_t order, input lane_desc_t iteration);
    after_iteration = order;
    if (iteration.kind != KIND_IDLE) begin
      case (order.state)
        CLOSED: after_iteration.ok &= !iteration.stage;
        FIRST: after_iteration.ok &= !iteration.stage && iteration.parity == order.parity;
        default: after_iteration.ok &= iteration.stage && iteration.parity == order.parity;
      endcase
      after_iteration.parity = iteration.parity;
      if (iteration.stage) begin
        after_iteration.state = iteration.last ? CLOSED : SECOND;
      end else begin
        after_iteration.state = iteration.last ? FIRST_DONE : FIRST;
      end
    end
  endfunction

  // A stage that the sweep runs may have issued some of its iterations; one that waits has issued none.
  function automatic order_t after_stage(input order_t order, input logic stage, input logic parity, input logic running);
    after_stage = order;
    if (stage) begin
      after_stage.ok &= (order.state == FIRST_DONE || (running && order.state == SECOND)) && order.parity == parity;
      after_stage.state = CLOSED;
    end else begin
      after_stage.ok &= order.state == CLOSED || (running && order.state == FIRST && order.parity == parity);
      after_stage.state = FIRST_DONE;
    end
    after_stage.parity = parity;
  endfunction

  // The second wave of an iteration whose first wave was counted.
  function automatic order_t after_end_wave(input order_t order, input lane_desc_t iteration);
    after_end_wave = after_iteration(order, iteration);
    if (iteration.kind != KIND_IDLE) begin
      after_end_wave.ok = order.ok && order.parity == iteration.parity &&
                          order.state == (iteration.stage ? SECOND : FIRST);
    end
  endfunction

  order_t [11:0] order;
  logic first_due;
  logic end_due;
  logic lane_next_due;
  lane_desc_t [AGES-1:0] desc;

  assign desc = u_tile.g_lane[0].u_lane.desc;
  assign first_due = !(issue_index >= 5'd17 && issue_index <= 5'd28);
  assign end_due = !(issue_index >= 5'd19 && issue_index <= 5'd28);
  assign lane_next_due = frame_cycle > 5'd5;

  always_comb begin
    order[0].ok = 1'b1;
    order[0].parity = open_parity;
    if (!open) begin
      order[0].state = CLOSED;
    end else if (open_stage) begin
      order[0].state = SECOND;
    end else begin
      order[0].state = open_end ? FIRST_DONE : FIRST;
    end
    order[1] = first_due ? after_iteration(order[0], desc[1]) : end_due ? after_end_wave(order[0], desc[1]) : order[0];
    order[2] = after_iteration(order[1], desc[0]);
    order[3] = lane_next_due ? after_iteration(order[2], u_tile.u_seq.lane_next[0].lane) : order[2];
    order[4] = after_iteration(order[3], u_tile.u_seq.record[0].lane);
    order[5] = u_tile.u_seq.sweep_active ? after_stage(order[4], u_tile.u_seq.u_sweep.stage, u_tile.u_seq.u_sweep.parity, 1'b1) :
               order[4];
    for (int q = 0; q < 4; q++) begin
      order[6+q] = 3'(q) < queue_count ? after_stage(order[5+q], u_tile.u_seq.queue[q][1], u_tile.u_seq.queue[q][0], 1'b0) :
                   order[5+q];
    end
    order[10] = go_valid ? after_stage(order[9], go_stage, go_parity, 1'b0) : order[9];
    order[11] = order[10];
    order[11].ok &= second_due ? order[10].state == FIRST_DONE && order[10].parity == second_parity :
                    order[10].state == CLOSED;
  end

  // Reset clears the order in its first edge and the issue row in its second.
  always_comb begin
    if (reset_seen && rst_n) begin
      assert (queue_count <= 3'd4);
      assert (order[11].ok);
      assert (u_tile.g_lane[0].u_lane.issue.wave == issue_word.wave);
      assert (u_tile.g_lane[0].u_lane.issue.wave_end == issue_word.wave_end);
      assert (u_tile.g_lane[0].u_lane.issue.wave_age == issue_word.wave_age);
      assert (issue_index == frame_cycle - 5'd3 || (issue_index == 5'd30 && frame_cycle == 5'd0));
      for (int a = 0; a < AGES; a++) begin
        assert (desc[a] == u_tile.u_seq.history[0][a].lane);
      end
    end
  end

endmodule
