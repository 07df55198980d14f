--- a/rtl/descriptor_table.sv
+++ b/rtl/descriptor_table.sv
@@ -4,7 +4,8 @@
 // group's tag. Slots are handed to the read sequencer in the order their
 // GROUP packets were accepted. A slot counts as reading until the sequencer
 // issues its last read, and it is freed when its last result value enters
-// the result FIFO.
+// the result FIFO. Each slot also keeps the channel flags as they stood when
+// its GROUP was accepted, for the post-processor.
 
 module descriptor_table
   import sinr_pkg::*;
@@ -17,6 +18,7 @@
   input  logic [7:0]   accept_group,
   input  logic [2:0]   accept_last_layer,
   input  logic [191:0] accept_layers,
+  input  logic [15:0]  accept_written,
   output logic         slot_available,
   output logic         table_empty,
   output logic         channel_busy,
@@ -38,6 +40,7 @@
   output logic [15:0]  desc_offset,
   output logic [7:0]   desc_group,
   output logic [2:0]   desc_last_layer,
+  output logic [47:0]  desc_written,
   input  logic         slot_done_valid,
   input  logic [1:0]   slot_done
 );
@@ -93,6 +96,7 @@
     logic [7:0]   slot_group;
     logic [2:0]   slot_last_layer;
     logic [191:0] slot_layers;
+    logic [15:0]  slot_written;
 
     clock_gate u_slot_gate (
       .clk(clk),
@@ -105,11 +109,13 @@
       slot_group <= accept_group;
       slot_last_layer <= accept_last_layer;
       slot_layers <= accept_layers;
+      slot_written <= accept_written;
     end
 
     assign group[slot] = slot_group;
     assign last_layer[slot] = slot_last_layer;
     assign layers[slot] = slot_layers;
+    assign desc_written[16 * slot +: 16] = slot_written;
   end
 
   // Reads with a two-bit slot index see zeros past the last slot, so that
--- a/rtl/packet_decoder.sv
+++ b/rtl/packet_decoder.sv
@@ -6,6 +6,8 @@
 // to tlast. CHANNEL beats leave as two 128-bit writes on consecutive cycles,
 // PRECODER beats as one 256-bit write. After every reset it drops beats
 // through the first tlast, so a source cut off in mid-packet resynchronizes.
+// A flag per user tells whether a complete CHANNEL for that user has been
+// taken since reset.
 
 module packet_decoder
   import sinr_pkg::*;
@@ -35,7 +37,8 @@
   output logic [7:0]   wr_addr,
   output logic [255:0] wr_data,
 
-  output logic [255:0] cqi_snr_db
+  output logic [255:0] cqi_snr_db,
+  output logic [15:0]  channel_written
 );
 
   typedef enum logic [2:0] {
@@ -266,6 +269,18 @@
     end
   end
 
+  // Channel flags
+  // A flag is set with the upper half of the 64th beat and cleared only by
+  // reset. A cut CHANNEL leaves it as it was, because release 1.1 defined
+  // the mix of old and new words that such a cut leaves.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      channel_written <= 16'd0;
+    end else if (state == CHANNEL_HIGH && channel_end) begin
+      channel_written[user] <= 1'b1;
+    end
+  end
+
   // Channel beat held over two cycles
   always_ff @(posedge clk) begin
     if (rst_n) begin
--- a/rtl/post_processor.sv
+++ b/rtl/post_processor.sv
@@ -3,6 +3,8 @@
 // 23-stage pipeline forms the noise from the channel norm and the layer's CQI, adds
 // the leakage and scales the log ratio of signal to that sum. Fields that stay the
 // same for a whole layer-end event wait in a small event store beside the pipeline.
+// A layer whose channel flag was clear when its group was accepted reports the
+// minimum, as a zero channel does.
 
 module post_processor (
   input logic clk,
@@ -19,6 +21,7 @@
   input logic [15:0] desc_offset,
   input logic [7:0] desc_group,
   input logic [2:0] desc_last_layer,
+  input logic [47:0] desc_written,
   input logic [255:0] cqi_snr_db,
   output logic out_valid,
   output logic [63:0] out_data,
@@ -269,6 +272,32 @@
     db_s22 <= 17'(scaled_s21) + 17'(event_offset[pointer_s21]);
   end
 
+  // Channel flags of the event store entries
+  // A slot's copy of the flags holds until the slot is freed, after the
+  // group's last value, so each entry's flag is looked up from its slot and
+  // user in every cycle and is ready long before its event reaches stage 21.
+  logic event_written [EVENT_ENTRIES];
+  logic written_s22;
+
+  for (genvar entry = 0; entry < EVENT_ENTRIES; entry++) begin : g_event_flag
+    logic [15:0] slot_flags;
+
+    always_comb begin
+      slot_flags = 16'd0;
+      if (event_slot[entry] != 2'd3) begin
+        slot_flags = desc_written[16 * event_slot[entry] +: 16];
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      event_written[entry] <= slot_flags[event_user[entry]];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    written_s22 <= event_written[pointer_s21];
+  end
+
   // Clamp and result beat
   //
   // A clamped value fits 15 bits with its sign, so one register serves bits 14 and 15.
@@ -281,7 +310,7 @@
   logic event_done;
 
   always_comb begin
-    if (signal_zero_s22) begin
+    if (signal_zero_s22 || !written_s22) begin
       sinr = SINR_MIN;
     end else if (interference_zero_s22) begin
       sinr = SINR_MAX;
--- a/rtl/sinr_top.sv
+++ b/rtl/sinr_top.sv
@@ -88,6 +88,7 @@
   logic [7:0]   wr_addr;
   logic [255:0] wr_data;
   logic [255:0] cqi_snr_db;
+  logic [15:0]  channel_written;
 
   packet_decoder u_packet_decoder (
     .clk(clk),
@@ -111,7 +112,8 @@
     .wr_bank(wr_bank),
     .wr_addr(wr_addr),
     .wr_data(wr_data),
-    .cqi_snr_db(cqi_snr_db)
+    .cqi_snr_db(cqi_snr_db),
+    .channel_written(channel_written)
   );
 
   // Descriptors
@@ -130,6 +132,7 @@
   logic [15:0] desc_offset;
   logic [7:0]  desc_group;
   logic [2:0]  desc_last_layer;
+  logic [47:0] desc_written;
   logic        slot_done_valid;
   logic [1:0]  slot_done;
 
@@ -141,6 +144,7 @@
     .accept_group(group_number),
     .accept_last_layer(group_last_layer),
     .accept_layers(group_layers),
+    .accept_written(channel_written),
     .slot_available(slot_available),
     .table_empty(table_empty),
     .channel_busy(channel_busy),
@@ -160,6 +164,7 @@
     .desc_offset(desc_offset),
     .desc_group(desc_group),
     .desc_last_layer(desc_last_layer),
+    .desc_written(desc_written),
     .slot_done_valid(slot_done_valid),
     .slot_done(slot_done)
   );
@@ -751,6 +756,7 @@
     .desc_offset(desc_offset),
     .desc_group(desc_group),
     .desc_last_layer(desc_last_layer),
+    .desc_written(desc_written),
     .cqi_snr_db(cqi_snr_db),
     .out_valid(out_valid),
     .out_data(out_data),
