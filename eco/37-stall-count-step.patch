The stall count of a step starts with its first stage and is shown at the
end of its second stage, or when the next step starts if that comes first.
Before, it restarted at stage 2's last row write, and the next step's first
stage, which issues and waits from the frame after stage 2's last iteration,
counted its waits in the step before.

--- a/rtl/tile_seq.sv
+++ b/rtl/tile_seq.sv
@@ -853,16 +853,36 @@
 
   // STALL COUNT
   // Cycles with the enable held, and a whole frame for every idle frame that the sweep issues to wait.
+  // A step's count begins with its first stage, which can issue while the step before still writes its last
+  // rows. The count is therefore taken at the end of stage 2, or earlier when the next step begins first.
   localparam logic [23:0] FRAME_CYCLES = 24'd32;
 
   logic [23:0] stall_count;
+  logic step_start;
+  logic step_taken;
+  logic count_open;                         // a stage 2 has begun and its step's count is not yet taken
+
+  assign step_start = queue_pop && !queue[0][1];
+  assign step_taken = count_open && (step_start || (stage_end && stage_end_stage));
+
+  always_ff @(posedge core_clk) begin
+    if (!rst_n) begin
+      count_open <= 1'b0;
+    end else if (queue_pop) begin
+      count_open <= queue[0][1];
+    end else if (stage_end && stage_end_stage) begin
+      count_open <= 1'b0;
+    end
+  end
 
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
       stall_count <= '0;
       stall_cycles <= '0;
-    end else if (stage_end && stage_end_stage) begin
-      stall_cycles <= stall_count;
+    end else if (step_start || step_taken) begin
+      if (step_taken) begin
+        stall_cycles <= stall_count;
+      end
       stall_count <= '0;
     end else if (running && stall && stall_count != '1) begin
       stall_count <= stall_count + 1'b1;
