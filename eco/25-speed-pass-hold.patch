Tile accesses, BIST and a run start wait for the speed passes that the host's
SPEED writes start. Before, the decoder held them only during a run and a BIST,
so a BIST packet right behind a SPEED write started the memory test while the
speed pass still read the memories (the hazard runs of tests/hazards, where the
tile's assertion a_one_master fires at 0 to 38 filler beats), and a register
write right behind it reached a busy tile, which ignores it.

--- a/rtl/fvs_top.sv
+++ b/rtl/fvs_top.sv
@@ -406,8 +406,13 @@
   logic         boundary_commit;
   logic         bist_request;
   logic         bist_virus;
+  logic [TILES-1:0] host_speed;
+  logic         tiles_quiet;
 
-  assign tile_hold = run_active | start_pending | bist_busy;
+  // A tile that runs a speed pass ignores register writes and needs its memories to itself, so
+  // tile accesses, BIST and a run start also wait for the speed passes of the host's SPEED writes.
+  assign tile_hold = run_active | start_pending | bist_busy | (|host_speed);
+  assign tiles_quiet = tile_quiet & ~(|host_speed);
   assign boundary_discard = cfl_error | (|error_flags);
 
   pkt_decode u_decode (
@@ -467,6 +472,24 @@
 
   assign host_speed_write = tile_write_done & (top_address == TILE_SPEED);
 
+  // A host SPEED write starts a speed pass in each tile that it reaches, and the tile's step_done
+  // ends it. While one is pending no run, BIST or other tile access can start, so only that pass
+  // can give the done.
+  for (genvar tile = 0; tile < TILES; tile++) begin : g_host_speed
+    always_ff @(posedge core_clk) begin
+      if (!core_reset_n) begin
+        host_speed[tile] <= 1'b0;
+      end
+      else if (host_speed_write & ((bus_request_tile[REQUEST_DECODER] == 3'(tile))
+                                   | (bus_request_tile[REQUEST_DECODER] == 3'd7))) begin
+        host_speed[tile] <= 1'b1;
+      end
+      else if (tile_step_done[tile]) begin
+        host_speed[tile] <= 1'b0;
+      end
+    end
+  end
+
   bnd_buffer u_boundary (
     .clk        (core_clk),
     .rst_n      (core_reset_n),
@@ -518,7 +541,7 @@
     .step_parity      (step_parity),
     .speed_request    (bus_request[REQUEST_SEQUENCER]),
     .speed_grant      (bus_grant[REQUEST_SEQUENCER]),
-    .tile_quiet       (tile_quiet),
+    .tile_quiet       (tiles_quiet),
     .bist_busy        (bist_busy),
     .run_active       (run_active),
     .start_pending    (start_pending),
