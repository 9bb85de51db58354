// Bound into every tile sequencer, the reads of a primitive row that the same stage has already rewritten.
module meeting_watch
  import fvs_pkg::*;
  import tile_seq_pkg::*;
(
  input logic core_clk,
  input logic rst_n,
  input logic speed_start,
  input logic advance,
  input logic frame_step,                   // the sweep issues the records of the next frame
  input logic held,                         // as idle frames in every lane
  input logic stage_begin,
  input logic begin_stage,                  // 0 for stage 1
  input iteration_t [LANES-1:0] record,
  input slope_item_t [LANES-1:0] items,     // the item that each lane's slope work runs in this cycle
  input logic written,                      // a lane's primitive row write
  input logic [1:0] written_lane,
  input iteration_t written_iteration,
  input logic [95:0] written_data,
  input logic stage_done,                   // the speed pass or a stage has written its last row
  input logic [8:0] cells,
  input logic read_valid,                   // the primitive memory's request of this cycle
  input logic read_write,
  input logic [1:0] read_master,            // 1 for a lane, 2 for the slope unit
  input logic [1:0] read_lane,
  input logic [7:0] read_row,
  input iteration_t read_iteration          // the lane's iteration of the request
);

  longint cycle = 0;
  int     idle_frames = 0;
  int     step = -1;
  bit     stage_two = 1'b0;                 // the stage begun last
  bit     issued = 1'b0;

  bit     row_known [256];
  bit     row_stage [256];                  // stage bit of the row's last write
  int     row_lane [256];
  longint row_cycle [256];
  int     issue_idle [256];                 // idle frames before the row's last cell iteration issued
  logic [95:0] row_data [256];
  int     dones = 0;
  bit     print_rows = 1'b0;
  bit     reader_stage;
  bit     held_row;

  int     printed_lane = -1;
  int     printed_row = -1;
  longint printed_cycle = 0;

  initial begin
    $display("meeting watch: %m: %0d lanes", LANES);
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    issued <= frame_step && !held;
    if (rst_n) begin

      // runs, steps and stages
      if (speed_start) begin
        step = -1;
        dones = 0;
        for (int r = 0; r < 256; r++) begin
          row_known[r] = 1'b0;
        end
      end
      if (stage_begin) begin
        stage_two = begin_stage;
        if (!begin_stage) begin
          step++;
        end
      end
      if (frame_step && held) begin
        idle_frames++;
      end

      // records issued at the last sweep step
      if (issued) begin
        for (int l = 0; l < LANES; l++) begin
          if (record[l].lane.kind == KIND_CELL) begin
            issue_idle[record[l].own] = idle_frames;
          end
        end
      end

      // primitive row writes
      if (written) begin
        row_known[written_iteration.own] = 1'b1;
        row_stage[written_iteration.own] = written_iteration.lane.stage;
        row_lane[written_iteration.own] = written_lane;
        row_cycle[written_iteration.own] = cycle;
        row_data[written_iteration.own] = written_data;
      end

      // rows at the end of every step, a cycle after the last write of its stage 2
      if (print_rows) begin
        for (int r = 0; r < int'(cells); r++) begin
          $display("meeting watch: %m: step %0d row %0d: %h %h %h", (dones - 3) / 2, r, row_data[r][31:0],
                   row_data[r][63:32], row_data[r][95:64]);
        end
      end
      print_rows <= 1'b0;
      if (stage_done) begin
        dones++;
        print_rows <= dones >= 3 && dones % 2 == 1;
      end

      // A read of a row whose last write carries the reader's stage bit reads the current stage's row, because
      // the stage before has written that row with the other bit before any read was allowed. Lane 0's reads of
      // row A at three lanes are left out, since the sequencer answers them from its held copy.
      if (advance && read_valid && !read_write && (read_master == 2'd1 || read_master == 2'd2)) begin
        for (int l = 0; l < LANES; l++) begin
          reader_stage = read_master == 2'd2 ? items[l].stage : read_iteration.lane.stage;
          held_row = LANES == 3 && l == 0 && read_master == 2'd1 && 9'(read_row) == 9'((int'(cells) * 171) >> 9);
          if (read_lane == 2'(l) && row_known[read_row] && row_stage[read_row] == reader_stage && !held_row &&
              !(printed_lane == l && printed_row == read_row && cycle - printed_cycle < 64)) begin
            printed_lane = l;
            printed_row = read_row;
            printed_cycle = cycle;
            $display("meeting watch: %m: cycle %0d: step %0d stage %0d: lane %0d %s %0d reads row %0d, written by lane %0d of the same stage %0d cycles before, %0d idle frames since its iteration issued",
                     cycle, (reader_stage && !stage_two) ? step - 1 : step, reader_stage + 1, l,
                     read_master == 2'd2 ? "slope item of row" : "iteration of cell",
                     read_master == 2'd2 ? items[l].centre.row : read_iteration.own, read_row, row_lane[read_row],
                     cycle - row_cycle[read_row], idle_frames - issue_idle[read_row]);
          end
        end
      end
    end
  end

endmodule

bind tile_seq meeting_watch u_meeting_watch (
  .core_clk          (core_clk),
  .rst_n             (rst_n),
  .speed_start       (speed_start),
  .advance           (advance),
  .frame_step        (sweep_step),
  .held              (sweep_held),
  .stage_begin       (queue_pop),
  .begin_stage       (queue[0][1]),
  .record            (record),
  .items             (slope_item),
  .written           (written),
  .written_lane      (written_lane),
  .written_iteration (written_iteration),
  .written_data      (checked_data[MEM_PRIM]),
  .stage_done        (stage_done),
  .cells             (cfg_cells),
  .read_valid        (slot[MEM_PRIM].valid),
  .read_write        (slot[MEM_PRIM].write),
  .read_master       (slot[MEM_PRIM].master),
  .read_lane         (slot[MEM_PRIM].lane),
  .read_row          (slot[MEM_PRIM].row),
  .read_iteration    (slot_iteration)
);
