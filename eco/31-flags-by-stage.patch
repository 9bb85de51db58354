A tile flag is charged to the stage that raised it: the stage after those
that the tile has finished when the flag comes. Before, a step counted as
completed only after 32 quiet cycles after its last stage, and the first row
of the next stage fell inside that window, so its flag stopped the step
before, whose end states were then lost.

--- a/rtl/step_seq.sv
+++ b/rtl/step_seq.sv
@@ -200,22 +200,51 @@
   // A tile error stops the run after the step it came in, and a CFL error before the step whose
   // dt it spoiled. The bad dt still goes to the tiles, and the errors that it raises there are
   // not charged to the step in flight.
-  logic        tile_stop;
+  logic        tile_stop;             // a flag is charged to the step in clean_steps
+  logic        stop_later;            // a flag is charged to the step after it
   logic        bad_dt_sent;
   logic [16:0] stop_step;
   logic [16:0] clean_steps;
-  logic [16:0] clean_next;            // clean_steps + 1, the step a new tile error stops after
+  logic [16:0] clean_next;            // clean_steps + 1, the step a charged tile error stops after
+  logic [5:0]  error_seen;
+  logic [5:0]  error_rise;
+  logic [5:0]  error_near;
+  logic        tile_error_near;
+  logic        tile_error_far;
   logic        tile_error_new;
   logic        dt_error_new;
   logic        stop_now;
+  logic        step_clean;
 
   assign dt_error_new = run_active & dt_valid & dt_error;
   assign stop_now = tile_error_new | dt_error_new;
-  assign tile_error_new = run_active & error_any & ~tile_stop & ~bad_dt_sent & ~dt_error_new;
   assign reduce_enable = ~bad_dt_sent & ~tile_stop;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      error_seen <= 6'd0;
+    end
+    else begin
+      error_seen <= error_flags;
+    end
+  end
+
+  // A flag is charged to the stage after those that its tile has finished, because a stage's
+  // last row raises its flag in the cycle of the stage's done. No tile is more than two stages
+  // past the slowest, so that stage lies in the step in clean_steps or in the one after it.
+  always_comb begin
+    for (int tile = 0; tile < 6; tile++) begin
+      error_near[tile] = (ahead[tile] == 2'd0) | ((ahead[tile] == 2'd1) & ~done_all[0]);
+    end
+  end
+
+  assign error_rise = error_flags & ~error_seen & {6{run_active & ~bad_dt_sent & ~dt_error_new}};
+  assign tile_error_near = |(error_rise & error_near);
+  assign tile_error_far = |(error_rise & ~error_near);
+  assign tile_error_new = tile_error_near | tile_error_far;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
       cfl_error <= 1'b0;
     end
     else if (dt_error_new) begin
@@ -227,20 +256,29 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       tile_stop <= 1'b0;
+      stop_later <= 1'b0;
       bad_dt_sent <= 1'b0;
       stop_step <= 17'd0;
     end
     else if (begin_run) begin
       tile_stop <= 1'b0;
+      stop_later <= 1'b0;
       bad_dt_sent <= 1'b0;
       stop_step <= (error_any | cfl_error) ? 17'd0 : {1'b0, steps};
     end
     else begin
-      if (tile_error_new) begin
+      // flags of the next step count once this one completes
+      if (tile_error_near | (step_clean & (stop_later | tile_error_far))) begin
         tile_stop <= 1'b1;
-        if (clean_next < stop_step) begin
-          stop_step <= clean_next;
-        end
+      end
+      if (step_clean) begin
+        stop_later <= 1'b0;
+      end
+      else if (tile_error_far) begin
+        stop_later <= 1'b1;
+      end
+      if ((tile_error_near | tile_stop) & (clean_next < stop_step)) begin
+        stop_step <= clean_next;
       end
       if (dt_error_new) begin
         bad_dt_sent <= 1'b1;
@@ -324,33 +362,18 @@
   end
 
   // STEP COMPLETION
-  // A step counts as completed once every tile has finished its second stage and no error has
-  // come in for 32 cycles after that, the time a last row's error flag may lag its done pulse.
-  // The compares are registered: they only start or stop the wait.
-  logic       step_finished;
-  logic       clean_at_stop;
-  logic [4:0] clean_wait;
-
-  always_ff @(posedge clk) begin
-    step_finished <= done_all[16:1] > clean_steps[15:0];
-    clean_at_stop <= clean_steps >= stop_step;
-  end
+  // A step is completed without error in the cycle that every tile has finished its second
+  // stage, unless a flag is charged to it.
+  assign step_clean = advance & done_all[0] & ~tile_stop & ~tile_error_near;
 
   always_ff @(posedge clk) begin
     if (!rst_n | begin_run) begin
       clean_steps <= 17'd0;
       clean_next <= 17'd1;
-      clean_wait <= 5'd0;
     end
-    else if (step_finished & ~clean_at_stop & ~tile_stop & counting & ~tile_error_new) begin
-      clean_wait <= clean_wait + 5'd1;
-      if (clean_wait == 5'd31) begin
-        clean_steps <= clean_next;
-        clean_next <= clean_next + 17'd1;
-      end
-    end
-    else begin
-      clean_wait <= 5'd0;
+    else if (step_clean) begin
+      clean_steps <= clean_next;
+      clean_next <= clean_next + 17'd1;
     end
   end
 
