The host output data register loads only the word that the port takes from
the output FIFO or the closing beat. Before, it loaded in every cycle with
the port free, so with the FIFO empty its 128 flops sampled the entry that
the core side was writing on core_clk, against the crossing waiver's reason.

--- a/rtl/host_tx.sv
+++ b/rtl/host_tx.sv
@@ -77,14 +77,22 @@
   end
 
   // last is qualified by the FIFO's valid, so that it is known from reset on even while the
-  // entries behind it have never been written. The data may stay unknown until valid.
+  // entries behind it have never been written. The data loads only the word that the port
+  // takes or the closing beat: with the FIFO empty the read side selects the entry that the
+  // core side writes next, whose bits change on core_clk. The data may stay unknown until
+  // the first word.
   always_ff @(posedge link_clk) begin
     if (load) begin
-      host_out_data <= close_pending ? 128'd0 : read_data;
       host_out_last <= close_pending | (read_valid & read_last);
     end
   end
 
+  always_ff @(posedge link_clk) begin
+    if ((read_valid & read_ready) | (load & close_pending)) begin
+      host_out_data <= close_pending ? 128'd0 : read_data;
+    end
+  end
+
   // PACKET STATE
   // Kept through a core reset: a packet that the reset cut is closed with one zero beat marked
   // last, so that the host sees its length disagree with its header and drops it.
