A speed-pass start clears the tile's wave maxima. A stage 1 that a stopped
run leaves behind has no stage 2 to emit and clear its maximum, which the
next run's first step would otherwise report as its own.

--- a/rtl/tile_seq.sv
+++ b/rtl/tile_seq.sv
@@ -942,6 +942,11 @@
         wave <= speed_value;
         wave_last <= speed_value;
       end
+      // A run stopped by an error can leave a stage 1 behind whose maximum no stage 2 emits.
+      if (speed_start && !status_busy) begin
+        wave_max <= '0;
+        wave_ends <= '0;
+      end
     end
   end
 
