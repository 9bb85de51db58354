The top's copies of each tile's CELLS and SPLIT, from which it knows the
tiles of two runners, are no longer cleared by a core reset. The tiles keep
their registers through every reset, and the copies read 0 after a core
reset, so that the ghost writer wrote no host or partner ghost to ends 1
and 2 of a two-runner tile and the end-states packet did not wait for their
words: after a core reset, a run hung unless the host wrote CELLS or SPLIT
again. Both units read the same copies, which now have no reset.

--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -85,7 +85,8 @@
 
   // RUNNER LAYOUT
   // A tile sends words of ends 1 and 2 only while SPLIT is below CELLS, so the end-states
-  // packet waits for them only then.
+  // packet waits for them only then. These are copies of the tiles' CELLS and SPLIT, which no
+  // reset clears, so the copies have no reset either and agree with the tiles after any reset.
   logic [5:0][8:0] tile_cells;
   logic [5:0][8:0] tile_split;
 
@@ -95,11 +96,7 @@
     assign selected = tile_write & ((tile_target == 3'(tile)) | (tile_target == 3'd7));
 
     always_ff @(posedge clk) begin
-      if (!rst_n) begin
-        tile_cells[tile] <= 9'd0;
-        tile_split[tile] <= 9'd0;
-      end
-      else if (selected) begin
+      if (selected) begin
         if (tile_address == TILE_CELLS) begin
           tile_cells[tile] <= tile_value[8:0];
         end
