// Ingest packet decoder
//
// The decoder reads one header beat, waits until the ordering rules let the
// packet in, and then counts the payload beats itself: a tlast before the
// expected end closes the packet early, and beats past the end are dropped up
// to tlast. CHANNEL beats leave as two 128-bit writes on consecutive cycles,
// PRECODER beats as one 256-bit write. After every reset it drops beats
// through the first tlast, so a source cut off in mid-packet resynchronizes.
// A flag per user tells whether a complete CHANNEL for that user has been
// taken since reset.

module packet_decoder
  import sinr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  output logic         beat_pop,

  input  logic         slot_available,
  input  logic         table_empty,
  input  logic         channel_busy,
  input  logic [1:0]   bank_busy,
  output logic         group_accept,
  output logic [7:0]   group_number,
  output logic [2:0]   group_last_layer,
  output logic [191:0] group_layers,

  output logic         wr_valid,
  output logic         wr_channel,
  output logic [2:0]   wr_tile,
  output logic         wr_bank,
  output logic [7:0]   wr_addr,
  output logic [255:0] wr_data,

  output logic [255:0] cqi_snr_db,
  output logic [15:0]  channel_written
);

  typedef enum logic [2:0] {
    DISCARD,
    HEADER,
    CONFIG_BODY,
    CHANNEL_LOW,
    CHANNEL_HIGH,
    PRECODER_BODY,
    SKIP
  } state_t;

  state_t     state;
  state_t     next_state;
  logic [8:0] beat_count;
  logic [3:0] user;
  logic       bank;
  logic [2:0] last_layer;

  // Header fields
  logic [3:0] header_type;
  logic       header_bank;

  assign header_type = beat_data[3:0];
  assign header_bank = beat_data[8];

  assign group_number = beat_data[15:8];
  assign group_last_layer = beat_data[18:16];
  assign group_layers = beat_data[64 +: 192];

  // Header admission
  logic header_ready;

  always_comb begin
    case (header_type)
      PACKET_CONFIG: header_ready = table_empty;
      PACKET_CHANNEL: header_ready = !channel_busy;
      PACKET_PRECODER: header_ready = !bank_busy[header_bank];
      PACKET_GROUP: header_ready = slot_available;
      default: header_ready = 1'b1;
    endcase
  end

  // Payload end
  logic channel_end;
  logic precoder_end;

  assign channel_end = beat_count[5:0] == 6'd63;
  assign precoder_end = beat_count == {last_layer, 6'd63};

  // Beat handling
  logic write_next;
  logic config_write;

  always_comb begin
    next_state = state;
    beat_pop = 1'b0;
    write_next = 1'b0;
    config_write = 1'b0;
    group_accept = 1'b0;

    case (state)
      DISCARD, SKIP: begin
        if (beat_valid) begin
          beat_pop = 1'b1;
          if (beat_last) begin
            next_state = HEADER;
          end
        end
      end

      HEADER: begin
        if (beat_valid && header_ready) begin
          beat_pop = 1'b1;
          group_accept = header_type == PACKET_GROUP;
          if (beat_last) begin
            next_state = HEADER;
          end else begin
            case (header_type)
              PACKET_CONFIG: next_state = CONFIG_BODY;
              PACKET_CHANNEL: next_state = CHANNEL_LOW;
              PACKET_PRECODER: next_state = PRECODER_BODY;
              default: next_state = SKIP;
            endcase
          end
        end
      end

      CONFIG_BODY: begin
        if (beat_valid) begin
          beat_pop = 1'b1;
          config_write = 1'b1;
          next_state = beat_last ? HEADER : SKIP;
        end
      end

      // The beat stays at the head of the buffer until its upper half is sent
      CHANNEL_LOW: begin
        if (beat_valid) begin
          write_next = 1'b1;
          next_state = CHANNEL_HIGH;
        end
      end

      CHANNEL_HIGH: begin
        beat_pop = 1'b1;
        write_next = 1'b1;
        if (beat_last) begin
          next_state = HEADER;
        end else if (channel_end) begin
          next_state = SKIP;
        end else begin
          next_state = CHANNEL_LOW;
        end
      end

      PRECODER_BODY: begin
        if (beat_valid) begin
          beat_pop = 1'b1;
          write_next = 1'b1;
          if (beat_last) begin
            next_state = HEADER;
          end else if (precoder_end) begin
            next_state = SKIP;
          end
        end
      end

      default: begin
        next_state = DISCARD;
      end
    endcase
  end

  // Packet state
  // The count only matters in CHANNEL and PRECODER payloads. Stepping it
  // there alone keeps the header decode out of its path.
  logic count_step;

  assign count_step = beat_valid && (state == CHANNEL_HIGH || state == PRECODER_BODY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= DISCARD;
      beat_count <= 9'd0;
      user <= 4'd0;
      bank <= 1'b0;
      last_layer <= 3'd0;
    end else begin
      state <= next_state;
      if (state == HEADER) begin
        beat_count <= 9'd0;
        user <= beat_data[23:20];
        bank <= header_bank;
        last_layer <= beat_data[18:16];
      end else if (count_step) begin
        beat_count <= beat_count + 9'd1;
      end
    end
  end

  // Write command
  // CHANNEL beat b goes to tile b/8 at {user, b/4 % 2, word}, words 2q and
  // 2q+1 with q = b % 4. PRECODER beat b goes to tile (b/8) % 8 at
  // {b/64, b/4 % 2, b % 4} in bank g % 2.
  logic   write_clk;
  logic   channel_write;
  logic   high_half;

  assign channel_write = state == CHANNEL_LOW || state == CHANNEL_HIGH;

  // A flop of its own for the half select, which drives 128 multiplexers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_half <= 1'b0;
    end else begin
      high_half <= next_state == CHANNEL_HIGH;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= write_next;
    end
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_next),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_channel <= channel_write;
    wr_tile <= beat_count[5:3];
    wr_bank <= bank;
    if (channel_write) begin
      wr_addr <= {user, beat_count[2], beat_count[1:0], high_half};
    end else begin
      wr_addr <= {2'b00, beat_count[8:6], beat_count[2], beat_count[1:0]};
    end
    wr_data[255:128] <= beat_data[255:128];
    wr_data[127:0] <= high_half ? beat_data[255:128] : beat_data[127:0];
  end

  // CQI table
  logic config_clk;

  clock_gate u_config_gate (
    .clk(clk),
    .enable(config_write || !rst_n),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  for (genvar entry = 0; entry < 16; entry++) begin : g_cqi
    localparam logic [15:0] RESET_DB = 16'((2 * entry - 6) * 256);

    always_ff @(posedge config_clk) begin
      if (!rst_n) begin
        cqi_snr_db[16 * entry +: 16] <= RESET_DB;
      end else begin
        cqi_snr_db[16 * entry +: 16] <= beat_data[16 * entry +: 16];
      end
    end
  end

  // Channel flags
  // A flag is set with the upper half of the 64th beat and cleared only by
  // reset. A cut CHANNEL leaves it as it was, because release 1.1 defined
  // the mix of old and new words that such a cut leaves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_written <= 16'd0;
    end else if (state == CHANNEL_HIGH && channel_end) begin
      channel_written[user] <= 1'b1;
    end
  end

  // Channel beat held over two cycles
  always_ff @(posedge clk) begin
    if (rst_n) begin
      channel_half_at_head: assert (!(state == CHANNEL_HIGH && !beat_valid));
    end
  end

endmodule
