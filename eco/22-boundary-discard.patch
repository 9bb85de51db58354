Boundary banks are discarded after a run stopped by an error, until the host
writes SPEED. The three readers of the banks (stage issue, ghost exchange,
CFL reduction) can stop at different banks, and the next run would pair one
step's ghosts with another's wave speeds.

--- a/rtl/step_seq.sv
+++ b/rtl/step_seq.sv
@@ -7,6 +7,7 @@
   input  logic             sched_start,
   output logic             sched_done,
   input  logic [15:0]      steps,
+  output logic             error_end,         // a run stopped by an error ends
 
   // TILES
   input  logic [5:0]       tile_done,
@@ -133,6 +134,8 @@
     end
   end
 
+  assign error_end = finish_run & (state == FINISH);
+
   // STAGE COUNTS
   // A tile queues at most two stages, so no tile is more than two stages past the slowest.
   logic [16:0] goes;
--- a/rtl/bnd_buffer.sv
+++ b/rtl/bnd_buffer.sv
@@ -7,6 +7,8 @@
 
   // LOAD
   output logic         load_free,
+  input  logic         discard_start,     // a run stopped by an error ends
+  input  logic         discard_end,       // the host writes SPEED to a tile
   input  logic         load_valid,
   input  logic [4:0]   load_index,
   input  logic [127:0] load_data,
@@ -51,6 +53,24 @@
   assign ghost_ready = ghost_ahead != 2'd0;
   assign speed_ready = speed_ahead != 2'd0;
 
+  // DISCARD AFTER AN ERROR
+  // The readers of a stopped run may have taken different numbers of banks. From its end until
+  // the host's next SPEED write, every bank counts as taken by all three, those loaded meanwhile
+  // too, so the next run starts from the first bank loaded after that write.
+  logic discarding;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      discarding <= 1'b0;
+    end
+    else if (discard_start) begin
+      discarding <= 1'b1;
+    end
+    else if (discard_end) begin
+      discarding <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       commit_q <= 1'b0;
@@ -64,14 +84,21 @@
       if (commit_q) begin
         loaded <= loaded + 2'd1;
       end
-      if (step_take) begin
-        step_count <= step_count + 2'd1;
-      end
-      if (ghost_take) begin
-        ghost_count <= ghost_count + 2'd1;
+      if (discarding) begin
+        step_count <= loaded;
+        ghost_count <= loaded;
+        speed_count <= loaded;
       end
-      if (speed_take) begin
-        speed_count <= speed_count + 2'd1;
+      else begin
+        if (step_take) begin
+          step_count <= step_count + 2'd1;
+        end
+        if (ghost_take) begin
+          ghost_count <= ghost_count + 2'd1;
+        end
+        if (speed_take) begin
+          speed_count <= speed_count + 2'd1;
+        end
       end
     end
   end
--- a/rtl/fvs_top.sv
+++ b/rtl/fvs_top.sv
@@ -459,12 +459,22 @@
   logic        speed_take;
   logic [31:0] speed_key;
 
+  // A SPEED write from the host ends the discard of boundary values after an error.
+  localparam logic [7:0] TILE_SPEED = 8'h0c;
+
+  logic             error_end;
+  logic             host_speed_write;
+
+  assign host_speed_write = tile_write_done & (top_address == TILE_SPEED);
+
   bnd_buffer u_boundary (
     .clk        (core_clk),
     .rst_n      (core_reset_n),
     .scan_en    (scan_en),
     .host_end   (host_end),
     .load_free  (boundary_free),
+    .discard_start(error_end),
+    .discard_end(host_speed_write),
     .load_valid (boundary_valid),
     .load_index (boundary_index),
     .load_data  (boundary_data),
@@ -500,6 +510,7 @@
     .sched_start      (sched_start),
     .sched_done       (sched_done),
     .steps            (steps),
+    .error_end        (error_end),
     .tile_done        (tile_step_done),
     .tile_error       (tile_step_error),
     .step_go          (step_go),
@@ -538,8 +549,6 @@
   assign packet_last[SOURCE_ERROR] = 1'b1;
 
   // The speed pass starts with a write of the SPEED register in every tile.
-  localparam logic [7:0] TILE_SPEED = 8'h0c;
-
   assign bus_request_tile[REQUEST_SEQUENCER] = 3'd7;
   assign bus_request_addr[REQUEST_SEQUENCER] = {8'd0, TILE_SPEED};
   assign bus_request_data[REQUEST_SEQUENCER] = 64'd0;
