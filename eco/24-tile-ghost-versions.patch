A SPEED write to an idle tile clears its ghost versions. A run stopped by an
error writes the ghosts of the step after the stop, which no stage reads or
releases, and the next run's speed-pass words and first host ghosts would be
dropped in favour of them.

--- a/rtl/tile_port.sv
+++ b/rtl/tile_port.sv
@@ -374,6 +374,10 @@
         if (!rst_n) begin
           ghost_valid[e][v] <= 1'b0;
         end
+        // A run stopped by an error can leave versions written for stages that never ran.
+        else if (speed_start & ~status_busy) begin
+          ghost_valid[e][v] <= 1'b0;
+        end
         else if (hit & (ghost_word == 2'd2)) begin
           ghost_valid[e][v] <= 1'b1;
         end
