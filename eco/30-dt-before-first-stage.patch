A step's first stage waits for its dt. Before, it was issued once its
boundary values were in, so when cfl_reduce flagged dt(r) that stage was
already queued in the tiles and ran with the bad dt, and the rows of step
r - 1 were lost.

--- a/rtl/step_seq.sv
+++ b/rtl/step_seq.sv
@@ -199,8 +199,7 @@
   // ERRORS
   // A tile error stops the run after the step it came in, and a CFL error before the step whose
   // dt it spoiled. The bad dt still goes to the tiles, and the errors that it raises there are
-  // not charged to the step in flight. A stage 1 issued before a tile error still gets its dt,
-  // so that every issued stage finishes before the run ends.
+  // not charged to the step in flight.
   logic        tile_stop;
   logic        bad_dt_sent;
   logic [16:0] stop_step;
@@ -213,7 +212,7 @@
   assign dt_error_new = run_active & dt_valid & dt_error;
   assign stop_now = tile_error_new | dt_error_new;
   assign tile_error_new = run_active & error_any & ~tile_stop & ~bad_dt_sent & ~dt_error_new;
-  assign reduce_enable = ~bad_dt_sent & (~tile_stop | dt_first);
+  assign reduce_enable = ~bad_dt_sent & ~tile_stop;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -262,6 +261,7 @@
   logic        queue_room;
   logic        step_allowed;
   logic        packet_out;
+  logic        dt_ready;              // dt of go_step has gone out
 
   assign go_step = goes[16:1];
   assign go_stage = goes[0];
@@ -276,18 +276,20 @@
   end
 
   // The tests are registered, so no stage issues in the cycle after another or after an error
-  // came in, while they catch up.
+  // came in, while they catch up. A step's first stage waits for its dt, so that a dt with a CFL
+  // error never reaches a stage queued in the tiles.
   logic stop_seen;
 
   always_ff @(posedge clk) begin
     queue_room <= ~queued[1];
     step_allowed <= {1'b0, go_step} < stop_step;
     packet_out <= {1'b0, packet_step} >= {1'b0, go_step};
+    dt_ready <= {1'b0, go_step} < dt_count;
     stop_seen <= stop_now;
   end
 
   assign issue = stepping & counting & ~step_go & ~stop_now & ~stop_seen & queue_room & step_allowed
-                 & (go_stage ? packet_out : boundary_ready);
+                 & (go_stage ? packet_out : boundary_ready & dt_ready);
   assign boundary_take = issue & ~go_stage;
 
   always_ff @(posedge clk) begin
@@ -371,16 +373,8 @@
   // The report waits until the completed steps' packets are out and every issued stage has
   // finished, so that the tiles are idle when the run ends, then gives late flags time to land
   // before it samples them.
-  logic [16:0] dt_limit;
-  logic        dt_first;               // a stage 1 is issued whose dt has not gone out
-  logic        settled;
-  logic [6:0]  report_wait;
-
-  assign dt_limit = {dt_count[15:0], 1'b0};
-
-  always_ff @(posedge clk) begin
-    dt_first <= dt_limit < goes;
-  end
+  logic       settled;
+  logic [6:0] report_wait;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
