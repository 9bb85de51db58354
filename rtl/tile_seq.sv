// Tile sequencer: frame, stages, SRAM slots, ghosts, dt gate, wave speeds, errors and the speed pass.
module tile_seq
  import fvs_pkg::*;
  import lane_rom_pkg::*;
  import tile_seq_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic virus,
  input  logic virus_next,                  // virus in the next cycle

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
  output logic advance,                     // the solver clock has an edge in this cycle
  output logic advance_sram,                // copy of advance for the SRAM request registers
  output logic [4:0] frame_cycle,
  output lane_desc_t [LANES-1:0] lane_desc,
  output logic [1:0][31:0] lambda,
  output logic [1:0][31:0] lambda_half,
  output logic [1:0] lambda_valid,
  input  logic [LANES-1:0] lam_request,
  input  logic [LANES-1:0] lam_parity,
  input  logic [LANES-1:0] lam_request_next,
  input  logic [LANES-1:0] lam_parity_next,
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
  logic speed_active;
  logic speed_next;
  logic written;
  logic [1:0] written_lane;
  iteration_t written_iteration;

  // FRAME AND SOLVER ENABLE
  // The enable is decided a cycle ahead from the lambda requests as they will stand after the edge, so that it
  // leaves registers. A lambda that turns valid is seen a cycle late. Ghosts never lower it, since the sweep waits
  // for them with idle frames.
  logic lambda_wait_next;
  logic advance_next;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_cycle <= '0;
    end else if (advance) begin
      frame_cycle <= frame_cycle + 1'b1;
    end
  end

  assign advance_next = ((running || speed_next) && !lambda_wait_next) || virus_next;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
      advance_sram <= 1'b0;
      stall <= 1'b0;
    end else begin
      advance <= advance_next;
      advance_sram <= advance_next;
      stall <= lambda_wait_next;
    end
  end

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
  logic sweep_held;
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
    .ghost_valid(ghost_valid),
    .record(record),
    .item(record_item),
    .active(sweep_active),
    .ending(sweep_ending),
    .held(sweep_held)
  );

  // ITERATIONS IN FLIGHT, BY LANE AND AGE
  iteration_t [LANES-1:0] lane_next;
  iteration_t [LANES-1:0][AGES-1:0] history;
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
        history[l] <= '0;
      end else if (frame_start[l]) begin
        slope_item[l] <= record_item[l];
        history[l] <= {history[l][AGES-2:0], lane_next[l]};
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

  // SRAM SLOTS OF THE NEXT CYCLE
  // Slots are decoded a cycle ahead and registered. A lane whose frame starts at this edge is seen with its
  // iterations one age older.
  logic [4:0] frame_next;
  logic [2:0][1:0] slot_master;
  logic [2:0][1:0] slot_lane;
  logic [2:0] slot_write;
  logic [2:0][1:0] slot_side;
  logic [2:0][2:0] slot_age;
  logic [2:0] slot_last;
  iteration_t [LANES-1:0][AGES:0] extended;   // the next iteration, then the history
  slope_item_t [LANES-1:0] slope_item_next;

  assign frame_next = frame_cycle + 5'(advance);

  tile_seq_slots u_slots (
    .cycle(frame_next),
    .master(slot_master),
    .lane(slot_lane),
    .write(slot_write),
    .side(slot_side),
    .age(slot_age),
    .last(slot_last)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_next
    assign extended[l] = {history[l], lane_next[l]};
    assign slope_item_next[l] = frame_start[l] ? record_item[l] : slope_item[l];
  end

  function automatic iteration_t iteration_at(input iteration_t [LANES-1:0][AGES:0] list,
                                              input logic [LANES-1:0] shift, input logic [1:0] lane,
                                              input logic [2:0] age);
    iteration_at = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int a = 0; a <= AGES; a++) begin
        if (lane == 2'(l) && {1'b0, age} + 4'(!shift[l]) == 4'(a)) begin
          iteration_at = list[l][a];
        end
      end
    end
  endfunction

  function automatic slope_item_t item_at(input slope_item_t [LANES-1:0] list, input logic [1:0] lane);
    item_at = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane == 2'(l)) begin
        item_at = list[l];
      end
    end
  endfunction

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

  // what a slot asks of the SRAM
  typedef struct packed {
    logic valid;
    logic write;
    logic [7:0] row;
    logic lane_write;                       // a lane's row write that is not suppressed
    logic checked;                          // a written row, checked for errors
    logic [1:0] master;
    logic [1:0] lane;
  } slot_t;

  slot_t [2:0] slot_next;
  slot_t [2:0] slot;
  return_t [2:0] return_next;
  return_t [2:0] slot_return;
  iteration_t written_next;
  iteration_t slot_iteration;
  logic slot_cons_stage;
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

    assign it = iteration_at(extended, frame_start, slot_lane[m], slot_age[m]);
    assign work = item_at(slope_item_next, slot_lane[m]);

    always_comb begin
      lane_mask = '0;
      for (int l = 0; l < LANES; l++) begin
        lane_mask[l] = slot_lane[m] == 2'(l);
      end
    end

    always_comb begin
      side = '0;
      wanted = 1'b0;
      version = 1'b0;
      return_next[m] = '0;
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
          return_next[m].capture = wanted ? lane_mask : '0;
          if (m == MEM_SLOPE && slot_side[m] == 2'd0) begin
            return_next[m].area = it.area;
          end
        end
      end else if (slot_master[m] == 2'd2) begin
        version = work.stage;
        wanted = work.valid;
        case (slot_side[m])
          2'd0: side = work.below;
          2'd2: side = work.above;
          default: side = work.centre;
        endcase
      end

      // ghost sides: a wall reads its end cell, host and partner ghosts come from the store
      kind = cfg_end_kind[2*side.ghost_end +: 2];
      slot_next[m].valid = wanted;
      slot_next[m].write = slot_write[m];
      slot_next[m].row = side.row;
      slot_next[m].lane_write = wanted && slot_write[m] && slot_master[m] == 2'd1;
      slot_next[m].checked = wanted && slot_write[m];
      slot_next[m].master = slot_master[m];
      slot_next[m].lane = slot_lane[m];
      if (side.ghost && !slot_write[m] && wanted) begin
        if (m == MEM_PRIM && kind == 2'd1) begin
          return_next[m].negate_u = 1'b1;
        end else if (m == MEM_PRIM) begin
          slot_next[m].valid = 1'b0;
          return_next[m].ghost = 1'b1;
          return_next[m].ghost_end = side.ghost_end;
          return_next[m].version = version;
          return_next[m].release_ghost = slot_master[m] == 2'd1 && slot_last[m];
        end else begin
          // a ghost has zero slope; its face area comes from the configuration
          slot_next[m].valid = 1'b0;
          return_next[m].zero = 1'b1;
          if (return_next[m].area == 2'd0) begin
            return_next[m].area = 2'd3;
          end
        end
      end
    end
  end

  assign written_next = g_slot[MEM_PRIM].it;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot <= '0;
      slot_return <= '0;
    end else begin
      slot <= slot_next;
      slot_return <= return_next;
    end
    slot_iteration <= written_next;
    slot_cons_stage <= g_slot[MEM_CONS].it.lane.stage;
  end

  // REQUESTS OF THIS CYCLE: the speed pass owns the primitive memory while it runs
  logic [2:0] write_now;
  logic [2:0] row_written;

  for (genvar m = 0; m < 3; m++) begin : g_request
    always_comb begin
      request_valid[m] = slot[m].valid;
      request_write[m] = slot[m].write;
      request_row[m] = slot[m].row;
      if (m == MEM_PRIM && speed_active) begin
        request_valid[m] = speed_read;
        request_write[m] = 1'b0;
        request_row[m] = speed_row;
      end
      // lanes write the primitive and conservative rows, the slope unit the slope rows
      request_wdata[m] = '0;
      if (m == MEM_SLOPE) begin
        request_wdata[m] = slope_wdata;
      end else begin
        for (int l = 0; l < LANES; l++) begin
          if (slot[m].lane == 2'(l)) begin
            request_wdata[m] = m == MEM_PRIM ? lane_prim_wdata[l] : lane_cons_wdata[l];
          end
        end
      end
    end

    assign write_now[m] = slot[m].lane_write;
    assign row_written[m] = slot[m].checked && !speed_active;
  end

  // RETURN PATH, TWO SOLVER CYCLES AFTER THE SLOT
  return_t [2:0] return_first;
  return_t [2:0] return_second;
  logic hold_use;
  logic [95:0] hold_row;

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

    // ghosts replace primitive rows, and a ghost's slope row is zero with its face area
    always_comb begin
      return_row[m] = sram_rdata[m];
      if (m == MEM_PRIM) begin
        if (back.ghost) begin
          return_row[m] = {32'h0, ghost_p[back.ghost_end][back.version], ghost_u[back.ghost_end][back.version],
                           ghost_rho[back.ghost_end][back.version]};
        end
        if (back.negate_u) begin
          return_row[m][63] = !sram_rdata[m][63];
        end
        if (hold_use) begin
          return_row[m][95:0] = hold_row;
        end
      end
      if (m == MEM_SLOPE) begin
        if (back.zero) begin
          return_row[m][95:0] = '0;
        end
        case (back.area)
          2'd1: return_row[m][127:96] = cfg_area_a;
          2'd2: return_row[m][127:96] = cfg_area_b;
          2'd3: return_row[m][127:96] = '0;
          default: ;
        endcase
      end
    end
  end

  // BOUNDARY ROW OF THE MIDDLE LANE
  // With three lanes the middle lane overwrites the first row of its segment early in the stage, and lane 0
  // reads that row again for its last face. The row is kept as the middle lane's first face read it, and lane 0's
  // last face is served from the copy. The readiness rule keeps the next stage's copy from replacing an unread
  // one, because the middle lane's first slope item waits for lane 0's last rows.
  if (LANES == 3) begin : g_hold
    iteration_t it;
    logic take_next;
    logic use_next;
    logic take_slot;
    logic use_slot;
    logic last_slot;
    logic take_first;
    logic use_first;
    logic last_first;
    logic take_second;
    logic use_second;
    logic last_second;
    logic full;

    assign it = g_slot[MEM_PRIM].it;
    assign take_next = slot_master[MEM_PRIM] == 2'd1 && slot_lane[MEM_PRIM] == 2'd2 && !slot_write[MEM_PRIM] &&
                       slot_side[MEM_PRIM] == 2'd1 && it.lane.kind == KIND_FACE && !it.left.ghost;
    assign use_next = slot_master[MEM_PRIM] == 2'd1 && slot_lane[MEM_PRIM] == 2'd0 && !slot_write[MEM_PRIM] &&
                      slot_side[MEM_PRIM] == 2'd1 && it.lane.kind == KIND_CELL && it.lane.last && !it.right.ghost;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        take_slot <= 1'b0;
        use_slot <= 1'b0;
      end else begin
        take_slot <= take_next;
        use_slot <= use_next;
      end
      last_slot <= slot_last[MEM_PRIM];
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        take_first <= 1'b0;
        use_first <= 1'b0;
        take_second <= 1'b0;
        use_second <= 1'b0;
      end else if (advance) begin
        take_first <= take_slot;
        use_first <= use_slot;
        take_second <= take_first;
        use_second <= use_first;
      end
      if (advance) begin
        last_first <= last_slot;
        last_second <= last_first;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n || (speed_start && !status_busy)) begin
        full <= 1'b0;
      end else if (advance && take_second) begin
        full <= last_second;
      end else if (advance && use_second && last_second) begin
        full <= 1'b0;
      end
      if (advance && take_second) begin
        hold_row <= sram_rdata[MEM_PRIM][95:0];
      end
    end

    assign hold_use = use_second;

    a_hold_taken: assert property (@(posedge core_clk) disable iff (!rst_n)
      (advance && use_second) |-> full);
    a_hold_read: assert property (@(posedge core_clk) disable iff (!rst_n)
      (advance && take_second) |-> !full);
  end else begin : g_no_hold
    assign hold_use = 1'b0;
    assign hold_row = '0;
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
  logic [2:0] checked;                      // slope and conservative rows; the primitive row is written
  logic [2:0][95:0] checked_data;
  logic [8:0] written_cells;
  logic [8:0] written_split;
  logic [3:0][8:0] end_row;
  logic [3:0] end_used;
  logic [3:0] end_pending;
  logic [3:0][95:0] end_words;
  logic [3:0] end_version_stage;
  logic [3:0] end_version_parity;
  logic [1:0] done_count;
  logic sticky_error;
  logic dt_error;
  logic speed_done;
  logic speed_return;
  logic [7:0] speed_return_row;

  function automatic logic above_zero(input logic [31:0] x);
    above_zero = !x[31] && x[30:23] != 8'h00 && x[30:23] != 8'hff;
  endfunction

  function automatic logic finite(input logic [31:0] x);
    finite = x[30:23] != 8'hff;
  endfunction

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      written <= 1'b0;
      checked <= '0;
    end else begin
      written <= write_now[MEM_PRIM] && advance;
      for (int m = 1; m < 3; m++) begin
        checked[m] <= row_written[m] && advance;
      end
    end
    written_iteration <= slot_iteration;
    written_lane <= slot[MEM_PRIM].lane;
    for (int m = 0; m < 3; m++) begin
      checked_data[m] <= request_wdata[m][95:0];
    end
    written_cells <= cfg_cells;
    written_split <= cfg_split;
  end

  assign end_row[0] = 9'd0;
  assign end_row[1] = written_split - 9'd1;
  assign end_row[2] = written_split;
  assign end_row[3] = written_cells - 9'd1;
  assign end_used = {1'b1, written_split != written_cells, written_split != written_cells, 1'b1};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sticky_error <= 1'b0;
      end_pending <= '0;
      done_count <= '0;
    end else begin
      if (speed_start && !status_busy) begin
        sticky_error <= 1'b0;
      end
      if (written && (!above_zero(checked_data[MEM_PRIM][31:0]) || !above_zero(checked_data[MEM_PRIM][95:64]))) begin
        sticky_error <= 1'b1;
      end
      for (int m = 0; m < 3; m++) begin
        if ((m == 0 ? written : checked[m]) &&
            (!finite(checked_data[m][31:0]) || !finite(checked_data[m][63:32]) || !finite(checked_data[m][95:64]))) begin
          sticky_error <= 1'b1;
        end
      end
      if (dt_error) begin
        sticky_error <= 1'b1;
      end
      if (written) begin
        for (int e = 0; e < 4; e++) begin
          if (end_used[e] && {1'b0, written_iteration.own} == end_row[e]) begin
            end_pending[e] <= 1'b1;
            end_words[e] <= checked_data[MEM_PRIM];
            end_version_stage[e] <= written_iteration.lane.stage;
            end_version_parity[e] <= written_iteration.lane.parity;
          end
        end
        if (written_iteration.lane.last) begin
          done_count <= done_count == 2'(LANES - 1) ? 2'd0 : done_count + 2'd1;
        end
      end

      // The speed pass reads every end row as loaded. Its words go out when the pass ends, tagged as
      // stage 2 of parity 1, because they are the ghosts of step 0's first stage.
      if (speed_return) begin
        for (int e = 0; e < 4; e++) begin
          if ({1'b0, speed_return_row} == end_row[e]) begin
            end_words[e] <= return_row[MEM_PRIM][95:0];
            end_version_stage[e] <= 1'b1;
            end_version_parity[e] <= 1'b1;
          end
        end
      end
      if (speed_done) begin
        end_pending <= end_used;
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

  // DT GATE, FOR THE NEXT CYCLE
  always_comb begin
    lambda_wait_next = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lambda_wait_next |= lam_request_next[l] && !lambda_valid[lam_parity_next[l]];
    end
  end

  // STALL COUNT
  // Cycles with the enable held, and a whole frame for every idle frame that the sweep issues to wait.
  localparam logic [23:0] FRAME_CYCLES = 24'd32;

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
    end else if (sweep_step && sweep_held) begin
      stall_count <= stall_count > '1 - FRAME_CYCLES ? '1 : stall_count + FRAME_CYCLES;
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
    .active_next(speed_next),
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

  // rows of the speed pass's reads as they return
  logic [1:0] speed_read_q;
  logic [1:0][7:0] speed_row_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      speed_read_q <= '0;
    end else begin
      speed_read_q <= {speed_read_q[0], speed_active && speed_read};
    end
    speed_row_q <= {speed_row_q[0], speed_row};
  end

  assign speed_return = speed_read_q[1];
  assign speed_return_row = speed_row_q[1];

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
  logic lambda_blocked;
  logic cons_stage_seen;

  always_comb begin
    lambda_blocked = 1'b0;
    cons_stage_seen = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lambda_blocked |= lam_request[l] && !lambda_valid[lam_parity[l]];
      if (slot[MEM_CONS].lane == 2'(l)) begin
        cons_stage_seen = lane_cons_stage[l];
      end
    end
  end

  a_lambda_gate: assert property (@(posedge core_clk) disable iff (!rst_n)
    (advance && !virus) |-> !lambda_blocked);
  a_ghost_gate: assert property (@(posedge core_clk) disable iff (!rst_n)
    (advance && slot_return[MEM_PRIM].ghost) |-> ghost_valid[slot_return[MEM_PRIM].ghost_end][slot_return[MEM_PRIM].version]);
  a_cons_stage: assert property (@(posedge core_clk) disable iff (!rst_n)
    (write_now[MEM_CONS] && advance) |-> cons_stage_seen == slot_cons_stage);
  a_one_master: assert property (@(posedge core_clk) disable iff (!rst_n)
    !(speed_active && running));

endmodule
