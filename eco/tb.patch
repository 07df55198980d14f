--- a/tb/sinr_top_eco1_tb.sv
+++ b/tb/sinr_top_eco1_tb.sv
@@ -1,6 +1,6 @@
-// Self-checking testbench of sinr_top against the model's vectors in tests/cases
+// Self-checking testbench of sinr_top with the channel flags, against the model's vectors
 
-module sinr_top_tb;
+module sinr_top_eco1_tb;
 
   timeunit 1ns;
   timeprecision 1ps;
@@ -19,6 +19,11 @@
   localparam longint unsigned CONFIG_GAP = 1300;
   localparam int unsigned STALL_PASSES = 3;
   localparam int unsigned RESET_PHASES = 16;
+  localparam longint unsigned HOLD_QUIET_CYCLES = 64;
+
+  // CHANNEL payload is taken at one beat every two cycles, so a GROUP header
+  // accepted two cycles after the last beat waits in the port beside it
+  localparam longint unsigned GROUP_BEHIND_CHANNEL = 2;
 
   // Clock from +period_ns
   real period_ns;
@@ -75,6 +80,7 @@
   int unsigned in_length [2];
   int unsigned out_length [2];
   string case_name [2];
+  string case_folder;
 
   // Bench state
   int unsigned errors;
@@ -97,6 +103,10 @@
   int unsigned post_slot;
   int unsigned post_passes;
   bit post_finish_packet;
+  bit cut_on_accept;
+  bit late_armed;
+  int unsigned late_wait;
+  int unsigned fresh_starts;
 
   // Ingest source
   int unsigned in_slot;
@@ -117,6 +127,11 @@
   longint unsigned group_accept_cycle [MAX_GROUPS];
   longint unsigned last_accept_cycle;
   int unsigned beats_accepted;
+  logic [3:0] packet_type;
+  bit after_channel;
+  longint unsigned previous_beat_cycle;
+  bit pair_check_on;
+  int unsigned channel_group_pairs;
 
   // Result sink
   int unsigned out_slot;
@@ -131,6 +146,12 @@
   longint unsigned stall_number;
   longint unsigned stall_offset;
   int unsigned stalls_done;
+  bit hold_armed;
+  bit hold_on;
+  int unsigned hold_slot;
+  int unsigned hold_start;
+  int unsigned hold_stop;
+  int unsigned holds_done;
   bit result_valid_seen;
   bit result_quiet;
   bit result_ready_seen;
@@ -171,7 +192,7 @@
     logic [259:0] beat;
     logic [67:0] result;
 
-    base = {"tests/cases/", name};
+    base = {case_folder, name};
     case_name[slot] = name;
     length_words[0] = '1;
     length_words[1] = '1;
@@ -348,6 +369,28 @@
                  cycle - group_accept_cycle[groups_in_pass - 2]);
         channel_index++;
       end
+      if (hold_armed && in_slot == hold_slot && in_index == hold_start) begin
+        hold_armed = 1'b0;
+        hold_on = 1'b1;
+      end
+
+      // GROUP header right behind the last beat of a CHANNEL
+      if (pair_check_on && at_header && beat[3:0] == PACKET_GROUP && after_channel) begin
+        channel_group_pairs++;
+        if (cycle - previous_beat_cycle > GROUP_BEHIND_CHANNEL) begin
+          fail($sformatf("GROUP at ingest beat %0d accepted %0d cycles after the CHANNEL's last beat", in_index,
+                         cycle - previous_beat_cycle));
+        end
+        else begin
+          $display("GROUP at ingest beat %0d accepted %0d cycles after the CHANNEL's last beat", in_index,
+                   cycle - previous_beat_cycle);
+        end
+      end
+      if (at_header) begin
+        packet_type = beat[3:0];
+      end
+      after_channel = !at_header && packet_type == PACKET_CHANNEL && beat[256];
+      previous_beat_cycle = cycle;
       at_header = beat[256];
       in_index++;
       if (in_index % in_length[in_slot] == 0) begin
@@ -356,6 +399,7 @@
       end
       if (finish_packet && beat[256]) begin
         finish_packet = 1'b0;
+        in_slot = post_slot;
         in_index = 0;
         in_total = post_passes * in_length[in_slot];
         in_pass = 0;
@@ -434,10 +478,19 @@
         out_index = 0;
         out_total = post_passes * out_length[post_slot];
         out_armed = 1'b1;
-        if (post_finish_packet) begin
+        // A source in mid-packet by its own handshakes finishes the packet,
+        // any other starts afresh with its NOP
+        if (post_finish_packet && !at_header) begin
+          if (cut_on_accept) begin
+            $display("the source finishes its packet from ingest beat %0d", in_index);
+          end
           finish_packet = 1'b1;
         end
         else begin
+          if (post_finish_packet) begin
+            $display("the source ended its packet before the reset and starts afresh with a NOP");
+            fresh_starts++;
+          end
           ingest_tvalid = 1'b0;
           start_stream(post_slot, post_passes);
         end
@@ -486,7 +539,7 @@
         ingest_tlast = beat[256];
 
         // A cut reset starts in the cycle that first offers its beat
-        if (cut_armed && rst_n && in_index == cut_index) begin
+        if (cut_armed && !cut_on_accept && rst_n && in_index == cut_index) begin
           cut_armed = 1'b0;
           rst_n = 1'b0;
           reset_low_cycles = 0;
@@ -495,6 +548,26 @@
     end
     ingest_ready_seen = (ingest_tready === 1'b1);
 
+    // A cut on acceptance starts in the cycle whose rising edge takes the beat
+    if (cut_armed && cut_on_accept && rst_n && ingest_tvalid && ingest_ready_seen && in_index == cut_index) begin
+      cut_armed = 1'b0;
+      rst_n = 1'b0;
+      reset_low_cycles = 0;
+    end
+
+    // A late cut reaches the pin late_wait + 1 rising edges after the one
+    // that took the stream's last beat
+    if (late_armed && rst_n && in_index == in_total) begin
+      if (late_wait == 0) begin
+        late_armed = 1'b0;
+        rst_n = 1'b0;
+        reset_low_cycles = 0;
+      end
+      else begin
+        late_wait--;
+      end
+    end
+
     // Result backpressure. The stall pattern restarts when a group's first
     // result is presented, since that marks the tiles' layer phase. Stalls of
     // 10 to 20 cycles then start 36 and 37 cycles apart, so they step by one
@@ -521,6 +594,19 @@
       end
       result_tready = (stall_offset >= 10 + stall_number % 11);
     end
+
+    // Result hold, released once the ingest port has stopped
+    if (hold_on && cycle - last_accept_cycle > HOLD_QUIET_CYCLES) begin
+      hold_on = 1'b0;
+      holds_done++;
+      $display("result_tready released with ingest beat %0d of %s waiting", in_index, case_name[in_slot]);
+      if (in_index != hold_stop) begin
+        fail($sformatf("ingest stopped at beat %0d of %s, expected beat %0d", in_index, case_name[in_slot], hold_stop));
+      end
+    end
+    if (hold_on) begin
+      result_tready = 1'b0;
+    end
     result_valid_seen = (result_tvalid === 1'b1);
     result_ready_seen = result_tready;
     result_data_seen = result_tdata;
@@ -560,12 +646,52 @@
     return best_index;
   endfunction
 
+  // Middle payload beat of the last CHANNEL packet
+  function automatic int unsigned channel_middle(input int unsigned slot);
+    logic [259:0] beat;
+    bit header;
+    int unsigned middle;
+
+    header = 1'b1;
+    middle = 0;
+    for (int unsigned index = 0; index < in_length[slot]; index++) begin
+      beat = in_beat(slot, index);
+      if (header && beat[3:0] == PACKET_CHANNEL && !beat[256]) begin
+        middle = index + 33;
+      end
+      header = beat[256];
+    end
+    return middle;
+  endfunction
+
+  // First of four GROUP packets in a row that a CHANNEL follows
+  function automatic int unsigned group_run(input int unsigned slot);
+    logic [259:0] beat;
+    bit header;
+    int unsigned groups;
+
+    header = 1'b1;
+    groups = 0;
+    for (int unsigned index = 0; index < in_length[slot]; index++) begin
+      beat = in_beat(slot, index);
+      if (header) begin
+        if (beat[3:0] == PACKET_CHANNEL && groups >= 4) begin
+          return index - 4;
+        end
+        groups = (beat[3:0] == PACKET_GROUP && beat[256]) ? groups + 1 : 0;
+      end
+      header = beat[256];
+    end
+    return 0;
+  endfunction
+
   // Main sequence
   initial begin
     longint unsigned spacing;
     longint unsigned steady;
     longint extra;
     int unsigned middle;
+    logic [259:0] header;
     int unsigned lanes;
     int unsigned groups;
 
@@ -585,6 +711,10 @@
     post_slot = 0;
     post_passes = 1;
     post_finish_packet = 1'b0;
+    cut_on_accept = 1'b0;
+    late_armed = 1'b0;
+    late_wait = 0;
+    fresh_starts = 0;
     in_slot = 0;
     in_index = 0;
     in_total = 0;
@@ -602,6 +732,11 @@
     groups_in_pass = 0;
     last_accept_cycle = 0;
     beats_accepted = 0;
+    packet_type = PACKET_NOP;
+    after_channel = 1'b0;
+    previous_beat_cycle = 0;
+    pair_check_on = 1'b0;
+    channel_group_pairs = 0;
     out_slot = 0;
     out_index = 0;
     out_total = 0;
@@ -610,6 +745,12 @@
     stall_anchor_index = '1;
     stall_anchor_cycle = 0;
     stalls_done = 0;
+    hold_armed = 1'b0;
+    hold_on = 1'b0;
+    hold_slot = 0;
+    hold_start = 0;
+    hold_stop = 0;
+    holds_done = 0;
     result_valid_seen = 1'b0;
     result_quiet = 1'b0;
     result_ready_seen = 1'b0;
@@ -639,12 +780,21 @@
     random_state = 32'h9e3779b9 ^ seed;
     $display("test %s, seed %0d, clock period %0.6f ns", test_name, seed, period_ns);
 
+    // The flag tests read the vectors of the patched model
+    case (test_name)
+      "unwritten_user", "cut_channel", "complete_after_cut", "reset_in_channel", "same_user_in_flight",
+      "back_to_back", "reset_at_channel_end", "short_bank":
+        case_folder = "build/eco1/cases/";
+      default:
+        case_folder = "tests/cases/";
+    endcase
+
     // Lane count of the vectors against the RTL
     lanes_words[0] = '1;
-    $readmemh("tests/cases/lanes.hex", lanes_words);
+    $readmemh({case_folder, "lanes.hex"}, lanes_words);
     lanes = lanes_words[0];
     if (lanes_words[0] == '1) begin
-      fail("tests/cases/lanes.hex is missing");
+      fail({case_folder, "lanes.hex is missing"});
       finish_run();
     end
     if (lanes != LANES) begin
@@ -782,6 +932,147 @@
         end
       end
 
+      // Prefill of the SRAMs, then a reset that clears the flags but not the SRAMs
+      "unwritten_user", "same_user_in_flight": begin
+        load_case(0, "flags_prefill");
+        load_case(1, test_name);
+        first_stream(0, 1);
+        wait_stream_done();
+        request_reset(1, 1, 1'b0);
+        wait_reset_done();
+        wait_stream_done();
+      end
+
+      "cut_channel", "complete_after_cut", "short_bank": begin
+        load_case(0, test_name);
+        first_stream(0, 1);
+        wait_stream_done();
+      end
+
+      // Reset in the last CHANNEL payload of s0. The source first finishes
+      // the cut packet, then after a second run of s0 it starts afresh.
+      "reset_in_channel": begin
+        load_case(0, "reset_in_channel_s0");
+        load_case(1, "reset_in_channel_s1");
+        middle = channel_middle(0);
+        if (middle == 0) begin
+          fail("reset_in_channel_s0 has no CHANNEL payload");
+          finish_run();
+        end
+        for (int finish = 1; finish >= 0; finish--) begin
+          if (finish == 1) begin
+            first_stream(0, 1);
+          end
+          else begin
+            request_reset(0, 1, 1'b0);
+            wait_reset_done();
+          end
+          post_slot = 1;
+          post_passes = 1;
+          post_finish_packet = (finish == 1);
+          cut_index = middle;
+          cut_armed = 1'b1;
+          while (cut_armed) @(posedge clk);
+          $display("reset in reset_in_channel_s0 at ingest beat %0d, result beat %0d", in_index, out_index);
+          if (out_index != out_length[0]) begin
+            fail($sformatf("%0d of %0d result beats of reset_in_channel_s0 before the reset", out_index, out_length[0]));
+          end
+          wait_reset_done();
+          wait_stream_done();
+        end
+      end
+
+      // In each stream the sink holds result_tready low from the first of
+      // four GROUP packets until the fourth waits for a slot, with the
+      // CHANNEL header and first payload beat behind it in the port
+      "back_to_back": begin
+        load_case(0, "back_to_back_s0");
+        load_case(1, "back_to_back_s1");
+        pair_check_on = 1'b1;
+        for (int unsigned slot = 0; slot < 2; slot++) begin
+          hold_slot = slot;
+          hold_start = group_run(slot);
+          hold_stop = hold_start + 6;
+          if (hold_start == 0) begin
+            fail($sformatf("%s has no four GROUP packets in front of a CHANNEL", case_name[slot]));
+            finish_run();
+          end
+          hold_armed = 1'b1;
+          if (slot == 0) begin
+            first_stream(0, 1);
+          end
+          else begin
+            request_reset(1, 1, 1'b0);
+            wait_reset_done();
+          end
+          wait_stream_done();
+          if (holds_done != slot + 1) begin
+            fail($sformatf("result_tready was not held in %s", case_name[slot]));
+          end
+        end
+        if (channel_group_pairs != 3) begin
+          fail($sformatf("%0d GROUP packets right behind a CHANNEL, three expected", channel_group_pairs));
+        end
+      end
+
+      // Resets in the cycles that accept payload beats 61 to 64 of the
+      // CHANNEL ending s0, then 1 to 8 cycles after the 64th. The source
+      // then finishes that packet, or sends a NOP first when all its beats
+      // were accepted. The later resets reach the decoder after it has taken
+      // the 64th beat and set the flag of user 9, which the reset must clear.
+      "reset_at_channel_end": begin
+        load_case(0, "reset_at_channel_end_s0");
+        load_case(1, "reset_at_channel_end_s1");
+        header = in_beat(0, in_length[0] - 65);
+        if (header[3:0] != PACKET_CHANNEL || header[256]) begin
+          fail("reset_at_channel_end_s0 does not end with a complete CHANNEL");
+          finish_run();
+        end
+        cut_on_accept = 1'b1;
+        for (int unsigned early = 4; early > 0; early--) begin
+          if (early == 4) begin
+            first_stream(0, 1);
+          end
+          else begin
+            request_reset(0, 1, 1'b0);
+            wait_reset_done();
+          end
+          post_slot = 1;
+          post_passes = 1;
+          post_finish_packet = 1'b1;
+          cut_index = in_length[0] - early;
+          cut_armed = 1'b1;
+          while (cut_armed) @(posedge clk);
+          $display("reset in the cycle that accepts payload beat %0d of the last CHANNEL", 65 - early);
+          if (out_index != out_length[0]) begin
+            fail($sformatf("%0d of %0d result beats of reset_at_channel_end_s0 before the reset", out_index,
+                           out_length[0]));
+          end
+          wait_reset_done();
+          wait_stream_done();
+        end
+        for (int unsigned late = 1; late <= 8; late++) begin
+          request_reset(0, 1, 1'b0);
+          wait_reset_done();
+          post_slot = 1;
+          post_passes = 1;
+          post_finish_packet = 1'b1;
+          late_wait = late - 1;
+          late_armed = 1'b1;
+          while (late_armed) @(posedge clk);
+          $display("reset %0d cycles after the cycle that accepts payload beat 64 of the last CHANNEL", late);
+          if (out_index != out_length[0]) begin
+            fail($sformatf("%0d of %0d result beats of reset_at_channel_end_s0 before the reset", out_index,
+                           out_length[0]));
+          end
+          wait_reset_done();
+          wait_stream_done();
+        end
+        if (fresh_starts != 11) begin
+          fail($sformatf("the source started afresh after %0d resets, 11 expected", fresh_starts));
+        end
+      end
+
       default: begin
         fail($sformatf("unknown test %s", test_name));
       end
