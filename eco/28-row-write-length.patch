A row write of the wrong length writes the row of the beat where the
mismatch shows. Before, the decoder went to HEAD or DROP on that beat without
sending its row.

--- a/rtl/pkt_decode.sv
+++ b/rtl/pkt_decode.sv
@@ -179,14 +179,17 @@
   logic         pop_boundary;
   logic         final_beat;
   logic         beat_fits;
+  logic         payload_last;        // the beat in payload was the packet's last
+  logic         row_more;
 
   // A link reset empties the FIFO, so a packet whose payload is still awaited is given up.
   assign flushing = ~link_rst_n | abort;
   assign more_rows = remaining != 16'd0;
   assign final_beat = remaining == 16'd1;
   assign beat_fits = beat_last == final_beat;
+  assign row_more = more_rows & ~payload_last;
   assign pop_row = beat_valid & ~flushing
-                   & ((state == ROW_WRITE_BEAT) | ((state == ROW_WRITE_HIGH) & bus_grant & more_rows));
+                   & ((state == ROW_WRITE_BEAT) | ((state == ROW_WRITE_HIGH) & bus_grant & row_more));
   assign pop_boundary = beat_valid & ~flushing & (state == BOUNDARY_BEAT);
   assign beat_ready = (state == HEAD) | (state == DROP) | pop_row | pop_boundary;
 
@@ -205,6 +208,7 @@
   always_ff @(posedge clk) begin
     if (pop_row | pop_boundary) begin
       payload <= beat_data;
+      payload_last <= beat_last;
     end
   end
 
@@ -326,12 +330,14 @@
           end
         end
 
+        // A beat that does not fit the count is written as a row all the same. The packet ends
+        // after it, at that beat's last or through DROP.
         ROW_WRITE_BEAT: begin
           if (flushing) begin
             state <= HEAD;
           end
           else if (pop_row) begin
-            state <= beat_fits ? ROW_WRITE_LOW : (beat_last ? HEAD : DROP);
+            state <= ROW_WRITE_LOW;
           end
         end
 
@@ -343,11 +349,11 @@
 
         ROW_WRITE_HIGH: begin
           if (bus_grant) begin
-            if (!more_rows) begin
-              state <= HEAD;
+            if (!row_more) begin
+              state <= payload_last ? HEAD : DROP;
             end
             else if (pop_row) begin
-              state <= beat_fits ? ROW_WRITE_LOW : (beat_last ? HEAD : DROP);
+              state <= ROW_WRITE_LOW;
             end
             else begin
               state <= ROW_WRITE_BEAT;
