A run takes STEPS with its sched_start pulse, and the sequencer, the CFL
reduction and the ghost exchange use that value. Before, they read the live
register, so a STEPS write during a run could end the run with stages still
in the tiles, or leave it active until a core reset.

--- a/rtl/fvs_top.sv
+++ b/rtl/fvs_top.sv
@@ -513,6 +513,7 @@
   );
 
   // STEP SEQUENCER
+  logic [15:0]      run_steps;
   logic             run_start;
   logic             dt_error;
   logic             final_collected;
@@ -532,6 +533,7 @@
     .sched_start      (sched_start),
     .sched_done       (sched_done),
     .steps            (steps),
+    .run_steps        (run_steps),
     .error_end        (error_end),
     .tile_done        (tile_step_done),
     .tile_error       (tile_step_error),
@@ -610,7 +612,7 @@
     .run_start      (run_start),
     .run_active     (run_active),
     .enable         (reduce_enable),
-    .steps          (steps),
+    .steps          (run_steps),
     .wave_valid     (station_wave_valid[0]),
     .wave           (station_wave[0]),
     .speed_ready    (speed_ready),
@@ -631,7 +633,7 @@
     .scan_en          (scan_en),
     .run_start        (run_start),
     .run_active       (run_active),
-    .steps            (steps),
+    .steps            (run_steps),
     .done_all         (done_all),
     .ahead            (ahead),
     .speed_done       (speed_done),
--- a/rtl/step_seq.sv
+++ b/rtl/step_seq.sv
@@ -7,6 +7,7 @@
   input  logic             sched_start,
   output logic             sched_done,
   input  logic [15:0]      steps,
+  output logic [15:0]      run_steps,         // STEPS at the run's start pulse
   output logic             error_end,         // a run stopped by an error ends
 
   // TILES
@@ -137,6 +138,14 @@
 
   assign error_end = finish_run & (state == FINISH);
 
+  // STEPS is taken once, with the pulse that starts the run, so that a later write acts from the
+  // next run.
+  always_ff @(posedge clk) begin
+    if (start_q & ~run_active & ~start_pending) begin
+      run_steps <= steps;
+    end
+  end
+
   // STAGE COUNTS
   // A tile queues at most two stages, so no tile is more than two stages past the slowest.
   logic [16:0] goes;
@@ -264,7 +273,7 @@
       tile_stop <= 1'b0;
       stop_later <= 1'b0;
       bad_dt_sent <= 1'b0;
-      stop_step <= (error_any | cfl_error) ? 17'd0 : {1'b0, steps};
+      stop_step <= (error_any | cfl_error) ? 17'd0 : {1'b0, run_steps};
     end
     else begin
       // flags of the next step count once this one completes
@@ -439,13 +448,13 @@
   // STATE MACHINE
   logic normal_end;
 
-  assign normal_end = (clean_steps == {1'b0, steps}) & ({1'b0, packet_step} == clean_steps) & final_collected;
+  assign normal_end = (clean_steps == {1'b0, run_steps}) & ({1'b0, packet_step} == clean_steps) & final_collected;
   assign speed_request = state == SPEED_WRITE;
 
   always_comb begin
     finish_run = 1'b0;
     case (state)
-      SPEED_WAIT: finish_run = (steps == 16'd0) & speed_done & final_collected & ~stop_now;
+      SPEED_WAIT: finish_run = (run_steps == 16'd0) & speed_done & final_collected & ~stop_now;
       RUN:        finish_run = normal_end & ~stop_now;
       FINISH:     finish_run = error_valid & error_ready;
       default:    finish_run = 1'b0;
@@ -480,7 +489,7 @@
           if (stop_now) begin
             state <= FINISH;
           end
-          else if ((steps != 16'd0) & speed_done & (dt_count != 17'd0) & first_ghosts_done) begin
+          else if ((run_steps != 16'd0) & speed_done & (dt_count != 17'd0) & first_ghosts_done) begin
             state <= RUN;
           end
         end
