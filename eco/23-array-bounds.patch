Every read of a 24-entry runner-end table stays inside it. A partner end
above 23, which the host can write into GHOST_SRC, is read as end 0, both
where its words are matched and where they are read; the other indices pass
23 only where nothing reads them. Synthesis took any value for a read past
the end, and simulation x.

--- a/rtl/bnd_buffer.sv
+++ b/rtl/bnd_buffer.sv
@@ -100,7 +100,13 @@
     end
   end
 
-  assign ghost_word = words[ghost_count[0]][ghost_index];
+  // Both indices stay inside the 24 runner ends. The load index passes 23 only between packets.
+  logic [4:0] ghost_end;
+  logic [4:0] load_end;
+
+  assign ghost_end = (ghost_index < 5'd24) ? ghost_index : 5'd0;
+  assign load_end = (load_index < 5'd24) ? load_index : 5'd0;
+  assign ghost_word = words[ghost_count[0]][ghost_end];
 
   // HOST SPEED MAXIMUM
   // A beat's key is registered first. The packet's maximum runs in a register of its own, which
@@ -115,7 +121,7 @@
   logic [31:0] bank_key [2];
 
   top_speed_key u_key (
-    .valid(host_end[load_index]),
+    .valid(host_end[load_end]),
     .value(load_data[127:96]),
     .key  (beat_key)
   );
--- a/rtl/ghost_xchg.sv
+++ b/rtl/ghost_xchg.sv
@@ -191,7 +191,7 @@
         pending_set[runner_end] = 1'b1;
       end
       if (arrival_valid & target_exists & (ghost_kind[runner_end] == KIND_PARTNER)
-          & (ghost_partner[runner_end] == arrival_source)) begin
+          & (((ghost_partner[runner_end] < 5'd24) ? ghost_partner[runner_end] : 5'd0) == arrival_source)) begin
         pending_set[runner_end] = 1'b1;
       end
     end
@@ -244,6 +244,14 @@
   logic        from_host;
   logic        negate;
 
+  // Indices into the 24 runner ends. A partner end above 23, which the host can write, reads
+  // end 0; the other two never leave the table in operation and are held inside it all the same.
+  logic [4:0]  current_end;
+  logic [4:0]  partner_end;
+
+  assign current_end = (current < 5'd24) ? current : 5'd0;
+  assign partner_end = (partner < 5'd24) ? partner : 5'd0;
+
   always_comb begin
     first_eligible = 5'd0;
     for (int runner_end = 23; runner_end >= 0; runner_end--) begin
@@ -253,7 +261,7 @@
     end
   end
 
-  assign boundary_index = current;
+  assign boundary_index = current_end;
 
   always_ff @(posedge clk) begin
     if (!rst_n | run_start) begin
@@ -287,7 +295,7 @@
   always_ff @(posedge clk) begin
     if (engine == ENGINE_IDLE) begin
       current <= first_eligible;
-      current_stage <= pending_stage[first_eligible];
+      current_stage <= pending_stage[(first_eligible < 5'd24) ? first_eligible : 5'd0];
     end
   end
 
@@ -295,9 +303,9 @@
   // row. The host's words are taken then, and a partner's words replace them at the load.
   always_ff @(posedge clk) begin
     if (engine == ENGINE_SELECT) begin
-      partner <= ghost_partner[current];
-      from_host <= ghost_kind[current] == KIND_HOST;
-      negate <= ghost_negate[current];
+      partner <= ghost_partner[current_end];
+      from_host <= ghost_kind[current_end] == KIND_HOST;
+      negate <= ghost_negate[current_end];
     end
   end
 
@@ -308,9 +316,9 @@
       ghost_p <= boundary_word[95:64];
     end
     else if ((engine == ENGINE_LOAD) & ~from_host) begin
-      ghost_rho <= source_rho[partner];
-      ghost_u <= {source_u[partner][31] ^ negate, source_u[partner][30:0]};
-      ghost_p <= source_p[partner];
+      ghost_rho <= source_rho[partner_end];
+      ghost_u <= {source_u[partner_end][31] ^ negate, source_u[partner_end][30:0]};
+      ghost_p <= source_p[partner_end];
     end
   end
 
@@ -326,8 +334,8 @@
   // Writing p, the last word, marks the version valid in the tile.
   always_comb begin
     pending_clear = '0;
-    pending_clear[current] = (engine == ENGINE_SEND) & bus_grant & (word_index == 2'd2)
-                             & (pending_stage[current] == current_stage);
+    pending_clear[current_end] = (engine == ENGINE_SEND) & bus_grant & (word_index == 2'd2)
+                                 & (pending_stage[current_end] == current_stage);
   end
 
   always_comb begin
@@ -339,8 +347,8 @@
   end
 
   assign bus_request = (engine == ENGINE_SEND) & run_active;
-  assign bus_tile = current[4:2];
-  assign bus_addr = {BUS_GHOST, 8'd0, current[1:0], current_stage[0], 1'b0, word_index};
+  assign bus_tile = current_end[4:2];
+  assign bus_addr = {BUS_GHOST, 8'd0, current_end[1:0], current_stage[0], 1'b0, word_index};
 
   // END-STATE BUFFER
   // Words of every end after the second stage of a step, held until the packet has left.
@@ -374,10 +382,13 @@
   // END-STATES PACKET
   logic       sending;
   logic [4:0] beat_index;
+  logic [4:0] beat_end;                 // beat_index, held inside the 24 ends once the packet is out
   logic       beat_move;
   logic       packet_start;
   logic       all_in;
 
+  assign beat_end = (beat_index < 5'd24) ? beat_index : 5'd0;
+
   assign all_in = &(captured | ~expected);
   assign packet_start = packet_allowed & all_in & ~sending;
   assign beat_move = end_valid & end_ready;
@@ -417,9 +428,9 @@
       end_last <= 1'b0;
     end
     else if (beat_move & ~end_last) begin
-      beat_index <= beat_index + 5'd1;
-      end_data <= captured[beat_index] ? {32'd0, end_words[beat_index]} : 128'd0;
-      end_last <= beat_index == 5'd23;
+      beat_index <= beat_end + 5'd1;
+      end_data <= captured[beat_end] ? {32'd0, end_words[beat_end]} : 128'd0;
+      end_last <= beat_end == 5'd23;
     end
   end
 
--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -131,9 +131,11 @@
       REG_STEP_COUNT: read_value = {16'd0, step_count};
       default:        read_value = 32'd0;
     endcase
-    if (source_address) begin
-      read_value = {15'd0, ghost_negate[source_index], 3'd0, ghost_partner[source_index], 6'd0,
-                    ghost_kind[source_index]};
+    for (int runner_end = 0; runner_end < 24; runner_end++) begin
+      if (source_address & (source_index == 5'(runner_end))) begin
+        read_value = {15'd0, ghost_negate[runner_end], 3'd0, ghost_partner[runner_end], 6'd0,
+                      ghost_kind[runner_end]};
+      end
     end
   end
 
