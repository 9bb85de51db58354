No ghost is written to ends 1 and 2 of a tile with one runner. Before, host
and partner writes were scheduled for every end of that kind, including ends
that the tile never reads or releases.

--- a/rtl/ghost_xchg.sv
+++ b/rtl/ghost_xchg.sv
@@ -147,9 +147,12 @@
   logic        host_busy;
   logic [23:0] host_end;
   logic [23:0] pending;
+  logic [23:0] used;              // ends 1 and 2 only in tiles of two runners
 
+  // A one-runner tile never reads or releases the ghosts of ends 1 and 2, so none are written there.
   for (genvar runner_end = 0; runner_end < 24; runner_end++) begin : g_host
-    assign host_end[runner_end] = ghost_kind[runner_end] == KIND_HOST;
+    assign used[runner_end] = (runner_end % 4 == 0) | (runner_end % 4 == 3) | two_runners[runner_end / 4];
+    assign host_end[runner_end] = used[runner_end] & (ghost_kind[runner_end] == KIND_HOST);
   end
 
   assign host_busy = |(pending & host_end);
@@ -192,7 +195,7 @@
       if (host_arm & host_end[runner_end]) begin
         pending_set[runner_end] = 1'b1;
       end
-      if (arrival_valid & target_exists & (ghost_kind[runner_end] == KIND_PARTNER)
+      if (arrival_valid & target_exists & used[runner_end] & (ghost_kind[runner_end] == KIND_PARTNER)
           & (((ghost_partner[runner_end] < 5'd24) ? ghost_partner[runner_end] : 5'd0) == arrival_source)) begin
         pending_set[runner_end] = 1'b1;
       end
