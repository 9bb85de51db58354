At the face where lane 1 meets the up lane below it, the last cells on both
sides issue in the same frame, and a meeting lane's last slope item is left
out when it reads three rows, since the other lane formed the same half-slopes
in an earlier frame. Before, idle frames for a ghost between the lanes' last
iterations let the other lane's row write land first, so the repeated item or
the last face read a row of the current stage, and the end cell beside the
meeting face was wrong. An item that reads a ghost is kept, since the ghost's
version is released at the second of the two lanes' reads. At one lane the
change is generated away.

--- a/rtl/tile_seq_sweep.sv
+++ b/rtl/tile_seq_sweep.sv
@@ -46,6 +46,8 @@
   logic [LANES-1:0][8:0] low;
   logic [LANES-1:0][8:0] high;
 
+  localparam int MEET_UP = LANES == 3 ? 2 : 0;  // the up lane that meets lane 1
+
   // NEIGHBOURS OF A CELL, GHOSTS AT RUNNER ENDS
   function automatic side_t row_side(input logic [8:0] x);
     row_side = '0;
@@ -240,6 +242,14 @@
           {1'b0, next_item[l].centre.row} >= low[LANES-1] - 9'd1) begin
         next_item[l].valid = 1'b0;
       end
+
+      // A meeting lane's last slope item repeats half-slopes that the other lane formed in an earlier frame, and the
+      // row it reads two cells into the other segment may already hold this stage's value. It is left out unless it
+      // reads a ghost, whose version waits for both lanes' reads.
+      if (LANES > 1 && (l == 1 || l == MEET_UP) && finishes[l] && !next_item[l].below.ghost &&
+          !next_item[l].above.ghost) begin
+        next_item[l].valid = 1'b0;
+      end
     end
   end
 
@@ -331,13 +341,28 @@
   end
 
   logic [LANES-1:0] done_after;
+  logic [LANES-1:0] meeting_wait;
   logic hold;
 
   assign hold = !ready_q;
 
+  // MEETING FACE
+  // The last cells on both sides of the meeting face issue in the same frame. Otherwise idle frames between them
+  // would let the first one's row write land before the other lane's face reads that row.
+  if (LANES > 1) begin : g_meet
+    always_comb begin
+      meeting_wait = '0;
+      meeting_wait[MEET_UP] = planned_finish[MEET_UP] && !planned_finish[1] && phase[1] != PHASE_DONE;
+      meeting_wait[1] = planned_finish[1] && !planned_finish[MEET_UP] && phase[MEET_UP] != PHASE_DONE;
+    end
+  end else begin : g_alone
+    assign meeting_wait = '0;
+  end
+
   always_comb begin
     for (int l = 0; l < LANES; l++) begin
-      done_after[l] = phase[l] == PHASE_DONE || (planned_finish[l] && !(planned_any_split && !planned_split[l]));
+      done_after[l] = phase[l] == PHASE_DONE ||
+                      (planned_finish[l] && !(planned_any_split && !planned_split[l]) && !meeting_wait[l]);
     end
   end
 
@@ -354,7 +379,7 @@
       parity <= 1'b0;
     end else if (step) begin
       for (int l = 0; l < LANES; l++) begin
-        if (hold || (planned_any_split && !planned_split[l])) begin
+        if (hold || (planned_any_split && !planned_split[l]) || meeting_wait[l]) begin
           record[l] <= '0;
           item[l] <= '0;
         end else begin
