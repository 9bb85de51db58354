The host ghost writer and its waiting ghosts are cleared while no run is
active, a bank is taken only during a run, and the boundary buffer counts a
take only when its reader has a bank ready. Before, a stopped run left the
writer armed, a later GHOST_SRC write let it take a bank outside any run, and
the buffer's 2-bit difference then read three banks ready (hang).

--- a/rtl/bnd_buffer.sv
+++ b/rtl/bnd_buffer.sv
@@ -34,7 +34,8 @@
   // Each reader keeps its own count of banks taken, modulo 4; a bank is free again once every
   // reader has moved past it, and at most two banks are ever loaded ahead of a reader. A bank
   // counts as loaded a cycle after its last beat, once its speed maximum is complete. The
-  // decoder needs four cycles at least before the next packet's first beat.
+  // decoder needs four cycles at least before the next packet's first beat. A take with no bank
+  // ready is not counted, since a count past loaded would read as three banks ready.
   logic       commit_q;
   logic [1:0] loaded;
   logic [1:0] step_count;
@@ -90,13 +91,13 @@
         speed_count <= loaded;
       end
       else begin
-        if (step_take) begin
+        if (step_take & step_ready) begin
           step_count <= step_count + 2'd1;
         end
-        if (ghost_take) begin
+        if (ghost_take & ghost_ready) begin
           ghost_count <= ghost_count + 2'd1;
         end
-        if (speed_take) begin
+        if (speed_take & speed_ready) begin
           speed_count <= speed_count + 2'd1;
         end
       end
@@ -186,4 +187,13 @@
 
   assign speed_key = bank_key[speed_count[0]];
 
+  // CHECKS
+  always_ff @(posedge clk) begin
+    if (rst_n) begin
+      assert (!(step_take & ~step_ready) && !(ghost_take & ~ghost_ready) && !(speed_take & ~speed_ready))
+      else $error("boundary bank taken with none loaded: step %b, ghost %b, speed %b",
+                  step_take & ~step_ready, ghost_take & ~ghost_ready, speed_take & ~speed_ready);
+    end
+  end
+
 endmodule
--- a/rtl/ghost_xchg.sv
+++ b/rtl/ghost_xchg.sv
@@ -137,7 +137,9 @@
   assign speed_pass_words = (done_all == 17'd0) & (tag_offset == 2'd3);
 
   // HOST WRITER
-  // Host ghosts of step m go to version 0, then version 1, each once the tiles release it.
+  // Host ghosts of step m go to version 0, then version 1, each once the tiles release it. The
+  // writer, the pending ends and the engine are cleared while no run is active, because a run
+  // that an error stopped leaves ghosts waiting for stages that never finish.
   logic [15:0] host_step;
   logic        host_version;
   logic        host_armed;
@@ -152,11 +154,11 @@
 
   assign host_busy = |(pending & host_end);
   assign host_arm = run_active & ~host_armed & (host_step < steps) & boundary_ready & ((host_step != 16'd0) | speed_done);
-  assign boundary_take = host_armed & ~host_busy & host_version;
+  assign boundary_take = run_active & host_armed & ~host_busy & host_version;
   assign first_ghosts_done = host_step != 16'd0;
 
   always_ff @(posedge clk) begin
-    if (!rst_n | run_start) begin
+    if (!rst_n | ~run_active) begin
       host_step <= 16'd0;
       host_version <= 1'b0;
       host_armed <= 1'b0;
@@ -206,7 +208,7 @@
     assign eligible[runner_end] = pending[runner_end] & (distance[3] | ({1'b0, distance[2:0]} <= {1'b0, reach}));
 
     always_ff @(posedge clk) begin
-      if (!rst_n | run_start) begin
+      if (!rst_n | ~run_active) begin
         pending[runner_end] <= 1'b0;
       end
       else if (pending_set[runner_end]) begin
@@ -264,7 +266,7 @@
   assign boundary_index = current_end;
 
   always_ff @(posedge clk) begin
-    if (!rst_n | run_start) begin
+    if (!rst_n | ~run_active) begin
       engine <= ENGINE_IDLE;
     end
     else begin
