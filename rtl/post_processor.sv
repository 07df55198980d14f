// Turns the signal, leakage and norm powers of each layer and subband into SINR in dB
// for the result stream. The collector hands on one tile result a cycle, and a
// 23-stage pipeline forms the noise from the channel norm and the layer's CQI, adds
// the leakage and scales the log ratio of signal to that sum. Fields that stay the
// same for a whole layer-end event wait in a small event store beside the pipeline.
// A layer whose channel flag was clear when its group was accepted reports the
// minimum, as a zero channel does.

module post_processor (
  input logic clk,
  input logic rst_n,
  input logic [7:0] tile_valid,
  input logic [8*6-1:0] tile_tag,
  input logic [8*32-1:0] tile_signal,
  input logic [8*35-1:0] tile_leakage,
  input logic [8*32-1:0] tile_norm,
  output logic [1:0] desc_slot,
  output logic [2:0] desc_layer,
  input logic [3:0] desc_user,
  input logic [3:0] desc_cqi,
  input logic [15:0] desc_offset,
  input logic [7:0] desc_group,
  input logic [2:0] desc_last_layer,
  input logic [47:0] desc_written,
  input logic [255:0] cqi_snr_db,
  output logic out_valid,
  output logic [63:0] out_data,
  output logic out_last,
  output logic slot_done_valid,
  output logic [1:0] slot_done
);

  localparam int unsigned OUTPUT_STAGE = 23;
  localparam logic signed [16:0] SINR_MIN = -17'sd2560;
  localparam logic signed [16:0] SINR_MAX = 17'sd10240;

  // Serialize the eight tile results
  logic head_valid;
  logic [2:0] head_tile;
  logic [5:0] head_tag;
  logic [31:0] head_signal;
  logic [34:0] head_leakage;
  logic [31:0] head_norm;

  result_collector u_collector (
    .clk(clk),
    .rst_n(rst_n),
    .tile_valid(tile_valid),
    .tile_tag(tile_tag),
    .tile_signal(tile_signal),
    .tile_leakage(tile_leakage),
    .tile_norm(tile_norm),
    .head_valid(head_valid),
    .head_tile(head_tile),
    .head_tag(head_tag),
    .head_signal(head_signal),
    .head_leakage(head_leakage),
    .head_norm(head_norm)
  );

  assign desc_slot = head_tag[5:4];
  assign desc_layer = head_tag[3:1];

  // Event store
  //
  // Two entries are used in turn. An entry is written with the first value of an event
  // and last read when tile 7 of that event leaves stage 22, 29 cycles later. Events
  // come at least 16 cycles apart, so the entry is not rewritten before cycle 32. A
  // deeper pipeline needs more entries.
  localparam int unsigned EVENT_ENTRIES = 2;
  localparam int unsigned EVENT_SPACING = 16;
  localparam int unsigned LAST_READ_STAGE = OUTPUT_STAGE - 1;

  if (LAST_READ_STAGE + 7 >= EVENT_SPACING * EVENT_ENTRIES + 1) begin : g_event_check
    $error("post_processor event store is too small for the pipeline depth");
  end

  logic event_pointer;
  logic [3:0] event_user [EVENT_ENTRIES];
  logic [7:0] event_group [EVENT_ENTRIES];
  logic [2:0] event_layer [EVENT_ENTRIES];
  logic event_sub [EVENT_ENTRIES];
  logic event_last [EVENT_ENTRIES];
  logic [1:0] event_slot [EVENT_ENTRIES];
  logic signed [15:0] event_offset [EVENT_ENTRIES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pointer <= 1'b0;
    end else if (head_valid && head_tile == 3'd7) begin
      event_pointer <= !event_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid && head_tile == 3'd0) begin
      event_user[event_pointer] <= desc_user;
      event_group[event_pointer] <= desc_group;
      event_layer[event_pointer] <= head_tag[3:1];
      event_sub[event_pointer] <= head_tag[0];
      event_last[event_pointer] <= head_tag[0] && head_tag[3:1] == desc_last_layer;
      event_slot[event_pointer] <= head_tag[5:4];
      event_offset[event_pointer] <= desc_offset;
    end
  end

  // Valid, tile and event pointer along the pipeline
  logic [OUTPUT_STAGE-1:1] valid_stages;
  logic [2:0] tile_s21;
  logic pointer_s21;
  logic [2:0] tile_s22;
  logic pointer_s22;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stages <= '0;
    end else begin
      valid_stages <= {valid_stages[OUTPUT_STAGE-2:1], head_valid};
    end
  end

  delay_line #(.WIDTH(4), .DEPTH(21)) u_tag_delay (
    .clk(clk),
    .data_in({head_tile, event_pointer}),
    .data_out({tile_s21, pointer_s21})
  );

  always_ff @(posedge clk) begin
    tile_s22 <= tile_s21;
    pointer_s22 <= pointer_s21;
  end

  // CQI to log2 of the SNR, Q.10 (5443 / 4096 ~ log2(10) / 2.5)
  logic [3:0] cqi_s1;
  logic signed [15:0] snr_db_s2;
  logic signed [28:0] snr_product;
  logic signed [16:0] snr_l2_s3;
  logic signed [16:0] snr_l2_s6;

  assign snr_product = snr_db_s2 * 29'sd5443;

  always_ff @(posedge clk) begin
    cqi_s1 <= desc_cqi;
    snr_db_s2 <= cqi_snr_db[cqi_s1*16 +: 16];
    snr_l2_s3 <= snr_product[28:12];
  end

  delay_line #(.WIDTH(17), .DEPTH(3)) u_snr_delay (
    .clk(clk),
    .data_in(snr_l2_s3),
    .data_out(snr_l2_s6)
  );

  // Noise exponent, half the log2 of the norm plus 12 less the SNR
  //
  // The lowest bit of the norm's logarithm drops out here, so synthesis removes its register.
  logic [14:0] norm_l2_s6;
  logic signed [17:0] noise_exponent_s7;

  log2_unit #(.WIDTH(32)) u_norm_log2 (
    .clk(clk),
    .value(head_norm),
    .result(norm_l2_s6)
  );

  always_ff @(posedge clk) begin
    noise_exponent_s7 <= $signed({4'b0000, norm_l2_s6[14:1]}) + 18'sd12288 - snr_l2_s6;
  end

  // Noise power
  logic [35:0] noise_s12;

  exp2_unit #(.INPUT_BITS(18)) u_noise_exp2 (
    .clk(clk),
    .exponent(noise_exponent_s7),
    .result(noise_s12)
  );

  // Interference plus noise; a zero norm gives no noise
  logic norm_zero_s1;
  logic norm_zero_s12;
  logic [34:0] leakage_s12;
  logic [36:0] interference_s13;

  always_ff @(posedge clk) begin
    norm_zero_s1 <= head_norm == 32'd0;
  end

  delay_line #(.WIDTH(1), .DEPTH(11)) u_norm_zero_delay (
    .clk(clk),
    .data_in(norm_zero_s1),
    .data_out(norm_zero_s12)
  );

  delay_line #(.WIDTH(35), .DEPTH(12)) u_leakage_delay (
    .clk(clk),
    .data_in(head_leakage),
    .data_out(leakage_s12)
  );

  always_ff @(posedge clk) begin
    if (norm_zero_s12) begin
      interference_s13 <= 37'(leakage_s12);
    end else begin
      interference_s13 <= 37'(leakage_s12) + 37'(noise_s12);
    end
  end

  // Logarithms of signal and of interference plus noise
  logic [14:0] signal_l2_s6;
  logic [14:0] signal_l2_s19;
  logic [15:0] interference_l2_s19;

  log2_unit #(.WIDTH(32)) u_signal_log2 (
    .clk(clk),
    .value(head_signal),
    .result(signal_l2_s6)
  );

  delay_line #(.WIDTH(15), .DEPTH(13)) u_signal_l2_delay (
    .clk(clk),
    .data_in(signal_l2_s6),
    .data_out(signal_l2_s19)
  );

  log2_unit #(.WIDTH(37)) u_interference_log2 (
    .clk(clk),
    .value(interference_s13),
    .result(interference_l2_s19)
  );

  // Zero cases, decided at the output
  logic signal_zero_s1;
  logic signal_zero_s22;
  logic interference_zero_s14;
  logic interference_zero_s22;

  always_ff @(posedge clk) begin
    signal_zero_s1 <= head_signal == 32'd0;
    interference_zero_s14 <= interference_s13 == 37'd0;
  end

  delay_line #(.WIDTH(1), .DEPTH(21)) u_signal_zero_delay (
    .clk(clk),
    .data_in(signal_zero_s1),
    .data_out(signal_zero_s22)
  );

  delay_line #(.WIDTH(1), .DEPTH(8)) u_interference_zero_delay (
    .clk(clk),
    .data_in(interference_zero_s14),
    .data_out(interference_zero_s22)
  );

  // Log ratio to dB (3083 / 4096 ~ 10 log10(2) / 4) plus the layer offset
  //
  // The difference lies in [-37887, 32767], so the scaled value fits 16 bits and the
  // sum with the offset fits 17.
  logic signed [16:0] difference_s20;
  logic signed [28:0] scaled;
  logic signed [15:0] scaled_s21;
  logic signed [16:0] db_s22;

  assign scaled = difference_s20 * 29'sd3083;

  always_ff @(posedge clk) begin
    difference_s20 <= $signed({2'b00, signal_l2_s19}) - $signed({1'b0, interference_l2_s19});
    scaled_s21 <= scaled[27:12];
  end

  always_ff @(posedge clk) begin
    db_s22 <= 17'(scaled_s21) + 17'(event_offset[pointer_s21]);
  end

  // Channel flags of the event store entries
  // A slot's copy of the flags holds until the slot is freed, after the
  // group's last value, so each entry's flag is looked up from its slot and
  // user in every cycle and is ready long before its event reaches stage 21.
  logic event_written [EVENT_ENTRIES];
  logic written_s22;

  for (genvar entry = 0; entry < EVENT_ENTRIES; entry++) begin : g_event_flag
    logic [15:0] slot_flags;

    always_comb begin
      slot_flags = 16'd0;
      if (event_slot[entry] != 2'd3) begin
        slot_flags = desc_written[16 * event_slot[entry] +: 16];
      end
    end

    always_ff @(posedge clk) begin
      event_written[entry] <= slot_flags[event_user[entry]];
    end
  end

  always_ff @(posedge clk) begin
    written_s22 <= event_written[pointer_s21];
  end

  // Clamp and result beat
  //
  // A clamped value fits 15 bits with its sign, so one register serves bits 14 and 15.
  logic signed [16:0] sinr;
  logic [14:0] sinr_q;
  logic [3:0] subband_q;
  logic [2:0] layer_q;
  logic [7:0] group_q;
  logic [3:0] user_q;
  logic event_done;

  always_comb begin
    if (signal_zero_s22 || !written_s22) begin
      sinr = SINR_MIN;
    end else if (interference_zero_s22) begin
      sinr = SINR_MAX;
    end else if (db_s22 < SINR_MIN) begin
      sinr = SINR_MIN;
    end else if (db_s22 > SINR_MAX) begin
      sinr = SINR_MAX;
    end else begin
      sinr = db_s22;
    end
  end

  assign event_done = valid_stages[OUTPUT_STAGE-1] && event_last[pointer_s22] && tile_s22 == 3'd7;

  always_ff @(posedge clk) begin
    sinr_q <= sinr[14:0];
    subband_q <= {tile_s22, event_sub[pointer_s22]};
    layer_q <= event_layer[pointer_s22];
    group_q <= event_group[pointer_s22];
    user_q <= event_user[pointer_s22];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      slot_done <= 2'd0;
    end else begin
      out_valid <= valid_stages[OUTPUT_STAGE-1];
      out_last <= event_done;
      slot_done <= event_slot[pointer_s22];
    end
  end

  assign out_data = {28'd0, user_q, group_q, 1'b0, layer_q, subband_q, sinr_q[14], sinr_q};
  assign slot_done_valid = out_last;

endmodule
