A tile's speed-pass flag clears only once the pass's last end-cell word has
reached the top, and it is set by the sequencer's SPEED write too. Before, it
cleared at the tile's step_done, and a start taken in the 60 or so cycles
after it let the pass's end-cell words in as step 0's stage-1 ghosts.

--- a/rtl/fvs_top.sv
+++ b/rtl/fvs_top.sv
@@ -471,20 +471,40 @@
 
   assign host_speed_write = tile_write_done & (top_address == TILE_SPEED);
 
-  // A host SPEED write starts a speed pass in each tile that it reaches, and the tile's step_done
-  // ends it. While one is pending no run, BIST or other tile access can start, so only that pass
-  // can give the done.
+  // A SPEED write starts a speed pass in each tile that it reaches. The flag outlasts the pass's
+  // step_done until its last end-cell word (end 3) is in, since a word still on its way would
+  // become a ghost of the next run. The run's own SPEED write sets it too, for a run of no steps.
+  // While a flag is set no run, BIST or other tile access can start, so only that pass can end it.
+  localparam logic [4:0] LAST_END_WORD = {2'd1, 2'd3, 1'b1};   // end-cell kind, end 3, pair 1
+
   for (genvar tile = 0; tile < TILES; tile++) begin : g_host_speed
+    logic speed_write;
+    logic last_word;
+    logic pass_running;
+
+    assign speed_write = bus_grant[REQUEST_SEQUENCER]
+                         | (host_speed_write & ((bus_request_tile[REQUEST_DECODER] == 3'(tile))
+                                                | (bus_request_tile[REQUEST_DECODER] == 3'd7)));
+    assign last_word = spine_valid & (spine_tag == {3'(tile), LAST_END_WORD});
+
     always_ff @(posedge core_clk) begin
       if (!core_reset_n) begin
+        pass_running <= 1'b0;
         host_speed[tile] <= 1'b0;
       end
-      else if (host_speed_write & ((bus_request_tile[REQUEST_DECODER] == 3'(tile))
-                                   | (bus_request_tile[REQUEST_DECODER] == 3'd7))) begin
-        host_speed[tile] <= 1'b1;
-      end
-      else if (tile_step_done[tile]) begin
-        host_speed[tile] <= 1'b0;
+      else begin
+        if (speed_write) begin
+          pass_running <= 1'b1;
+        end
+        else if (tile_step_done[tile]) begin
+          pass_running <= 1'b0;
+        end
+        if (speed_write) begin
+          host_speed[tile] <= 1'b1;
+        end
+        else if (last_word & ~pass_running) begin
+          host_speed[tile] <= 1'b0;
+        end
       end
     end
   end
