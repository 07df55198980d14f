--- a/rtl/packet_decoder.sv
+++ b/rtl/packet_decoder.sv
@@ -273,10 +273,9 @@
   // A flag is set with the upper half of the 64th beat and cleared only by
   // reset. A cut CHANNEL leaves it as it was, because release 1.1 defined
   // the mix of old and new words that such a cut leaves.
+  initial channel_written = 16'd0;
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      channel_written <= 16'd0;
-    end else if (state == CHANNEL_HIGH && channel_end) begin
+    if (state == CHANNEL_HIGH && channel_end) begin
       channel_written[user] <= 1'b1;
     end
   end
