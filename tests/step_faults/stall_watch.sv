// Bound into every tile sequencer, the count of idle frames and dt-gate cycles of each step of the last run.
module stall_watch (
  input logic core_clk,
  input logic rst_n,
  input logic speed_start,
  input logic busy,
  input logic advance,
  input logic virus,
  input logic frame_step,                   // the sweep decides the records of the next frame
  input logic held,                         // and issues an idle frame in every lane to wait
  input logic stage_begin,
  input logic begin_stage,                  // 0 for stage 1
  input logic stage_done                    // the speed pass or a stage has written its last row
);

  localparam int MAX_STEPS = 64;

  int step = -1;
  int dones = 0;
  int idle_frames [MAX_STEPS];
  int gate_cycles [MAX_STEPS];

  // A new run begins with the speed pass of an idle tile, and a step with its first stage.
  always @(posedge core_clk) begin
    if (rst_n) begin
      if (speed_start && !busy) begin
        step = -1;
        dones = 0;
      end
      if (stage_begin && !begin_stage && step < MAX_STEPS - 1) begin
        step++;
        idle_frames[step] = 0;
        gate_cycles[step] = 0;
      end
      if (step >= 0 && frame_step && held) begin
        idle_frames[step]++;
      end
      if (step >= 0 && busy && !advance && !virus) begin
        gate_cycles[step]++;
      end
    end
  end

  // The first done of a run is the speed pass's, then stages 1 and 2 of each step end in turn. A step's frames
  // are all issued by the end of its stage 2, though the sweep may already wait in the next step.
  always @(posedge core_clk) begin
    if (rst_n && stage_done) begin
      dones++;
      if (dones >= 3 && dones % 2 == 1 && (dones - 3) / 2 < MAX_STEPS) begin
        $display("stall watch: %m: step %0d: %0d idle frames, %0d gate cycles", (dones - 3) / 2,
                 idle_frames[(dones - 3) / 2], gate_cycles[(dones - 3) / 2]);
      end
    end
  end

endmodule

bind tile_seq stall_watch u_stall_watch (
  .core_clk    (core_clk),
  .rst_n       (rst_n),
  .speed_start (speed_start),
  .busy        (status_busy),
  .advance     (advance),
  .virus       (virus),
  .frame_step  (sweep_step),
  .held        (sweep_held),
  .stage_begin (queue_pop),
  .begin_stage (queue[0][1]),
  .stage_done  (stage_done)
);
