Whether a boundary packet is thrown away follows stream order. A host SPEED
write clears the error flag of each tile that it reaches, but the cleared
flag comes back over the spine only once the write has reached the tile, and
a boundary header decoded before then was thrown away. From the
write on, the decoder takes that tile's flag as clear until the flag reads
clear or the tile's speed pass has ended. A flag of a tile that the write did
not reach still throws packets away, and so does a CFL error.

--- a/rtl/fvs_top.sv
+++ b/rtl/fvs_top.sv
@@ -411,7 +411,11 @@
   logic         stage_gap_q;
   logic         run_window;
 
-  assign boundary_discard = cfl_error | (|error_flags);
+  // Boundary packets are thrown away while a CFL error or a tile's error flag stands. A flag that
+  // a host SPEED write is clearing counts as clear (flags_clearing, beside the speed passes).
+  logic [TILES-1:0] flags_clearing;
+
+  assign boundary_discard = cfl_error | (|(error_flags & ~flags_clearing));
 
   pkt_decode u_decode (
     .clk             (core_clk),
@@ -477,14 +481,20 @@
   // While a flag is set no run, BIST or other tile access can start, so only that pass can end it.
   localparam logic [4:0] LAST_END_WORD = {2'd1, 2'd3, 1'b1};   // end-cell kind, end 3, pair 1
 
+  // A host SPEED write clears the error flag of each tile that it reaches, and the cleared flag
+  // comes back over the spine only once the write has reached the tile. From the write
+  // on, the decoder takes that tile's flag as clear until the flag reads clear or the pass has
+  // ended, so that a boundary packet behind the write is kept in stream order. A packet ahead of
+  // it has met the flag, and a flag of a tile that the write did not reach still stands.
   for (genvar tile = 0; tile < TILES; tile++) begin : g_host_speed
+    logic host_write;
     logic speed_write;
     logic last_word;
     logic pass_running;
 
-    assign speed_write = bus_grant[REQUEST_SEQUENCER]
-                         | (host_speed_write & ((bus_request_tile[REQUEST_DECODER] == 3'(tile))
-                                                | (bus_request_tile[REQUEST_DECODER] == 3'd7)));
+    assign host_write = host_speed_write & ((bus_request_tile[REQUEST_DECODER] == 3'(tile))
+                                            | (bus_request_tile[REQUEST_DECODER] == 3'd7));
+    assign speed_write = bus_grant[REQUEST_SEQUENCER] | host_write;
     assign last_word = spine_valid & (spine_tag == {3'(tile), LAST_END_WORD});
 
     always_ff @(posedge core_clk) begin
@@ -507,6 +517,18 @@
         end
       end
     end
+
+    always_ff @(posedge core_clk) begin
+      if (!core_reset_n) begin
+        flags_clearing[tile] <= 1'b0;
+      end
+      else if (host_write) begin
+        flags_clearing[tile] <= 1'b1;
+      end
+      else if (~error_flags[tile] | ~host_speed[tile]) begin
+        flags_clearing[tile] <= 1'b0;
+      end
+    end
   end
 
   bnd_buffer u_boundary (
