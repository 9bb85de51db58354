At the face where lane 1 meets the up lane below it, a ghost read by one
lane's face iteration and by the other lane's last slope item is released at
the second of the two reads. Before, the face's read released it, and with
SPLIT one cell either side of that face the other read found the version
released (a_ghost_gate) or waited for it for ever. At one lane the change is
generated away.

--- a/rtl/tile_seq.sv
+++ b/rtl/tile_seq.sv
@@ -166,6 +166,7 @@
   logic sweep_active;
   logic sweep_ending;
   logic sweep_held;
+  logic [LANES-1:0][3:0] shared_ghost;
   iteration_t [LANES-1:0] record;
   slope_item_t [LANES-1:0] record_item;
 
@@ -193,7 +194,8 @@
     .item(record_item),
     .active(sweep_active),
     .ending(sweep_ending),
-    .held(sweep_held)
+    .held(sweep_held),
+    .shared_ghost(shared_ghost)
   );
 
   // ITERATIONS IN FLIGHT, BY LANE AND AGE
@@ -307,6 +309,15 @@
     end
   endfunction
 
+  function automatic logic shares(input logic [LANES-1:0][3:0] list, input logic [1:0] lane, input logic [1:0] e);
+    shares = 1'b0;
+    for (int l = 0; l < LANES; l++) begin
+      if (lane == 2'(l)) begin
+        shares = list[l][e];
+      end
+    end
+  endfunction
+
   // what the return path does with the row read in a slot
   typedef struct packed {
     logic ghost;                            // host or partner ghost words in place of the row
@@ -314,7 +325,7 @@
     logic negate_u;                         // wall ghost: the end cell with its velocity negated
     logic [1:0] ghost_end;
     logic version;
-    logic release_ghost;                    // the last read of this ghost version in the stage
+    logic release_ghost;                    // a lane's last read of this ghost version in the stage
     logic [1:0] area;                       // word 3: 0 as read, 1 AREA_A, 2 AREA_B, 3 zero
     logic [LANES-1:0] capture;
   } return_t;
@@ -408,7 +419,8 @@
           return_next[m].ghost = 1'b1;
           return_next[m].ghost_end = side.ghost_end;
           return_next[m].version = version;
-          return_next[m].release_ghost = slot_master[m] == 2'd1 && slot_last[m];
+          return_next[m].release_ghost = slot_master[m] == 2'd1 ? slot_last[m] :
+                                         shares(shared_ghost, slot_lane[m], side.ghost_end);
         end else begin
           // a ghost has zero slope; its face area comes from the configuration
           slot_next[m].valid = 1'b0;
@@ -596,13 +608,43 @@
   end
 
   // A version is released when its last read returns, so the store holds it until then.
+  logic release_ready;
+
   always_comb begin
     ghost_release = '0;
-    if (advance && return_second[MEM_PRIM].release_ghost) begin
+    if (advance && return_second[MEM_PRIM].release_ghost && release_ready) begin
       ghost_release[return_second[MEM_PRIM].ghost_end][return_second[MEM_PRIM].version] = 1'b1;
     end
   end
 
+  // SHARED GHOSTS: released at the second of the two lanes' last reads
+  if (LANES > 1) begin : g_pair
+    return_t back;
+    logic [3:0] shared_end;
+    logic [3:0][1:0] read_once;             // one lane's last read of a shared version has returned
+
+    assign back = return_second[MEM_PRIM];
+
+    always_comb begin
+      shared_end = '0;
+      for (int l = 0; l < LANES; l++) begin
+        shared_end |= shared_ghost[l];
+      end
+    end
+
+    assign release_ready = !shared_end[back.ghost_end] || read_once[back.ghost_end][back.version];
+
+    always_ff @(posedge core_clk) begin
+      if (!rst_n) begin
+        read_once <= '0;
+      end else if (advance && back.release_ghost && shared_end[back.ghost_end]) begin
+        read_once[back.ghost_end][back.version] <= !read_once[back.ghost_end][back.version];
+      end
+    end
+  end else begin : g_single
+    assign release_ready = 1'b1;
+  end
+
   for (genvar l = 0; l < LANES; l++) begin : g_capture
     for (genvar m = 0; m < 3; m++) begin : g_memory
       assign lane_capture[l][m] = return_second[m].capture[l];
--- a/rtl/tile_seq_sweep.sv
+++ b/rtl/tile_seq_sweep.sv
@@ -22,7 +22,8 @@
   output slope_item_t [LANES-1:0] item,
   output logic active,                      // a stage has iterations left
   output logic ending,                      // this step issues the last iterations of the stage
-  output logic held                         // this step issues idle frames to wait for rows or ghosts
+  output logic held,                        // this step issues idle frames to wait for rows or ghosts
+  output logic [LANES-1:0][3:0] shared_ghost  // ends whose ghost a lane's last slope item reads beside another lane
 );
 
   typedef enum logic [1:0] {
@@ -113,6 +114,31 @@
     assign high[2] = {third[7:0], 1'b0} - 9'd1;
   end
 
+  // GHOSTS READ BY TWO LANES
+  // Lane 1 and the up lane below it meet at the face below row low[1]. A ghost next to the two rows there is read by
+  // one lane's face and by the other lane's last slope item, in an order that depends on CELLS, so its version must
+  // wait for both reads. The mask is registered to keep the segment arithmetic off the slot decode.
+  if (LANES > 1) begin : g_shared
+    localparam int UP_LANE = LANES == 3 ? 2 : 0;
+    side_t above_meet;
+    side_t below_meet;
+
+    assign above_meet = right_of(low[1], stage_last, stage_before_split);
+    assign below_meet = left_of(low[1] - 9'd1, stage_split);
+
+    always_ff @(posedge clk) begin
+      shared_ghost <= '0;
+      if (above_meet.ghost && !right_of(low[1] - 9'd1, stage_last, stage_before_split).ghost) begin
+        shared_ghost[UP_LANE][above_meet.ghost_end] <= 1'b1;
+      end
+      if (below_meet.ghost && !left_of(low[1], stage_split).ghost) begin
+        shared_ghost[1][below_meet.ghost_end] <= 1'b1;
+      end
+    end
+  end else begin : g_unshared
+    assign shared_ghost = '0;
+  end
+
   // NEXT ITERATION OF EVERY LANE
   iteration_t [LANES-1:0] next_record;
   slope_item_t [LANES-1:0] next_item;
