A start waits for a tile access that the decoder holds, and an access held
during a run no longer keeps out the run's boundary values. Before, a pending
start held tile accesses in DISPATCH without counting them in tile_quiet, so
the start passed them, and a held access then stopped every packet behind it,
the run's boundary packets included (hang). The decoder now counts an access
whose header it has checked, a pending start no longer holds accesses, and a
run that waits with every tile idle for a boundary packet opens a window in
which held tile accesses act. A SPEED write or BIST packet met in a window is
thrown away and counted as dropped, since it would clear the run's ghost
versions or memories.

--- a/rtl/fvs_top.sv
+++ b/rtl/fvs_top.sv
@@ -396,7 +396,6 @@
   // PACKET DECODER
   logic         tile_hold;
   logic         tile_quiet;
-  logic         start_pending;
   logic         bist_busy;
   logic         boundary_free;
   logic         boundary_discard;
@@ -408,11 +407,10 @@
   logic         bist_virus;
   logic [TILES-1:0] host_speed;
   logic         tiles_quiet;
+  logic         stage_gap;
+  logic         stage_gap_q;
+  logic         run_window;
 
-  // A tile that runs a speed pass ignores register writes and needs its memories to itself, so
-  // tile accesses, BIST and a run start also wait for the speed passes of the host's SPEED writes.
-  assign tile_hold = run_active | start_pending | bist_busy | (|host_speed);
-  assign tiles_quiet = tile_quiet & ~(|host_speed);
   assign boundary_discard = cfl_error | (|error_flags);
 
   pkt_decode u_decode (
@@ -424,6 +422,7 @@
     .beat_last       (in_beat_last),
     .beat_ready      (in_beat_ready),
     .tile_hold       (tile_hold),
+    .run_window      (run_window),
     .tile_quiet      (tile_quiet),
     .top_write       (top_write),
     .top_address     (top_address),
@@ -544,8 +543,9 @@
     .tile_quiet       (tiles_quiet),
     .bist_busy        (bist_busy),
     .run_active       (run_active),
-    .start_pending    (start_pending),
+    .start_pending    (),
     .run_start        (run_start),
+    .stage_gap        (stage_gap),
     .boundary_ready   (step_boundary_ready),
     .boundary_take    (step_boundary_take),
     .dt_valid         (step_dt_valid),
@@ -571,6 +571,29 @@
 
   assign packet_last[SOURCE_ERROR] = 1'b1;
 
+  // RUN INTERLOCK
+  // A tile access that reaches the decoder during a run waits for the run's end, unless the run
+  // comes to wait, with every tile idle, for a boundary packet that may stand behind the access.
+  // The access then acts in that window. The bank can only load once the decoder has finished the
+  // access, so no stage is issued meanwhile. The gap is registered, so step_go closes the window in
+  // the cycle after a stage issue.
+  always_ff @(posedge core_clk) begin
+    if (!core_reset_n) begin
+      stage_gap_q <= 1'b0;
+    end
+    else begin
+      stage_gap_q <= stage_gap;
+    end
+  end
+
+  assign run_window = run_active & stage_gap_q & ~step_go & ~step_boundary_ready & ~(|error_flags);
+
+  // A tile that runs a speed pass ignores register writes and needs its memories to itself, so
+  // tile accesses, BIST and a run start also wait for the speed passes of the host's SPEED writes.
+  // A pending start holds no access, since the start itself waits for the decoder to finish it.
+  assign tile_hold = ((run_active | run_start) & ~run_window) | bist_busy | (|host_speed);
+  assign tiles_quiet = tile_quiet & ~(|host_speed);
+
   // The speed pass starts with a write of the SPEED register in every tile.
   assign bus_request_tile[REQUEST_SEQUENCER] = 3'd7;
   assign bus_request_addr[REQUEST_SEQUENCER] = {8'd0, TILE_SPEED};
--- a/rtl/pkt_decode.sv
+++ b/rtl/pkt_decode.sv
@@ -11,8 +11,9 @@
   output logic         beat_ready,
 
   // RUN INTERLOCK
-  input  logic         tile_hold,           // a run is active or about to start, or BIST runs
-  output logic         tile_quiet,          // no tile row or register access under way
+  input  logic         tile_hold,           // a run, BIST or a host speed pass keeps tile accesses out
+  input  logic         run_window,          // a run waits for a boundary packet with every tile idle
+  output logic         tile_quiet,          // no tile access waiting or under way
 
   // TOP REGISTERS
   output logic         top_write,
@@ -154,10 +155,17 @@
   end
 
   // Tile accesses wait for the tiles to be idle and keep a run from starting until they end.
+  // A SPEED write or BIST packet that meets a run's window is thrown away, because a speed pass
+  // would clear the ghost versions that the run has written, and BIST the memories.
+  localparam logic [7:0] TILE_SPEED = 8'h0c;
+
   logic dispatch;
+  logic refused;
 
   assign tile_operation = ((head_type == TYPE_REG_WRITE) & target_tiles) | (head_type == TYPE_ROW_WRITE)
                           | (head_type == TYPE_ROW_READ) | (head_type == TYPE_BIST);
+  assign refused = run_window & (((head_type == TYPE_REG_WRITE) & target_tiles & (head_address == TILE_SPEED))
+                                 | (head_type == TYPE_BIST));
   assign dispatch = (state == DISPATCH) & known & length_ok & ~(tile_operation & tile_hold);
 
   // PAYLOAD
@@ -282,6 +290,9 @@
           if (!(known & length_ok)) begin
             state <= head_last ? HEAD : DROP;
           end
+          else if (refused) begin
+            state <= HEAD;
+          end
           else if (tile_operation & tile_hold) begin
             state <= DISPATCH;
           end
@@ -455,9 +466,12 @@
   end
 
   assign tile_write_done = (state == TILE_WRITE) & bus_grant;
-  assign tile_quiet = ~((state == TILE_WRITE) | (state == ROW_WRITE_BEAT) | (state == ROW_WRITE_LOW)
+
+  // An access counts from the cycle its header is checked, so that a start never passes it.
+  assign tile_quiet = ~(((state == DISPATCH) & known & length_ok & tile_operation)
+                        | (state == TILE_WRITE) | (state == ROW_WRITE_BEAT) | (state == ROW_WRITE_LOW)
                         | (state == ROW_WRITE_HIGH) | (state == ROW_READ_REQUEST) | (state == ROW_READ_WAIT)
-                        | ((state == ANSWER) & (head_type == TYPE_ROW_READ)));
+                        | ((state == ANSWER) & (head_type == TYPE_ROW_READ)) | (state == BIST_WAIT));
 
   // TOP REGISTERS
   assign top_write = dispatch & (head_type == TYPE_REG_WRITE) & (head_target == TARGET_TOP);
@@ -493,7 +507,7 @@
   assign bist_virus = head_immediate == 32'd1;
 
   // DROPPED PACKETS
-  assign count_drop = ((state == DISPATCH) & ~(known & length_ok))
+  assign count_drop = ((state == DISPATCH) & (~(known & length_ok) | refused))
                       | ((pop_row | pop_boundary) & ~beat_fits);
 
   // The count lags by a cycle, which no read sees: the next header is decoded two cycles later
--- a/rtl/step_seq.sv
+++ b/rtl/step_seq.sv
@@ -26,6 +26,7 @@
   output logic             run_active,
   output logic             start_pending,
   output logic             run_start,
+  output logic             stage_gap,         // every tile idle before a step's first stage
 
   // BOUNDARY VALUES
   input  logic             boundary_ready,
@@ -97,7 +98,7 @@
   // START
   // A start waits for the decoder to finish a tile access and for BIST to end, since the tiles
   // take those only while idle. It clears the run state of three units, so it is registered. The
-  // conditions hold meanwhile, because a pending start keeps new tile accesses and BIST out.
+  // conditions hold meanwhile, because run_start keeps new tile accesses and BIST out.
   logic begin_run;
   logic finish_run;
 
@@ -478,4 +479,7 @@
     end
   end
 
+  assign stage_gap = ((state == RUN) | ((state == SPEED_WAIT) & speed_done)) & ~go_stage & (queued == 2'd0)
+                     & step_allowed & packet_out;
+
 endmodule
