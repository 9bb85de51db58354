Every issued stage finishes before a run ends. A stage 1 issued before a
tile error gets its dt, and the error report waits for every issued stage,
so the tiles are idle at sched_done and take the host's SPEED write.

--- a/rtl/step_seq.sv
+++ b/rtl/step_seq.sv
@@ -195,7 +195,8 @@
   // ERRORS
   // A tile error stops the run after the step it came in, and a CFL error before the step whose
   // dt it spoiled. The bad dt still goes to the tiles, and the errors that it raises there are
-  // not charged to the step in flight.
+  // not charged to the step in flight. A stage 1 issued before a tile error still gets its dt,
+  // so that every issued stage finishes before the run ends.
   logic        tile_stop;
   logic        bad_dt_sent;
   logic [16:0] stop_step;
@@ -208,7 +209,7 @@
   assign dt_error_new = run_active & dt_valid & dt_error;
   assign stop_now = tile_error_new | dt_error_new;
   assign tile_error_new = run_active & error_any & ~tile_stop & ~bad_dt_sent & ~dt_error_new;
-  assign reduce_enable = ~tile_stop & ~bad_dt_sent;
+  assign reduce_enable = ~bad_dt_sent & (~tile_stop | dt_first);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -363,44 +364,27 @@
   assign packet_dt = dt_hold[packet_step[0]];
 
   // ERROR REPORT
-  // The report waits until the completed steps' packets are out and every stage that can still
-  // run has finished, then gives late flags time to land before it samples them.
-  logic [16:0] target;
-  logic [16:0] stage_limit;
+  // The report waits until the completed steps' packets are out and every issued stage has
+  // finished, so that the tiles are idle when the run ends, then gives late flags time to land
+  // before it samples them.
   logic [16:0] dt_limit;
-  logic        stage_first;
-  logic        dt_first;
+  logic        dt_first;               // a stage 1 is issued whose dt has not gone out
   logic        settled;
   logic [6:0]  report_wait;
 
-  assign stage_limit = {stop_step[15:0], 1'b0};
   assign dt_limit = {dt_count[15:0], 1'b0};
 
-  // The smallest of the three is found over two cycles, which the wait below hides.
   always_ff @(posedge clk) begin
-    stage_first <= (stage_limit < goes) & (stage_limit < dt_limit);
     dt_first <= dt_limit < goes;
   end
 
   always_ff @(posedge clk) begin
-    if (stage_first) begin
-      target <= stage_limit;
-    end
-    else if (dt_first) begin
-      target <= dt_limit;
-    end
-    else begin
-      target <= goes;
-    end
-  end
-
-  always_ff @(posedge clk) begin
     if (!rst_n) begin
       settled <= 1'b0;
     end
     else begin
       settled <= (state == FINISH) & (tile_stop | (clean_steps >= stop_step))
-                 & ({1'b0, packet_step} == clean_steps) & (done_all >= target);
+                 & ({1'b0, packet_step} == clean_steps) & (done_all >= goes);
     end
   end
 
