// Tile sequencer: frame, stages, SRAM slots, ghosts, dt gate, wave speeds, errors and the speed pass.
module tile_seq
  import fvs_pkg::*;
  import lane_rom_pkg::*;
  import tile_seq_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic virus,

  // configuration
  input  logic [31:0] cfg_dx,
  input  logic [31:0] cfg_area_a,
  input  logic [31:0] cfg_area_b,
  input  logic [8:0] cfg_cells,
  input  logic [8:0] cfg_split,
  input  logic [7:0] cfg_end_kind,
  input  logic speed_start,

  // steps
  input  logic go_valid,
  input  logic go_stage,
  input  logic go_parity,
  input  logic dt_valid,
  input  logic [31:0] dt,
  output logic stage_done,
  output logic error,
  output logic wave_valid,
  output logic [31:0] wave,
  output logic status_busy,
  output logic [23:0] stall_cycles,
  output logic [31:0] wave_last,

  // ghosts and end cells
  input  logic [3:0][1:0][31:0] ghost_rho,
  input  logic [3:0][1:0][31:0] ghost_u,
  input  logic [3:0][1:0][31:0] ghost_p,
  input  logic [3:0][1:0] ghost_valid,
  output logic [3:0][1:0] ghost_release,
  output logic end_valid,
  output logic [1:0] end_index,
  output logic end_stage,
  output logic end_parity,
  output logic [31:0] end_rho,
  output logic [31:0] end_u,
  output logic [31:0] end_p,
  input  logic end_ready,

  // solver timeline
  output logic advance,
  output logic [4:0] frame_cycle,
  output lane_desc_t [LANES-1:0] lane_desc,
  output logic [1:0][31:0] lambda,
  output logic [1:0][31:0] lambda_half,
  output logic [1:0] lambda_valid,
  input  logic [LANES-1:0] lam_request,
  input  logic [LANES-1:0] lam_parity,
  input  logic [LANES-1:0] lane_wave_valid,
  input  logic [LANES-1:0] lane_wave_end,
  input  logic [LANES-1:0] lane_wave_parity,
  input  logic [LANES-1:0] lane_wave_stage,
  input  logic [LANES-1:0][31:0] lane_wave_value,
  input  logic [LANES-1:0] lane_cons_stage,

  // SRAM data of the lanes and the slope unit
  output logic [LANES-1:0][2:0] lane_capture,
  output logic [2:0][127:0] return_row,
  input  logic [LANES-1:0][127:0] lane_prim_wdata,
  input  logic [LANES-1:0][127:0] lane_cons_wdata,
  output logic [LANES-1:0] slope_item_valid,
  input  logic [127:0] slope_wdata,
  output logic aux,
  output logic [31:0] aux_a,
  output logic [31:0] aux_b,
  input  logic [31:0] aux_result,

  // solver requests to the SRAMs, one cycle ahead of the macro
  output logic [2:0] request_valid,
  output logic [2:0] request_write,
  output logic [2:0][7:0] request_row,
  output logic [2:0][127:0] request_wdata,
  input  logic [2:0][127:0] sram_rdata,

  // shared unit
  output logic issue_valid,
  output logic issue_op,
  output logic [31:0] issue_x,
  output logic [31:0] issue_y,
  output logic [2:0] issue_tag,
  input  logic issue_grant,
  input  logic result_valid,
  input  logic [31:0] result,
  input  logic [2:0] result_tag
);

  localparam int GENERATE_CYCLE = 5;
  localparam logic [2:0] TAG_LAMBDA = 3'd4;
  localparam logic [2:0] TAG_QUOTIENT = 3'd5;
  localparam logic [2:0] TAG_ROOT = 3'd6;

  logic running;
  logic stall;
  logic lambda_wait;
  logic speed_active;
  logic written;
  logic [1:0] written_lane;
  iteration_t written_iteration;

  // FRAME
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_cycle <= '0;
    end else if (advance) begin
      frame_cycle <= frame_cycle + 1'b1;
    end
  end

  assign advance = ((running || speed_active) && !stall) || virus;

  // STAGE QUEUE
  logic [3:0][1:0] queue;
  logic [2:0] queue_count;
  logic queue_pop;
  logic sweep_start;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        for (int q = 0; q < 3; q++) begin
          queue[q] <= queue[q+1];
        end
      end
      if (go_valid) begin
        queue[queue_pop ? queue_count - 3'd1 : queue_count] <= {go_stage, go_parity};
      end
      queue_count <= queue_count + 3'(go_valid) - 3'(queue_pop);
    end
  end

  // SWEEP
  logic sweep_step;
  logic sweep_active;
  logic sweep_ending;
  iteration_t [LANES-1:0] record;
  slope_item_t [LANES-1:0] record_item;

  assign sweep_step = advance && frame_cycle == 5'(GENERATE_CYCLE);
  assign sweep_start = queue_count != '0 && !speed_active;
  assign queue_pop = sweep_step && sweep_start && (!sweep_active || sweep_ending);

  tile_seq_sweep u_sweep (
    .clk(core_clk),
    .rst_n(rst_n),
    .step(sweep_step),
    .start(sweep_start),
    .start_stage(queue[0][1]),
    .start_parity(queue[0][0]),
    .cells(cfg_cells),
    .split(cfg_split),
    .end_kind(cfg_end_kind),
    .restart(speed_start),
    .written(written),
    .written_lane(written_lane),
    .written_stage(written_iteration.lane.stage),
    .written_parity(written_iteration.lane.parity),
    .record(record),
    .item(record_item),
    .active(sweep_active),
    .ending(sweep_ending)
  );

  // ITERATIONS IN FLIGHT, BY LANE AND AGE
  iteration_t [LANES-1:0] lane_next;
  iteration_t history [LANES][AGES];
  slope_item_t [LANES-1:0] slope_item;
  logic [LANES-1:0] frame_start;
  logic pipeline_busy;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_next <= '0;
    end else if (sweep_step) begin
      lane_next <= record;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_history
    assign frame_start[l] = advance && frame_cycle == 5'(LANE_OFFSET[l] + 31);
    assign lane_desc[l] = lane_next[l].lane;
    assign slope_item_valid[l] = slope_item[l].valid;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        slope_item[l] <= '0;
        for (int a = 0; a < AGES; a++) begin
          history[l][a] <= '0;
        end
      end else if (frame_start[l]) begin
        slope_item[l] <= record_item[l];
        history[l][0] <= lane_next[l];
        for (int a = 1; a < AGES; a++) begin
          history[l][a] <= history[l][a-1];
        end
      end
    end
  end

  always_comb begin
    pipeline_busy = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      pipeline_busy |= lane_next[l].lane.kind != KIND_IDLE;
      pipeline_busy |= record[l].lane.kind != KIND_IDLE;
      pipeline_busy |= slope_item[l].valid || record_item[l].valid;
      for (int a = 0; a < AGES; a++) begin
        pipeline_busy |= history[l][a].lane.kind != KIND_IDLE;
      end
    end
  end

  // A write in the last cycle of an iteration's last frame still needs two solver edges to reach the macro.
  logic [1:0] drain;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (pipeline_busy) begin
      drain <= 2'd3;
    end else if (drain != '0 && advance) begin
      drain <= drain - 2'd1;
    end
  end

  assign running = sweep_active || queue_count != '0 || pipeline_busy || drain != '0;
  assign status_busy = running || speed_active;

  // SRAM SLOTS OF THIS CYCLE
  logic [2:0][1:0] slot_master;
  logic [2:0][1:0] slot_lane;
  logic [2:0] slot_write;
  logic [2:0][1:0] slot_side;
  logic [2:0][2:0] slot_age;
  logic [2:0] slot_last;

  tile_seq_slots u_slots (
    .cycle(frame_cycle),
    .master(slot_master),
    .lane(slot_lane),
    .write(slot_write),
    .side(slot_side),
    .age(slot_age),
    .last(slot_last)
  );

  // what the return path does with the row read in a slot
  typedef struct packed {
    logic ghost;                            // host or partner ghost words in place of the row
    logic zero;                             // a ghost's slope row: zero, with the face area
    logic negate_u;                         // wall ghost: the end cell with its velocity negated
    logic [1:0] ghost_end;
    logic version;
    logic release_ghost;                    // the last read of this ghost version in the stage
    logic [1:0] area;                       // word 3: 0 as read, 1 AREA_A, 2 AREA_B, 3 zero
    logic [LANES-1:0] capture;
  } return_t;

  return_t [2:0] slot_return;
  logic [2:0] ghost_wait;
  logic [2:0] write_now;
  logic [2:0] row_written;
  iteration_t [2:0] slot_iteration;
  logic [2:0][LANES-1:0] slot_lane_mask;
  logic speed_read;
  logic [7:0] speed_row;

  for (genvar m = 0; m < 3; m++) begin : g_slot
    iteration_t it;
    slope_item_t work;
    side_t side;
    logic wanted;
    logic version;
    logic [1:0] kind;
    logic [LANES-1:0] lane_mask;

    assign it = history[slot_lane[m] % LANES][slot_age[m]];
    assign work = slope_item[slot_lane[m] % LANES];
    assign slot_iteration[m] = it;

    always_comb begin
      lane_mask = '0;
      lane_mask[slot_lane[m] % LANES] = 1'b1;
    end

    assign slot_lane_mask[m] = slot_master[m] == 2'd1 ? lane_mask : '0;

    always_comb begin
      side = '0;
      wanted = 1'b0;
      version = 1'b0;
      slot_return[m] = '0;
      request_wdata[m] = '0;
      if (slot_master[m] == 2'd1) begin
        version = it.lane.stage;
        if (slot_write[m]) begin
          wanted = it.lane.kind == KIND_CELL;
          side.row = it.own;
        end else begin
          case (slot_side[m])
            2'd0: side = it.left;
            2'd1: side = it.right;
            default: side.row = it.own;
          endcase
          wanted = it.lane.kind != KIND_IDLE && (slot_side[m] != 2'd2 || it.lane.kind == KIND_CELL);
          slot_return[m].capture = wanted ? lane_mask : '0;
          if (m == MEM_SLOPE && slot_side[m] == 2'd0) begin
            slot_return[m].area = it.area;
          end
        end
        request_wdata[m] = m == MEM_PRIM ? lane_prim_wdata[slot_lane[m] % LANES] : lane_cons_wdata[slot_lane[m] % LANES];
      end else if (slot_master[m] == 2'd2) begin
        version = work.stage;
        wanted = work.valid;
        case (slot_side[m])
          2'd0: side = work.below;
          2'd2: side = work.above;
          default: side = work.centre;
        endcase
        request_wdata[m] = slope_wdata;
      end

      // ghost sides: a wall reads its end cell, host and partner ghosts come from the store
      kind = cfg_end_kind[2*side.ghost_end +: 2];
      request_valid[m] = wanted;
      request_write[m] = slot_write[m];
      request_row[m] = side.row;
      ghost_wait[m] = 1'b0;
      write_now[m] = wanted && slot_write[m] && slot_master[m] == 2'd1;
      row_written[m] = wanted && slot_write[m] && !speed_active;
      if (side.ghost && !slot_write[m] && wanted) begin
        if (m == MEM_PRIM && kind == 2'd1) begin
          slot_return[m].negate_u = 1'b1;
        end else if (m == MEM_PRIM) begin
          request_valid[m] = 1'b0;
          slot_return[m].ghost = 1'b1;
          slot_return[m].ghost_end = side.ghost_end;
          slot_return[m].version = version;
          slot_return[m].release_ghost = slot_master[m] == 2'd1 && slot_last[m];
          ghost_wait[m] = !ghost_valid[side.ghost_end][version];
        end else begin
          // a ghost has zero slope; its face area comes from the configuration
          request_valid[m] = 1'b0;
          slot_return[m].zero = 1'b1;
          if (slot_return[m].area == 2'd0) begin
            slot_return[m].area = 2'd3;
          end
        end
      end

      // the speed pass owns the primitive memory while it runs
      if (m == MEM_PRIM && speed_active) begin
        request_valid[m] = speed_read;
        request_write[m] = 1'b0;
        request_row[m] = speed_row;
        slot_return[m] = '0;
      end
    end
  end

  assign stall = |ghost_wait || lambda_wait;

  // RETURN PATH, TWO SOLVER CYCLES AFTER THE SLOT
  return_t [2:0] return_first;
  return_t [2:0] return_second;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      return_first <= '0;
      return_second <= '0;
    end else if (advance) begin
      return_first <= slot_return;
      return_second <= return_first;
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_return
    return_t back;

    assign back = return_second[m];

    always_comb begin
      return_row[m] = sram_rdata[m];
      if (back.ghost) begin
        return_row[m] = {32'h0, ghost_p[back.ghost_end][back.version], ghost_u[back.ghost_end][back.version],
                         ghost_rho[back.ghost_end][back.version]};
      end
      if (back.zero) begin
        return_row[m][95:0] = '0;
      end
      if (back.negate_u) begin
        return_row[m][63] = !sram_rdata[m][63];
      end
      case (back.area)
        2'd1: return_row[m][127:96] = cfg_area_a;
        2'd2: return_row[m][127:96] = cfg_area_b;
        2'd3: return_row[m][127:96] = '0;
        default: ;
      endcase
    end
  end

  // A version is released when its last read returns, so the store holds it until then.
  always_comb begin
    ghost_release = '0;
    if (advance && return_second[MEM_PRIM].release_ghost) begin
      ghost_release[return_second[MEM_PRIM].ghost_end][return_second[MEM_PRIM].version] = 1'b1;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_capture
    for (genvar m = 0; m < 3; m++) begin : g_memory
      assign lane_capture[l][m] = return_second[m].capture[l];
    end
  end

  // ROW WRITES: ERRORS, END CELLS AND THE END OF A STAGE
  logic [2:0] checked;
  logic [2:0][95:0] checked_data;
  logic [127:0] written_data;
  logic [8:0] written_cells;
  logic [8:0] written_split;
  logic [3:0] end_pending;
  logic [3:0][95:0] end_words;
  logic [3:0] end_version_stage;
  logic [3:0] end_version_parity;
  logic [1:0] done_count;
  logic sticky_error;
  logic dt_error;

  function automatic logic above_zero(input logic [31:0] x);
    above_zero = !x[31] && x[30:23] != 8'h00 && x[30:23] != 8'hff;
  endfunction

  function automatic logic finite(input logic [31:0] x);
    finite = x[30:23] != 8'hff;
  endfunction

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      written <= write_now[MEM_PRIM] && advance;
    end
    written_iteration <= slot_iteration[MEM_PRIM];
    written_lane <= slot_lane[MEM_PRIM];
    written_data <= request_wdata[MEM_PRIM];
    for (int m = 0; m < 3; m++) begin
      checked[m] <= row_written[m] && advance && rst_n;
      checked_data[m] <= request_wdata[m][95:0];
    end
    written_cells <= cfg_cells;
    written_split <= cfg_split;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sticky_error <= 1'b0;
      end_pending <= '0;
      done_count <= '0;
    end else begin
      if (speed_start && !status_busy) begin
        sticky_error <= 1'b0;
      end
      if (written && (!above_zero(written_data[31:0]) || !above_zero(written_data[95:64]))) begin
        sticky_error <= 1'b1;
      end
      for (int m = 0; m < 3; m++) begin
        if (checked[m] && (!finite(checked_data[m][31:0]) || !finite(checked_data[m][63:32]) ||
                           !finite(checked_data[m][95:64]))) begin
          sticky_error <= 1'b1;
        end
      end
      if (dt_error) begin
        sticky_error <= 1'b1;
      end
      if (written) begin
        for (int e = 0; e < 4; e++) begin
          automatic logic [8:0] end_row;
          automatic logic used;
          end_row = e == 0 ? 9'd0 : e == 1 ? written_split - 9'd1 : e == 2 ? written_split : written_cells - 9'd1;
          used = e == 0 || e == 3 || written_split != written_cells;
          if (used && {1'b0, written_iteration.own} == end_row) begin
            end_pending[e] <= 1'b1;
            end_words[e] <= written_data[95:0];
            end_version_stage[e] <= written_iteration.lane.stage;
            end_version_parity[e] <= written_iteration.lane.parity;
          end
        end
        if (written_iteration.lane.last) begin
          done_count <= done_count == 2'(LANES - 1) ? 2'd0 : done_count + 2'd1;
        end
      end
      if (end_valid) begin
        end_pending[end_index] <= 1'b0;
      end
    end
  end

  assign error = sticky_error;

  // one end word pair a cycle, lowest end first
  always_comb begin
    end_valid = 1'b0;
    end_index = '0;
    for (int e = 3; e >= 0; e--) begin
      if (end_pending[e] && end_ready) begin
        end_valid = 1'b1;
        end_index = 2'(e);
      end
    end
  end

  assign end_rho = end_words[end_index][31:0];
  assign end_u = end_words[end_index][63:32];
  assign end_p = end_words[end_index][95:64];
  assign end_stage = end_version_stage[end_index];
  assign end_parity = end_version_parity[end_index];

  // STAGE DONE
  logic stage_end;
  logic stage_end_stage;
  logic stage_end_parity;
  logic speed_done;

  assign stage_end = written && written_iteration.lane.last && done_count == 2'(LANES - 1);
  assign stage_end_stage = written_iteration.lane.stage;
  assign stage_end_parity = written_iteration.lane.parity;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_done <= 1'b0;
    end else begin
      stage_done <= stage_end || speed_done;
    end
  end

  // LAMBDA: div(dt, dx) into the register of the next parity
  logic dt_pending;
  logic [31:0] dt_value;
  logic next_parity;
  logic lambda_issue;
  logic [31:0] lambda_result_half;

  assign dt_error = dt_valid && (dt[30:23] == 8'h00 || dt[30:23] == 8'hff);

  function automatic logic [31:0] halve(input logic [31:0] x);
    if (x[30:23] == 8'hff) begin
      halve = x[22:0] != '0 ? FP_QNAN : x;
    end else if (x[30:23] <= 8'h01) begin
      halve = {x[31], 31'h0};
    end else begin
      halve = {x[31], x[30:23] - 8'h01, x[22:0]};
    end
  endfunction

  assign lambda_result_half = halve(result);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      dt_pending <= 1'b0;
      next_parity <= 1'b0;
      lambda_valid <= '0;
    end else begin
      if (dt_valid) begin
        dt_pending <= 1'b1;
        dt_value <= dt;
      end else if (lambda_issue && issue_grant) begin
        dt_pending <= 1'b0;
      end
      if (result_valid && result_tag == TAG_LAMBDA) begin
        lambda[next_parity] <= result;
        lambda_half[next_parity] <= lambda_result_half;
        lambda_valid[next_parity] <= 1'b1;
        next_parity <= !next_parity;
      end
      if (stage_end && stage_end_stage) begin
        lambda_valid[stage_end_parity] <= 1'b0;
      end
      if (speed_start && !status_busy) begin
        next_parity <= 1'b0;
        lambda_valid <= '0;
      end
    end
  end

  // DT GATE
  always_comb begin
    lambda_wait = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lambda_wait |= lam_request[l] && !lambda_valid[lam_parity[l]];
    end
  end

  // STALL COUNT
  logic [23:0] stall_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stall_count <= '0;
      stall_cycles <= '0;
    end else if (stage_end && stage_end_stage) begin
      stall_cycles <= stall_count;
      stall_count <= '0;
    end else if (running && stall && stall_count != '1) begin
      stall_count <= stall_count + 1'b1;
    end
  end

  // SPEED PASS
  logic speed_issue;
  logic speed_issue_op;
  logic [31:0] speed_x;
  logic [31:0] speed_y;
  logic speed_add;
  logic [31:0] speed_value;

  tile_seq_speed u_speed (
    .clk(core_clk),
    .rst_n(rst_n),
    .start(speed_start && !running),
    .cells(cfg_cells),
    .active(speed_active),
    .read_valid(speed_read),
    .read_row(speed_row),
    .read_data(return_row[MEM_PRIM]),
    .issue_valid(speed_issue),
    .issue_op(speed_issue_op),
    .issue_x(speed_x),
    .issue_y(speed_y),
    .quotient_valid(result_valid && result_tag == TAG_QUOTIENT),
    .root_valid(result_valid && result_tag == TAG_ROOT),
    .result(result),
    .add_valid(speed_add),
    .add_a(aux_a),
    .add_b(aux_b),
    .add_result(aux_result),
    .done(speed_done),
    .speed(speed_value)
  );

  assign aux = speed_add;

  // TILE ISSUES TO THE SHARED UNIT: the speed pass first, then lambda
  assign lambda_issue = dt_pending && !speed_issue;
  assign issue_valid = speed_issue || dt_pending;
  assign issue_op = speed_issue ? speed_issue_op : SHARED_DIV;
  assign issue_x = speed_issue ? speed_x : dt_value;
  assign issue_y = speed_issue ? speed_y : cfg_dx;
  assign issue_tag = speed_issue ? (speed_issue_op == SHARED_DIV ? TAG_QUOTIENT : TAG_ROOT) : TAG_LAMBDA;

  // WAVE SPEEDS: largest magnitude of SL and SR over a step, NaN above every number
  logic wave_in;
  logic wave_in_end;
  logic wave_in_parity;
  logic [30:0] wave_in_value;
  logic [1:0][30:0] wave_max;
  logic [1:0][1:0] wave_ends;
  logic [30:0] wave_next;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wave_in <= 1'b0;
    end else begin
      wave_in <= |lane_wave_valid && advance;
    end
    wave_in_end <= 1'b0;
    wave_in_parity <= 1'b0;
    wave_in_value <= '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_wave_valid[l]) begin
        wave_in_end <= lane_wave_end[l] && lane_wave_stage[l];
        wave_in_parity <= lane_wave_parity[l];
        wave_in_value <= lane_wave_value[l][30:0];
      end
    end
  end

  assign wave_next = wave_in_value > wave_max[wave_in_parity] ? wave_in_value : wave_max[wave_in_parity];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wave_max <= '0;
      wave_ends <= '0;
      wave_valid <= 1'b0;
      wave_last <= '0;
    end else begin
      wave_valid <= 1'b0;
      if (wave_in) begin
        if (wave_in_end && wave_ends[wave_in_parity] == 2'(LANES - 1)) begin
          wave_valid <= 1'b1;
          wave <= {1'b0, wave_next};
          wave_last <= {1'b0, wave_next};
          wave_max[wave_in_parity] <= '0;
          wave_ends[wave_in_parity] <= '0;
        end else begin
          wave_max[wave_in_parity] <= wave_next;
          wave_ends[wave_in_parity] <= wave_ends[wave_in_parity] + 2'(wave_in_end);
        end
      end
      if (speed_done) begin
        wave_valid <= 1'b1;
        wave <= speed_value;
        wave_last <= speed_value;
      end
    end
  end

  // ASSERTIONS
  a_lambda_gate: assert property (@(posedge core_clk) disable iff (!rst_n)
    (advance && !virus) |-> !lambda_wait);
  a_cons_stage: assert property (@(posedge core_clk) disable iff (!rst_n)
    (write_now[MEM_CONS] && advance) |->
      ((slot_lane_mask[MEM_CONS] & lane_cons_stage) != '0) == slot_iteration[MEM_CONS].lane.stage);
  a_one_master: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(speed_active && running));

endmodule
