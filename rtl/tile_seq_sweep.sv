// Iteration sequence of a stage for every lane, with the slope-unit work item of each iteration.
module tile_seq_sweep
  import fvs_pkg::*;
  import tile_seq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic step,                        // produce the next record
  input  logic start,                       // begin the queued stage at this step
  input  logic start_stage,
  input  logic start_parity,
  input  logic [8:0] cells,
  input  logic [8:0] split,
  input  logic [7:0] end_kind,
  input  logic restart,                     // a new run: the host's rows are ready for the first stage
  input  logic written,                     // a lane wrote a primitive row
  input  logic [1:0] written_lane,
  input  logic written_stage,
  input  logic written_parity,
  input  logic [3:0][1:0] ghost_valid,      // host and partner ghost versions in the store
  output iteration_t [LANES-1:0] record,
  output slope_item_t [LANES-1:0] item,
  output logic active,                      // a stage has iterations left
  output logic ending,                      // this step issues the last iterations of the stage
  output logic held                         // this step issues idle frames to wait for rows or ghosts
);

  typedef enum logic [1:0] {
    PHASE_DONE = 2'd0,
    PHASE_FIRST = 2'd1,
    PHASE_RUN = 2'd2,
    PHASE_LEAD = 2'd3                       // three lanes: the middle lane's slope of the row below its segment
  } phase_t;

  logic stage;
  logic parity;
  logic [8:0] stage_cells;
  logic [8:0] stage_split;
  logic [8:0] stage_last;                   // the last cell, and the ones before each split, kept from the start
  logic [8:0] stage_half_last;
  logic [8:0] stage_before_split;
  phase_t [LANES-1:0] phase;
  logic [LANES-1:0][8:0] cursor;
  logic [LANES-1:0] split_done;
  logic [LANES-1:0][8:0] low;
  logic [LANES-1:0][8:0] high;

  // NEIGHBOURS OF A CELL, GHOSTS AT RUNNER ENDS
  function automatic side_t row_side(input logic [8:0] x);
    row_side = '0;
    row_side.row = x[7:0];
  endfunction

  function automatic side_t ghost_side(input logic [1:0] end_index, input logic [8:0] x);
    ghost_side.ghost = 1'b1;
    ghost_side.ghost_end = end_index;
    ghost_side.row = x[7:0];
  endfunction

  function automatic side_t left_of(input logic [8:0] x, input logic [8:0] splitting);
    if (x == 9'd0) begin
      left_of = ghost_side(2'd0, x);
    end else if (x == splitting) begin
      left_of = ghost_side(2'd2, x);
    end else begin
      left_of = row_side(x - 9'd1);
    end
  endfunction

  function automatic side_t right_of(input logic [8:0] x, input logic [8:0] last, input logic [8:0] before_split);
    if (x == last) begin
      right_of = ghost_side(2'd3, x);
    end else if (x == before_split) begin
      right_of = ghost_side(2'd1, x);
    end else begin
      right_of = row_side(x + 9'd1);
    end
  endfunction

  function automatic logic [1:0] area_of(input side_t left);
    if (!left.ghost) begin
      area_of = 2'd0;
    end else if (left.ghost_end == 2'd0) begin
      area_of = 2'd1;
    end else begin
      area_of = 2'd2;
    end
  endfunction

  // SEGMENTS: lane 0 up from cell 0, lane 1 down from the last cell, lane 2 up from the first third
  logic [8:0] half_cells;
  logic [8:0] third;
  logic [17:0] third_product;

  assign half_cells = {1'b0, stage_cells[8:1]};
  assign third_product = stage_cells * 9'd171;
  assign third = third_product[17:9];

  if (LANES == 1) begin : g_one
    assign low[0] = '0;
    assign high[0] = stage_last;
  end else if (LANES == 2) begin : g_two
    assign low[0] = '0;
    assign high[0] = stage_half_last;
    assign low[1] = half_cells;
    assign high[1] = stage_last;
  end else begin : g_three
    assign low[0] = '0;
    assign high[0] = third - 9'd1;
    assign low[1] = {third[7:0], 1'b0};
    assign high[1] = stage_last;
    assign low[2] = third;
    assign high[2] = {third[7:0], 1'b0} - 9'd1;
  end

  // NEXT ITERATION OF EVERY LANE
  iteration_t [LANES-1:0] next_record;
  slope_item_t [LANES-1:0] next_item;
  logic [LANES-1:0] wants_split;
  logic [LANES-1:0] finishes;
 logic any_split;
  logic down;
  logic [8:0] x;
  side_t near;

  always_comb begin
    down = 1'b0;
    x = '0;
    near = '0;
    for (int l = 0; l < LANES; l++) begin
      down = l % 2 == 1;
      x = cursor[l];
      near = '0;
      next_record[l] = '0;
      next_item[l] = '0;
      wants_split[l] = 1'b0;
      finishes[l] = 1'b0;
      next_record[l].lane.stage = stage;
      next_record[l].lane.parity = parity;
      next_item[l].stage = stage;
      if (LANES == 3 && phase[l] == PHASE_LEAD) begin
        next_item[l].valid = low[l] != '0;
        next_item[l].centre = row_side(low[l] - 9'd1);
        next_item[l].below = left_of(low[l] - 9'd1, stage_split);
        next_item[l].above = right_of(low[l] - 9'd1, stage_last, stage_before_split);
      end else if (phase[l] == PHASE_FIRST) begin
        next_record[l].lane.kind = KIND_FACE;
        next_item[l].valid = 1'b1;
        if (!down) begin
          next_record[l].left = left_of(low[l], stage_split);
          next_record[l].right = row_side(low[l]);
          next_record[l].area = area_of(next_record[l].left);
          next_item[l].centre = row_side(low[l]);
          next_item[l].below = left_of(low[l], stage_split);
          next_item[l].above = right_of(low[l], stage_last, stage_before_split);
        end else begin
          next_record[l].left = row_side(high[l]);
          next_record[l].right = right_of(high[l], stage_last, stage_before_split);
          next_item[l].centre = row_side(high[l]);
          next_item[l].below = left_of(high[l], stage_split);
          next_item[l].above = right_of(high[l], stage_last, stage_before_split);
        end
      end else if (phase[l] == PHASE_RUN) begin
        if (!down && x == stage_split && x != low[l] && !split_done[l]) begin
          wants_split[l] = 1'b1;
          next_record[l].lane.kind = KIND_FACE;
          next_record[l].left = ghost_side(2'd2, x);
          next_record[l].right = row_side(x);
          next_record[l].area = 2'd2;
          next_item[l].valid = 1'b1;
          next_item[l].centre = row_side(x);
          next_item[l].below = ghost_side(2'd2, x);
          next_item[l].above = right_of(x, stage_last, stage_before_split);
        end else if (down && x == stage_before_split && x != high[l] && !split_done[l]) begin
          wants_split[l] = 1'b1;
          next_record[l].lane.kind = KIND_FACE;
          next_record[l].left = row_side(x);
          next_record[l].right = ghost_side(2'd1, x);
          next_item[l].valid = 1'b1;
          next_item[l].centre = row_side(x);
          next_item[l].below = left_of(x, stage_split);
          next_item[l].above = ghost_side(2'd1, x);
        end else if (!down) begin
          near = right_of(x, stage_last, stage_before_split);
          next_record[l].lane.kind = KIND_CELL;
          next_record[l].lane.last = x == high[l];
          next_record[l].left = row_side(x);
          next_record[l].right = near;
          next_record[l].own = x[7:0];
          finishes[l] = x == high[l];
          next_item[l].valid = !near.ghost;
          next_item[l].centre = near;
          next_item[l].below = row_side(x);
          next_item[l].above = right_of(x + 9'd1, stage_last, stage_before_split);
        end else begin
          near = left_of(x, stage_split);
          next_record[l].lane.kind = KIND_CELL;
          next_record[l].lane.last = x == low[l];
          next_record[l].left = near;
          next_record[l].right = row_side(x);
          next_record[l].own = x[7:0];
          next_record[l].area = area_of(near);
          finishes[l] = x == low[l];
          next_item[l].valid = !near.ghost;
          next_item[l].centre = near;
          next_item[l].above = row_side(x);
          next_item[l].below = left_of(x - 9'd1, stage_split);
        end
      end

      // Three lanes: the middle lane forms the half-slopes of the two rows at its lower boundary at the start of the
      // stage. Lane 0 leaves them out, since it would read a row that the middle lane has overwritten by then.
      if (LANES == 3 && l == 0 && !next_item[l].centre.ghost &&
          {1'b0, next_item[l].centre.row} >= low[LANES-1] - 9'd1) begin
        next_item[l].valid = 1'b0;
      end
    end
  end

  // A lane that has no runner split to cross waits while another lane crosses its own.
  assign any_split = |wants_split;

  // ROW READINESS: a row is read only after the previous stage has written it
  logic [LANES-1:0][1:0] writing;           // stage and parity of the rows a lane is writing
  logic [LANES-1:0][8:0] written_count;
  logic [LANES-1:0] written_any;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      written_any <= '0;
    end else if (written) begin
      for (int l = 0; l < LANES; l++) begin
        if (written_lane == 2'(l)) begin
          if (written_any[l] && writing[l] == {written_stage, written_parity}) begin
            written_count[l] <= written_count[l] + 9'd1;
          end else begin
            writing[l] <= {written_stage, written_parity};
            written_count[l] <= 9'd1;
            written_any[l] <= 1'b1;
          end
        end
      end
    end
  end

  function automatic logic row_ready(input logic [8:0] row, input logic [1:0] reader);
    logic [1:0] previous;
    row_ready = 1'b1;
    previous = reader[1] ? {1'b0, reader[0]} : {1'b1, !reader[0]};
    for (int l = 0; l < LANES; l++) begin
      if (row >= low[l] && row <= high[l]) begin
        if (!written_any[l]) begin
          row_ready = reader == 2'b00;
        end else if (writing[l] == previous) begin
          row_ready = (l % 2 == 1 ? high[l] - row : row - low[l]) < written_count[l];
        end else begin
          row_ready = writing[l] == reader;
        end
      end
    end
  endfunction

  // Host and partner ghosts are waited for here with idle frames, not at their read, because a partner ghost can
  // come from a row that an iteration in flight has yet to write. A version seen valid stays valid until this
  // stage reads it, since the stage two back released it at least two frames earlier.
  function automatic logic side_ready(input side_t side, input logic [1:0] reader);
    if (side.ghost && end_kind[2*side.ghost_end +: 2] != 2'd1) begin
      side_ready = ghost_valid[side.ghost_end][reader[1]];
    end else begin
      side_ready = row_ready({1'b0, side.row}, reader);
    end
  endfunction

  // DECISIONS, REGISTERED: the state changes only at a step, once a frame
  iteration_t [LANES-1:0] planned_record;
  slope_item_t [LANES-1:0] planned_item;
  logic [LANES-1:0] planned_split;
  logic [LANES-1:0] planned_finish;
  logic planned_any_split;
  logic ready;
  logic ready_q;

  always_comb begin
    ready = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      if (planned_record[l].lane.kind != KIND_IDLE) begin
        ready &= side_ready(planned_record[l].left, {stage, parity});
        ready &= side_ready(planned_record[l].right, {stage, parity});
      end
      if (planned_item[l].valid) begin
        ready &= side_ready(planned_item[l].below, {stage, parity});
        ready &= side_ready(planned_item[l].centre, {stage, parity});
        ready &= side_ready(planned_item[l].above, {stage, parity});
      end
    end
  end

  always_ff @(posedge clk) begin
    planned_record <= next_record;
    planned_item <= next_item;
    planned_split <= wants_split;
    planned_finish <= finishes;
    planned_any_split <= any_split;
    ready_q <= ready;
  end

  logic [LANES-1:0] done_after;
  logic hold;

  assign hold = !ready_q;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      done_after[l] = phase[l] == PHASE_DONE || (planned_finish[l] && !(planned_any_split && !planned_split[l]));
    end
  end

  assign active = phase != '0;
  assign ending = active && !hold && (&done_after);
  assign held = active && hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      record <= '0;
      item <= '0;
      stage <= 1'b0;
      parity <= 1'b0;
    end else if (step) begin
      for (int l = 0; l < LANES; l++) begin
        if (hold || (planned_any_split && !planned_split[l])) begin
          record[l] <= '0;
          item[l] <= '0;
        end else begin
          record[l] <= planned_record[l];
          item[l] <= planned_item[l];
          if (LANES == 3 && phase[l] == PHASE_LEAD) begin
            phase[l] <= PHASE_FIRST;
          end else if (phase[l] == PHASE_FIRST) begin
            phase[l] <= PHASE_RUN;
            cursor[l] <= l % 2 == 1 ? high[l] : low[l];
            split_done[l] <= 1'b0;
          end else if (phase[l] == PHASE_RUN) begin
            if (planned_split[l]) begin
              split_done[l] <= 1'b1;
            end else if (planned_finish[l]) begin
              phase[l] <= PHASE_DONE;
            end else if (l % 2 == 1) begin
              cursor[l] <= cursor[l] - 9'd1;
            end else begin
              cursor[l] <= cursor[l] + 9'd1;
            end
          end
        end
      end
      if (start && (!active || ending)) begin
        stage <= start_stage;
        parity <= start_parity;
        stage_cells <= cells;
        stage_split <= split;
        stage_last <= cells - 9'd1;
        stage_half_last <= {1'b0, cells[8:1]} - 9'd1;
        stage_before_split <= split - 9'd1;
        for (int l = 0; l < LANES; l++) begin
          phase[l] <= LANES == 3 && l == 2 ? PHASE_LEAD : PHASE_FIRST;
        end
      end
    end
  end

endmodule
