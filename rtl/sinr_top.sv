// SINR predictor top level: ingest, SRAMs and feeders, eight tiles, post-processing and results
//
// Packets on the ingest stream are decoded and written into the channel and
// precoder SRAMs of the eight feeders. Each accepted GROUP is then read out
// chunk by chunk by the read sequencer, the feeders stream the operands into
// their tiles, and the tiles' layer sums return to the post-processor, which
// writes one SINR value per subband and layer into the result FIFO.

module sinr_top
  import sinr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] ingest_tdata,
  input  logic         ingest_tvalid,
  output logic         ingest_tready,
  input  logic         ingest_tlast,

  output logic [63:0]  result_tdata,
  output logic         result_tvalid,
  input  logic         result_tready,
  output logic         result_tlast,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int unsigned RESULT_FIFO_DEPTH = 32;

  // Reset tree
  logic       ingest_rst_n;
  logic       decoder_rst_n;
  logic       router_rst_n;
  logic       sequencer_rst_n;
  logic       post_rst_n;
  logic       result_rst_n;
  logic [7:0] feeder_rst_n;
  logic [7:0] tile_rst_n;

  reset_pipeline u_reset_pipeline (
    .clk(clk),
    .rst_n(rst_n),
    .ingest_rst_n(ingest_rst_n),
    .decoder_rst_n(decoder_rst_n),
    .router_rst_n(router_rst_n),
    .sequencer_rst_n(sequencer_rst_n),
    .post_rst_n(post_rst_n),
    .result_rst_n(result_rst_n),
    .feeder_rst_n(feeder_rst_n),
    .tile_rst_n(tile_rst_n)
  );

  // Ingest pins
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic         beat_pop;

  ingest_port u_ingest_port (
    .clk(clk),
    .rst_n(ingest_rst_n),
    .scan_en(scan_en),
    .ingest_tdata(ingest_tdata),
    .ingest_tvalid(ingest_tvalid),
    .ingest_tlast(ingest_tlast),
    .ingest_tready(ingest_tready),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_pop(beat_pop)
  );

  // Packet decoder
  logic         slot_available;
  logic         table_empty;
  logic         channel_busy;
  logic [1:0]   bank_busy;
  logic         group_accept;
  logic [7:0]   group_number;
  logic [2:0]   group_last_layer;
  logic [191:0] group_layers;
  logic         wr_valid;
  logic         wr_channel;
  logic [2:0]   wr_tile;
  logic         wr_bank;
  logic [7:0]   wr_addr;
  logic [255:0] wr_data;
  logic [255:0] cqi_snr_db;
  logic [15:0]  channel_written;

  packet_decoder u_packet_decoder (
    .clk(clk),
    .rst_n(decoder_rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_pop(beat_pop),
    .slot_available(slot_available),
    .table_empty(table_empty),
    .channel_busy(channel_busy),
    .bank_busy(bank_busy),
    .group_accept(group_accept),
    .group_number(group_number),
    .group_last_layer(group_last_layer),
    .group_layers(group_layers),
    .wr_valid(wr_valid),
    .wr_channel(wr_channel),
    .wr_tile(wr_tile),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .cqi_snr_db(cqi_snr_db),
    .channel_written(channel_written)
  );

  // Descriptors
  logic        head_valid;
  logic [1:0]  head_slot;
  logic [2:0]  head_last_layer;
  logic        head_bank;
  logic [31:0] head_users;
  logic        head_pop;
  logic        reads_done_valid;
  logic [1:0]  reads_done_slot;
  logic [1:0]  desc_slot;
  logic [2:0]  desc_layer;
  logic [3:0]  desc_user;
  logic [3:0]  desc_cqi;
  logic [15:0] desc_offset;
  logic [7:0]  desc_group;
  logic [2:0]  desc_last_layer;
  logic [47:0] desc_written;
  logic        slot_done_valid;
  logic [1:0]  slot_done;

  descriptor_table u_descriptor_table (
    .clk(clk),
    .rst_n(decoder_rst_n),
    .scan_en(scan_en),
    .accept(group_accept),
    .accept_group(group_number),
    .accept_last_layer(group_last_layer),
    .accept_layers(group_layers),
    .accept_written(channel_written),
    .slot_available(slot_available),
    .table_empty(table_empty),
    .channel_busy(channel_busy),
    .bank_busy(bank_busy),
    .head_valid(head_valid),
    .head_slot(head_slot),
    .head_last_layer(head_last_layer),
    .head_bank(head_bank),
    .head_users(head_users),
    .head_pop(head_pop),
    .reads_done_valid(reads_done_valid),
    .reads_done_slot(reads_done_slot),
    .desc_slot(desc_slot),
    .desc_layer(desc_layer),
    .desc_user(desc_user),
    .desc_cqi(desc_cqi),
    .desc_offset(desc_offset),
    .desc_group(desc_group),
    .desc_last_layer(desc_last_layer),
    .desc_written(desc_written),
    .slot_done_valid(slot_done_valid),
    .slot_done(slot_done)
  );

  // Write bus
  logic [7:0]   route_ch_valid;
  logic [7:0]   route_pc_valid;
  logic         route_bank [8];
  logic [7:0]   route_addr [8];
  logic [255:0] route_data [8];

  ingest_router u_ingest_router (
    .clk(clk),
    .rst_n(router_rst_n),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_channel(wr_channel),
    .wr_tile(wr_tile),
    .wr_bank(wr_bank),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .tile_ch_valid(route_ch_valid),
    .tile_pc_valid(route_pc_valid),
    .tile_bank(route_bank),
    .tile_addr(route_addr),
    .tile_data(route_data)
  );

  // Read sequencer
  logic       credit_return;
  logic       seq_ch_valid;
  logic [7:0] seq_ch_addr;
  logic       seq_pc_valid;
  logic       seq_pc_bank;
  logic [5:0] seq_pc_addr;
  logic       seq_op_valid;
  logic       seq_op_first;
  logic       seq_op_last;
  logic [1:0] seq_op_kind;
  logic [5:0] seq_op_tag;
  logic       seq_op_norm;
  logic       seq_op_bank;
  logic       seq_op_ch_slice;
  logic [1:0] seq_op_pc_slice;

  read_sequencer #(
    .FIFO_DEPTH(RESULT_FIFO_DEPTH)
  ) u_read_sequencer (
    .clk(clk),
    .rst_n(sequencer_rst_n),
    .head_valid(head_valid),
    .head_slot(head_slot),
    .head_last_layer(head_last_layer),
    .head_bank(head_bank),
    .head_users(head_users),
    .head_pop(head_pop),
    .reads_done_valid(reads_done_valid),
    .reads_done_slot(reads_done_slot),
    .credit_return(credit_return),
    .ch_valid(seq_ch_valid),
    .ch_addr(seq_ch_addr),
    .pc_valid(seq_pc_valid),
    .pc_bank(seq_pc_bank),
    .pc_addr(seq_pc_addr),
    .op_valid(seq_op_valid),
    .op_first(seq_op_first),
    .op_last(seq_op_last),
    .op_kind(seq_op_kind),
    .op_tag(seq_op_tag),
    .op_norm(seq_op_norm),
    .op_bank(seq_op_bank),
    .op_ch_slice(seq_op_ch_slice),
    .op_pc_slice(seq_op_pc_slice)
  );

  // Read bus
  localparam int unsigned COMMAND_BITS = 33;

  logic [COMMAND_BITS-1:0] read_command;
  logic [COMMAND_BITS-1:0] tile_command [8];

  assign read_command = {seq_ch_valid, seq_ch_addr, seq_pc_valid, seq_pc_bank, seq_pc_addr, seq_op_valid,
                         seq_op_first, seq_op_last, seq_op_kind, seq_op_tag, seq_op_norm, seq_op_bank,
                         seq_op_ch_slice, seq_op_pc_slice};

  read_bus #(
    .WIDTH(COMMAND_BITS)
  ) u_read_bus (
    .clk(clk),
    .rst_n(sequencer_rst_n),
    .command(read_command),
    .tile_command(tile_command)
  );

  logic       feed_ch_valid [8];
  logic [7:0] feed_ch_addr [8];
  logic       feed_pc_valid [8];
  logic       feed_pc_bank [8];
  logic [5:0] feed_pc_addr [8];
  logic       feed_op_valid [8];
  logic       feed_op_first [8];
  logic       feed_op_last [8];
  logic [1:0] feed_op_kind [8];
  logic [5:0] feed_op_tag [8];
  logic       feed_op_norm [8];
  logic       feed_op_bank [8];
  logic       feed_op_ch_slice [8];
  logic [1:0] feed_op_pc_slice [8];

  for (genvar tile = 0; tile < 8; tile++) begin : g_command
    assign {feed_ch_valid[tile], feed_ch_addr[tile], feed_pc_valid[tile], feed_pc_bank[tile],
            feed_pc_addr[tile], feed_op_valid[tile], feed_op_first[tile], feed_op_last[tile],
            feed_op_kind[tile], feed_op_tag[tile], feed_op_norm[tile], feed_op_bank[tile],
            feed_op_ch_slice[tile], feed_op_pc_slice[tile]} = tile_command[tile];
  end

  // Feeders
  logic                    op_valid [8];
  logic                    op_first [8];
  logic                    op_last [8];
  logic [1:0]              op_kind [8];
  logic [5:0]              op_tag [8];
  logic [OPERAND_BITS-1:0] op_h [8];
  logic [OPERAND_BITS-1:0] op_w [8];

  feeder u_feeder0 (
    .clk(clk),
    .rst_n(feeder_rst_n[0]),
    .scan_en(scan_en),
    .rd_ch_valid(feed_ch_valid[0]),
    .rd_ch_addr(feed_ch_addr[0]),
    .rd_pc_valid(feed_pc_valid[0]),
    .rd_pc_bank(feed_pc_bank[0]),
    .rd_pc_addr(feed_pc_addr[0]),
    .rd_op_valid(feed_op_valid[0]),
    .rd_op_first(feed_op_first[0]),
    .rd_op_last(feed_op_last[0]),
    .rd_op_kind(feed_op_kind[0]),
    .rd_op_tag(feed_op_tag[0]),
    .rd_op_norm(feed_op_norm[0]),
    .rd_op_bank(feed_op_bank[0]),
    .rd_op_ch_slice(feed_op_ch_slice[0]),
    .rd_op_pc_slice(feed_op_pc_slice[0]),
    .wr_ch_valid(route_ch_valid[0]),
    .wr_pc_valid(route_pc_valid[0]),
    .wr_bank(route_bank[0]),
    .wr_addr(route_addr[0]),
    .wr_data(route_data[0]),
    .op_valid(op_valid[0]),
    .op_first(op_first[0]),
    .op_last(op_last[0]),
    .op_kind(op_kind[0]),
    .op_tag(op_tag[0]),
    .op_h(op_h[0]),
    .op_w(op_w[0])
  );

  feeder u_feeder1 (
    .clk(clk),
    .rst_n(feeder_rst_n[1]),
    .scan_en(scan_en),
    .rd_ch_valid(feed_ch_valid[1]),
    .rd_ch_addr(feed_ch_addr[1]),
    .rd_pc_valid(feed_pc_valid[1]),
    .rd_pc_bank(feed_pc_bank[1]),
    .rd_pc_addr(feed_pc_addr[1]),
    .rd_op_valid(feed_op_valid[1]),
    .rd_op_first(feed_op_first[1]),
    .rd_op_last(feed_op_last[1]),
    .rd_op_kind(feed_op_kind[1]),
    .rd_op_tag(feed_op_tag[1]),
    .rd_op_norm(feed_op_norm[1]),
    .rd_op_bank(feed_op_bank[1]),
    .rd_op_ch_slice(feed_op_ch_slice[1]),
    .rd_op_pc_slice(feed_op_pc_slice[1]),
    .wr_ch_valid(route_ch_valid[1]),
    .wr_pc_valid(route_pc_valid[1]),
    .wr_bank(route_bank[1]),
    .wr_addr(route_addr[1]),
    .wr_data(route_data[1]),
    .op_valid(op_valid[1]),
    .op_first(op_first[1]),
    .op_last(op_last[1]),
    .op_kind(op_kind[1]),
    .op_tag(op_tag[1]),
    .op_h(op_h[1]),
    .op_w(op_w[1])
  );

  feeder u_feeder2 (
    .clk(clk),
    .rst_n(feeder_rst_n[2]),
    .scan_en(scan_en),
    .rd_ch_valid(feed_ch_valid[2]),
    .rd_ch_addr(feed_ch_addr[2]),
    .rd_pc_valid(feed_pc_valid[2]),
    .rd_pc_bank(feed_pc_bank[2]),
    .rd_pc_addr(feed_pc_addr[2]),
    .rd_op_valid(feed_op_valid[2]),
    .rd_op_first(feed_op_first[2]),
    .rd_op_last(feed_op_last[2]),
    .rd_op_kind(feed_op_kind[2]),
    .rd_op_tag(feed_op_tag[2]),
    .rd_op_norm(feed_op_norm[2]),
    .rd_op_bank(feed_op_bank[2]),
    .rd_op_ch_slice(feed_op_ch_slice[2]),
    .rd_op_pc_slice(feed_op_pc_slice[2]),
    .wr_ch_valid(route_ch_valid[2]),
    .wr_pc_valid(route_pc_valid[2]),
    .wr_bank(route_bank[2]),
    .wr_addr(route_addr[2]),
    .wr_data(route_data[2]),
    .op_valid(op_valid[2]),
    .op_first(op_first[2]),
    .op_last(op_last[2]),
    .op_kind(op_kind[2]),
    .op_tag(op_tag[2]),
    .op_h(op_h[2]),
    .op_w(op_w[2])
  );

  feeder u_feeder3 (
    .clk(clk),
    .rst_n(feeder_rst_n[3]),
    .scan_en(scan_en),
    .rd_ch_valid(feed_ch_valid[3]),
    .rd_ch_addr(feed_ch_addr[3]),
    .rd_pc_valid(feed_pc_valid[3]),
    .rd_pc_bank(feed_pc_bank[3]),
    .rd_pc_addr(feed_pc_addr[3]),
    .rd_op_valid(feed_op_valid[3]),
    .rd_op_first(feed_op_first[3]),
    .rd_op_last(feed_op_last[3]),
    .rd_op_kind(feed_op_kind[3]),
    .rd_op_tag(feed_op_tag[3]),
    .rd_op_norm(feed_op_norm[3]),
    .rd_op_bank(feed_op_bank[3]),
    .rd_op_ch_slice(feed_op_ch_slice[3]),
    .rd_op_pc_slice(feed_op_pc_slice[3]),
    .wr_ch_valid(route_ch_valid[3]),
    .wr_pc_valid(route_pc_valid[3]),
    .wr_bank(route_bank[3]),
    .wr_addr(route_addr[3]),
    .wr_data(route_data[3]),
    .op_valid(op_valid[3]),
    .op_first(op_first[3]),
    .op_last(op_last[3]),
    .op_kind(op_kind[3]),
    .op_tag(op_tag[3]),
    .op_h(op_h[3]),
    .op_w(op_w[3])
  );

  feeder u_feeder4 (
    .clk(clk),
    .rst_n(feeder_rst_n[4]),
    .scan_en(scan_en),
    .rd_ch_valid(feed_ch_valid[4]),
    .rd_ch_addr(feed_ch_addr[4]),
    .rd_pc_valid(feed_pc_valid[4]),
    .rd_pc_bank(feed_pc_bank[4]),
    .rd_pc_addr(feed_pc_addr[4]),
    .rd_op_valid(feed_op_valid[4]),
    .rd_op_first(feed_op_first[4]),
    .rd_op_last(feed_op_last[4]),
    .rd_op_kind(feed_op_kind[4]),
    .rd_op_tag(feed_op_tag[4]),
    .rd_op_norm(feed_op_norm[4]),
    .rd_op_bank(feed_op_bank[4]),
    .rd_op_ch_slice(feed_op_ch_slice[4]),
    .rd_op_pc_slice(feed_op_pc_slice[4]),
    .wr_ch_valid(route_ch_valid[4]),
    .wr_pc_valid(route_pc_valid[4]),
    .wr_bank(route_bank[4]),
    .wr_addr(route_addr[4]),
    .wr_data(route_data[4]),
    .op_valid(op_valid[4]),
    .op_first(op_first[4]),
    .op_last(op_last[4]),
    .op_kind(op_kind[4]),
    .op_tag(op_tag[4]),
    .op_h(op_h[4]),
    .op_w(op_w[4])
  );

  feeder u_feeder5 (
    .clk(clk),
    .rst_n(feeder_rst_n[5]),
    .scan_en(scan_en),
    .rd_ch_valid(feed_ch_valid[5]),
    .rd_ch_addr(feed_ch_addr[5]),
    .rd_pc_valid(feed_pc_valid[5]),
    .rd_pc_bank(feed_pc_bank[5]),
    .rd_pc_addr(feed_pc_addr[5]),
    .rd_op_valid(feed_op_valid[5]),
    .rd_op_first(feed_op_first[5]),
    .rd_op_last(feed_op_last[5]),
    .rd_op_kind(feed_op_kind[5]),
    .rd_op_tag(feed_op_tag[5]),
    .rd_op_norm(feed_op_norm[5]),
    .rd_op_bank(feed_op_bank[5]),
    .rd_op_ch_slice(feed_op_ch_slice[5]),
    .rd_op_pc_slice(feed_op_pc_slice[5]),
    .wr_ch_valid(route_ch_valid[5]),
    .wr_pc_valid(route_pc_valid[5]),
    .wr_bank(route_bank[5]),
    .wr_addr(route_addr[5]),
    .wr_data(route_data[5]),
    .op_valid(op_valid[5]),
    .op_first(op_first[5]),
    .op_last(op_last[5]),
    .op_kind(op_kind[5]),
    .op_tag(op_tag[5]),
    .op_h(op_h[5]),
    .op_w(op_w[5])
  );

  feeder u_feeder6 (
    .clk(clk),
    .rst_n(feeder_rst_n[6]),
    .scan_en(scan_en),
    .rd_ch_valid(feed_ch_valid[6]),
    .rd_ch_addr(feed_ch_addr[6]),
    .rd_pc_valid(feed_pc_valid[6]),
    .rd_pc_bank(feed_pc_bank[6]),
    .rd_pc_addr(feed_pc_addr[6]),
    .rd_op_valid(feed_op_valid[6]),
    .rd_op_first(feed_op_first[6]),
    .rd_op_last(feed_op_last[6]),
    .rd_op_kind(feed_op_kind[6]),
    .rd_op_tag(feed_op_tag[6]),
    .rd_op_norm(feed_op_norm[6]),
    .rd_op_bank(feed_op_bank[6]),
    .rd_op_ch_slice(feed_op_ch_slice[6]),
    .rd_op_pc_slice(feed_op_pc_slice[6]),
    .wr_ch_valid(route_ch_valid[6]),
    .wr_pc_valid(route_pc_valid[6]),
    .wr_bank(route_bank[6]),
    .wr_addr(route_addr[6]),
    .wr_data(route_data[6]),
    .op_valid(op_valid[6]),
    .op_first(op_first[6]),
    .op_last(op_last[6]),
    .op_kind(op_kind[6]),
    .op_tag(op_tag[6]),
    .op_h(op_h[6]),
    .op_w(op_w[6])
  );

  feeder u_feeder7 (
    .clk(clk),
    .rst_n(feeder_rst_n[7]),
    .scan_en(scan_en),
    .rd_ch_valid(feed_ch_valid[7]),
    .rd_ch_addr(feed_ch_addr[7]),
    .rd_pc_valid(feed_pc_valid[7]),
    .rd_pc_bank(feed_pc_bank[7]),
    .rd_pc_addr(feed_pc_addr[7]),
    .rd_op_valid(feed_op_valid[7]),
    .rd_op_first(feed_op_first[7]),
    .rd_op_last(feed_op_last[7]),
    .rd_op_kind(feed_op_kind[7]),
    .rd_op_tag(feed_op_tag[7]),
    .rd_op_norm(feed_op_norm[7]),
    .rd_op_bank(feed_op_bank[7]),
    .rd_op_ch_slice(feed_op_ch_slice[7]),
    .rd_op_pc_slice(feed_op_pc_slice[7]),
    .wr_ch_valid(route_ch_valid[7]),
    .wr_pc_valid(route_pc_valid[7]),
    .wr_bank(route_bank[7]),
    .wr_addr(route_addr[7]),
    .wr_data(route_data[7]),
    .op_valid(op_valid[7]),
    .op_first(op_first[7]),
    .op_last(op_last[7]),
    .op_kind(op_kind[7]),
    .op_tag(op_tag[7]),
    .op_h(op_h[7]),
    .op_w(op_w[7])
  );

  // Tiles
  logic [7:0]  res_valid;
  logic [5:0]  res_tag [8];
  logic [31:0] res_signal [8];
  logic [34:0] res_leakage [8];
  logic [31:0] res_norm [8];

  sinr_tile u_tile0 (
    .clk(clk),
    .rst_n(tile_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .op_valid(op_valid[0]),
    .op_first(op_first[0]),
    .op_last(op_last[0]),
    .op_kind(op_kind[0]),
    .op_tag(op_tag[0]),
    .op_h(op_h[0]),
    .op_w(op_w[0]),
    .res_valid(res_valid[0]),
    .res_tag(res_tag[0]),
    .res_signal(res_signal[0]),
    .res_leakage(res_leakage[0]),
    .res_norm(res_norm[0])
  );

  sinr_tile u_tile1 (
    .clk(clk),
    .rst_n(tile_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .op_valid(op_valid[1]),
    .op_first(op_first[1]),
    .op_last(op_last[1]),
    .op_kind(op_kind[1]),
    .op_tag(op_tag[1]),
    .op_h(op_h[1]),
    .op_w(op_w[1]),
    .res_valid(res_valid[1]),
    .res_tag(res_tag[1]),
    .res_signal(res_signal[1]),
    .res_leakage(res_leakage[1]),
    .res_norm(res_norm[1])
  );

  sinr_tile u_tile2 (
    .clk(clk),
    .rst_n(tile_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .op_valid(op_valid[2]),
    .op_first(op_first[2]),
    .op_last(op_last[2]),
    .op_kind(op_kind[2]),
    .op_tag(op_tag[2]),
    .op_h(op_h[2]),
    .op_w(op_w[2]),
    .res_valid(res_valid[2]),
    .res_tag(res_tag[2]),
    .res_signal(res_signal[2]),
    .res_leakage(res_leakage[2]),
    .res_norm(res_norm[2])
  );

  sinr_tile u_tile3 (
    .clk(clk),
    .rst_n(tile_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .op_valid(op_valid[3]),
    .op_first(op_first[3]),
    .op_last(op_last[3]),
    .op_kind(op_kind[3]),
    .op_tag(op_tag[3]),
    .op_h(op_h[3]),
    .op_w(op_w[3]),
    .res_valid(res_valid[3]),
    .res_tag(res_tag[3]),
    .res_signal(res_signal[3]),
    .res_leakage(res_leakage[3]),
    .res_norm(res_norm[3])
  );

  sinr_tile u_tile4 (
    .clk(clk),
    .rst_n(tile_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .op_valid(op_valid[4]),
    .op_first(op_first[4]),
    .op_last(op_last[4]),
    .op_kind(op_kind[4]),
    .op_tag(op_tag[4]),
    .op_h(op_h[4]),
    .op_w(op_w[4]),
    .res_valid(res_valid[4]),
    .res_tag(res_tag[4]),
    .res_signal(res_signal[4]),
    .res_leakage(res_leakage[4]),
    .res_norm(res_norm[4])
  );

  sinr_tile u_tile5 (
    .clk(clk),
    .rst_n(tile_rst_n[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10]),
    .op_valid(op_valid[5]),
    .op_first(op_first[5]),
    .op_last(op_last[5]),
    .op_kind(op_kind[5]),
    .op_tag(op_tag[5]),
    .op_h(op_h[5]),
    .op_w(op_w[5]),
    .res_valid(res_valid[5]),
    .res_tag(res_tag[5]),
    .res_signal(res_signal[5]),
    .res_leakage(res_leakage[5]),
    .res_norm(res_norm[5])
  );

  sinr_tile u_tile6 (
    .clk(clk),
    .rst_n(tile_rst_n[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12]),
    .op_valid(op_valid[6]),
    .op_first(op_first[6]),
    .op_last(op_last[6]),
    .op_kind(op_kind[6]),
    .op_tag(op_tag[6]),
    .op_h(op_h[6]),
    .op_w(op_w[6]),
    .res_valid(res_valid[6]),
    .res_tag(res_tag[6]),
    .res_signal(res_signal[6]),
    .res_leakage(res_leakage[6]),
    .res_norm(res_norm[6])
  );

  sinr_tile u_tile7 (
    .clk(clk),
    .rst_n(tile_rst_n[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14]),
    .op_valid(op_valid[7]),
    .op_first(op_first[7]),
    .op_last(op_last[7]),
    .op_kind(op_kind[7]),
    .op_tag(op_tag[7]),
    .op_h(op_h[7]),
    .op_w(op_w[7]),
    .res_valid(res_valid[7]),
    .res_tag(res_tag[7]),
    .res_signal(res_signal[7]),
    .res_leakage(res_leakage[7]),
    .res_norm(res_norm[7])
  );

  // Result return
  logic [7:0]   post_valid;
  logic [47:0]  post_tag;
  logic [255:0] post_signal;
  logic [279:0] post_leakage;
  logic [255:0] post_norm;

  result_return u_result_return (
    .clk(clk),
    .rst_n(post_rst_n),
    .scan_en(scan_en),
    .tile_valid(res_valid),
    .tile_tag(res_tag),
    .tile_signal(res_signal),
    .tile_leakage(res_leakage),
    .tile_norm(res_norm),
    .out_valid(post_valid),
    .out_tag(post_tag),
    .out_signal(post_signal),
    .out_leakage(post_leakage),
    .out_norm(post_norm)
  );

  // Post-processor
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;

  post_processor u_post_processor (
    .clk(clk),
    .rst_n(post_rst_n),
    .tile_valid(post_valid),
    .tile_tag(post_tag),
    .tile_signal(post_signal),
    .tile_leakage(post_leakage),
    .tile_norm(post_norm),
    .desc_slot(desc_slot),
    .desc_layer(desc_layer),
    .desc_user(desc_user),
    .desc_cqi(desc_cqi),
    .desc_offset(desc_offset),
    .desc_group(desc_group),
    .desc_last_layer(desc_last_layer),
    .desc_written(desc_written),
    .cqi_snr_db(cqi_snr_db),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_last(out_last),
    .slot_done_valid(slot_done_valid),
    .slot_done(slot_done)
  );

  // Result pins
  result_port #(
    .DEPTH(RESULT_FIFO_DEPTH)
  ) u_result_port (
    .clk(clk),
    .rst_n(result_rst_n),
    .scan_en(scan_en),
    .in_valid(out_valid),
    .in_data(out_data),
    .in_last(out_last),
    .credit_return(credit_return),
    .result_tdata(result_tdata),
    .result_tvalid(result_tvalid),
    .result_tlast(result_tlast),
    .result_tready(result_tready)
  );

endmodule
