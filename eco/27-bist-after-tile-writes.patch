BIST starts no earlier than the fourth cycle after the decoder's last spine
grant. Before, bist_start rose as soon as the last access was granted, and
the far column took the start before a register or row write ahead of it had
taken effect there: a virus ran with the old VIRUS_CYCLES and a row written
before a March survived it.

--- a/rtl/pkt_decode.sv
+++ b/rtl/pkt_decode.sv
@@ -397,7 +397,7 @@
         end
 
         BIST_WAIT: begin
-          if (!tile_hold) begin
+          if (bist_start) begin
             state <= HEAD;
           end
         end
@@ -467,6 +467,26 @@
 
   assign tile_write_done = (state == TILE_WRITE) & bus_grant;
 
+  // SETTLING
+  // BIST waits until the last tile transfer has taken effect in the far column. A transfer granted
+  // in cycle g is in the port registers of tiles 2 and 5 in g + 5, which apply a register write at
+  // its end and register a row's SRAM request at the end of g + 6. A start requested in cycle b is
+  // in every port register in b + 2, where MBIST takes VIRUS_CYCLES, and bist_active takes the
+  // SRAMs from b + 3, so b = g + 4 is the earliest cycle that keeps both behind the transfer.
+  logic [1:0] settle;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      settle <= 2'd0;
+    end
+    else if (bus_grant) begin
+      settle <= 2'd3;
+    end
+    else if (settle != 2'd0) begin
+      settle <= settle - 2'd1;
+    end
+  end
+
   // An access counts from the cycle its header is checked, so that a start never passes it.
   assign tile_quiet = ~(((state == DISPATCH) & known & length_ok & tile_operation)
                         | (state == TILE_WRITE) | (state == ROW_WRITE_BEAT) | (state == ROW_WRITE_LOW)
@@ -503,7 +523,7 @@
   assign boundary_data = payload;
 
   // BIST
-  assign bist_start = (state == BIST_WAIT) & ~tile_hold;
+  assign bist_start = (state == BIST_WAIT) & ~tile_hold & (settle == 2'd0);
   assign bist_virus = head_immediate == 32'd1;
 
   // DROPPED PACKETS
