// Run sequencer: speed pass, stage issue to the tiles, step completion and errors.
module step_seq (
  input  logic             clk,
  input  logic             rst_n,

  // SCHEDULER
  input  logic             sched_start,
  output logic             sched_done,
  input  logic [15:0]      steps,

  // TILES
  input  logic [5:0]       tile_done,
  input  logic [5:0]       tile_error,
  output logic             step_go,
  output logic             step_stage,
  output logic             step_parity,

  // SPINE
  output logic             speed_request,
  input  logic             speed_grant,

  // INTERLOCKS
  input  logic             tile_quiet,
  input  logic             bist_busy,
  output logic             run_active,
  output logic             start_pending,
  output logic             run_start,

  // BOUNDARY VALUES
  input  logic             boundary_ready,
  output logic             boundary_take,

  // CFL REDUCTION
  input  logic             dt_valid,
  input  logic [31:0]      dt,
  input  logic             dt_error,
  input  logic             final_collected,
  output logic             reduce_enable,

  // GHOST EXCHANGE
  input  logic             first_ghosts_done,
  output logic [16:0]      done_all,          // stages that every tile has finished
  output logic [5:0][1:0]  ahead,             // stages a tile has finished beyond done_all
  output logic             speed_done,

  // END STATES
  input  logic             packet_sent,
  output logic             packet_allowed,
  output logic [15:0]      packet_step,
  output logic [31:0]      packet_dt,

  // ERROR PACKET
  output logic             error_valid,
  output logic [127:0]     error_data,
  input  logic             error_ready,

  // STATUS
  output logic             cfl_error,
  output logic [15:0]      step_count,
  output logic [5:0]       error_flags
);

  localparam logic [3:0] TYPE_ERROR = 4'd12;
  localparam logic [3:0] TARGET_TOP = 4'd14;

  typedef enum logic [2:0] {
    IDLE,
    SPEED_WRITE,
    SPEED_WAIT,
    RUN,
    FINISH
  } state_t;

  state_t state;

  // INPUT REGISTERS
  logic       start_q;
  logic [5:0] done_q;
  logic       error_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      done_q <= 6'd0;
      error_flags <= 6'd0;
    end
    else begin
      start_q <= sched_start;
      done_q <= tile_done;
      error_flags <= tile_error;
    end
  end

  assign error_any = |error_flags;

  // START
  // A start waits for the decoder to finish a tile access and for BIST to end, since the tiles
  // take those only while idle. It clears the run state of three units, so it is registered. The
  // conditions hold meanwhile, because a pending start keeps new tile accesses and BIST out.
  logic begin_run;
  logic finish_run;

  assign run_active = state != IDLE;
  assign run_start = begin_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      begin_run <= 1'b0;
    end
    else begin
      begin_run <= (state == IDLE) & start_pending & tile_quiet & ~bist_busy & ~begin_run;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end
    else if (begin_run) begin
      start_pending <= 1'b0;
    end
    else if (start_q & ~run_active) begin
      start_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_done <= 1'b0;
    end
    else begin
      sched_done <= finish_run;
    end
  end

  // STAGE COUNTS
  // A tile queues at most two stages, so no tile is more than two stages past the slowest.
  logic [16:0] goes;
  logic [5:0]  speed_flags;
  logic [5:0]  have;
  logic        advance;
  logic        counting;

  assign counting = (state == RUN) | (state == FINISH);
  assign speed_done = &speed_flags;

  always_comb begin
    for (int tile = 0; tile < 6; tile++) begin
      have[tile] = (ahead[tile] != 2'd0) | done_q[tile];
    end
  end

  assign advance = counting & (&have);

  always_ff @(posedge clk) begin
    if (!rst_n | begin_run) begin
      done_all <= 17'd0;
      ahead <= '0;
      speed_flags <= 6'd0;
    end
    else begin
      if (advance) begin
        done_all <= done_all + 17'd1;
      end
      if (counting) begin
        for (int tile = 0; tile < 6; tile++) begin
          ahead[tile] <= ahead[tile] + 2'(done_q[tile]) - 2'(advance);
        end
      end
      else begin
        speed_flags <= speed_flags | done_q;
      end
    end
  end

  // TIME STEPS
  logic [16:0] dt_count;
  logic [31:0] dt_hold [2];

  always_ff @(posedge clk) begin
    if (!rst_n | begin_run) begin
      dt_count <= 17'd0;
    end
    else if (dt_valid) begin
      dt_count <= dt_count + 17'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (dt_valid) begin
      dt_hold[dt_count[0]] <= dt;
    end
  end

  // ERRORS
  // A tile error stops the run after the step it came in, and a CFL error before the step whose
  // dt it spoiled. The bad dt still goes to the tiles, and the errors that it raises there are
  // not charged to the step in flight.
  logic        tile_stop;
  logic        bad_dt_sent;
  logic [16:0] stop_step;
  logic [16:0] clean_steps;
  logic [16:0] clean_next;            // clean_steps + 1, the step a new tile error stops after
  logic        tile_error_new;
  logic        dt_error_new;
  logic        stop_now;

  assign dt_error_new = run_active & dt_valid & dt_error;
  assign stop_now = tile_error_new | dt_error_new;
  assign tile_error_new = run_active & error_any & ~tile_stop & ~bad_dt_sent & ~dt_error_new;
  assign reduce_enable = ~tile_stop & ~bad_dt_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfl_error <= 1'b0;
    end
    else if (dt_error_new) begin
      cfl_error <= 1'b1;
    end
  end

  // A run that starts with an error flag already set stops before its first step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_stop <= 1'b0;
      bad_dt_sent <= 1'b0;
      stop_step <= 17'd0;
    end
    else if (begin_run) begin
      tile_stop <= 1'b0;
      bad_dt_sent <= 1'b0;
      stop_step <= (error_any | cfl_error) ? 17'd0 : {1'b0, steps};
    end
    else begin
      if (tile_error_new) begin
        tile_stop <= 1'b1;
        if (clean_next < stop_step) begin
          stop_step <= clean_next;
        end
      end
      if (dt_error_new) begin
        bad_dt_sent <= 1'b1;
        if (dt_count < stop_step) begin
          stop_step <= dt_count;
        end
      end
    end
  end

  // STAGE ISSUE
  logic        stepping;
  logic [15:0] go_step;
  logic        go_stage;
  logic [1:0]  queued;                // stages issued that not every tile has finished
  logic        issue;

  logic        queue_room;
  logic        step_allowed;
  logic        packet_out;

  assign go_step = goes[16:1];
  assign go_stage = goes[0];

  always_ff @(posedge clk) begin
    if (!rst_n | begin_run) begin
      queued <= 2'd0;
    end
    else begin
      queued <= queued + 2'(issue) - 2'(advance);
    end
  end

  // The tests are registered, so no stage issues in the cycle after another or after an error
  // came in, while they catch up.
  logic stop_seen;

  always_ff @(posedge clk) begin
    queue_room <= ~queued[1];
    step_allowed <= {1'b0, go_step} < stop_step;
    packet_out <= {1'b0, packet_step} >= {1'b0, go_step};
    stop_seen <= stop_now;
  end

  assign issue = stepping & counting & ~step_go & ~stop_now & ~stop_seen & queue_room & step_allowed
                 & (go_stage ? packet_out : boundary_ready);
  assign boundary_take = issue & ~go_stage;

  always_ff @(posedge clk) begin
    if (!rst_n | begin_run) begin
      goes <= 17'd0;
      stepping <= 1'b0;
    end
    else begin
      if (issue) begin
        goes <= goes + 17'd1;
      end
      if (state == RUN) begin
        stepping <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_go <= 1'b0;
    end
    else begin
      step_go <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      step_stage <= go_stage;
      step_parity <= go_step[0];
    end
  end

  // STEP COMPLETION
  // A step counts as completed once every tile has finished its second stage and no error has
  // come in for 32 cycles after that, the time a last row's error flag may lag its done pulse.
  // The compares are registered: they only start or stop the wait.
  logic       step_finished;
  logic       clean_at_stop;
  logic [4:0] clean_wait;

  always_ff @(posedge clk) begin
    step_finished <= done_all[16:1] > clean_steps[15:0];
    clean_at_stop <= clean_steps >= stop_step;
  end

  always_ff @(posedge clk) begin
    if (!rst_n | begin_run) begin
      clean_steps <= 17'd0;
      clean_next <= 17'd1;
      clean_wait <= 5'd0;
    end
    else if (step_finished & ~clean_at_stop & ~tile_stop & counting & ~tile_error_new) begin
      clean_wait <= clean_wait + 5'd1;
      if (clean_wait == 5'd31) begin
        clean_steps <= clean_next;
        clean_next <= clean_next + 17'd1;
      end
    end
    else begin
      clean_wait <= 5'd0;
    end
  end

  assign step_count = clean_steps[15:0];

  // END STATES
  always_ff @(posedge clk) begin
    if (!rst_n | begin_run) begin
      packet_step <= 16'd0;
    end
    else if (packet_sent) begin
      packet_step <= packet_step + 16'd1;
    end
  end

  assign packet_allowed = run_active & ({1'b0, packet_step} < clean_steps);
  assign packet_dt = dt_hold[packet_step[0]];

  // ERROR REPORT
  // The report waits until the completed steps' packets are out and every stage that can still
  // run has finished, then gives late flags time to land before it samples them.
  logic [16:0] target;
  logic [16:0] stage_limit;
  logic [16:0] dt_limit;
  logic        stage_first;
  logic        dt_first;
  logic        settled;
  logic [6:0]  report_wait;

  assign stage_limit = {stop_step[15:0], 1'b0};
  assign dt_limit = {dt_count[15:0], 1'b0};

  // The smallest of the three is found over two cycles, which the wait below hides.
  always_ff @(posedge clk) begin
    stage_first <= (stage_limit < goes) & (stage_limit < dt_limit);
    dt_first <= dt_limit < goes;
  end

  always_ff @(posedge clk) begin
    if (stage_first) begin
      target <= stage_limit;
    end
    else if (dt_first) begin
      target <= dt_limit;
    end
    else begin
      target <= goes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end
    else begin
      settled <= (state == FINISH) & (tile_stop | (clean_steps >= stop_step))
                 & ({1'b0, packet_step} == clean_steps) & (done_all >= target);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | ~settled) begin
      report_wait <= 7'd0;
    end
    else if (report_wait != 7'd127) begin
      report_wait <= report_wait + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end
    else if (error_valid) begin
      error_valid <= ~error_ready;
    end
    else begin
      error_valid <= settled & (report_wait == 7'd126) & (state == FINISH);
    end
  end

  assign error_data = {TYPE_ERROR, TARGET_TOP, 88'd0, 23'd0, cfl_error, 2'd0, error_flags};

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) queued != 2'd3)
  else $error("three stages queued in a tile");

  // STATE MACHINE
  logic normal_end;

  assign normal_end = (clean_steps == {1'b0, steps}) & ({1'b0, packet_step} == clean_steps) & final_collected;
  assign speed_request = state == SPEED_WRITE;

  always_comb begin
    finish_run = 1'b0;
    case (state)
      SPEED_WAIT: finish_run = (steps == 16'd0) & speed_done & final_collected & ~stop_now;
      RUN:        finish_run = normal_end & ~stop_now;
      FINISH:     finish_run = error_valid & error_ready;
      default:    finish_run = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end
    else if (finish_run) begin
      state <= IDLE;
    end
    else begin
      case (state)
        IDLE: begin
          if (begin_run) begin
            state <= (error_any | cfl_error) ? FINISH : SPEED_WRITE;
          end
        end

        SPEED_WRITE: begin
          if (stop_now) begin
            state <= FINISH;
          end
          else if (speed_grant) begin
            state <= SPEED_WAIT;
          end
        end

        SPEED_WAIT: begin
          if (stop_now) begin
            state <= FINISH;
          end
          else if ((steps != 16'd0) & speed_done & (dt_count != 17'd0) & first_ghosts_done) begin
            state <= RUN;
          end
        end

        RUN: begin
          if (stop_now) begin
            state <= FINISH;
          end
        end

        default: ;
      endcase
    end
  end

endmodule
