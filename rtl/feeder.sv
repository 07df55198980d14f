// Operand feeder of one tile, with its channel SRAM and two precoder SRAMs
//
// Reads and writes reach the feeder on buses of equal latency, and each SRAM
// takes its address from the write register when a write is pending, else
// from the read register. The channel word passes two registers (one at its
// SRAM, one in the band on the way), the precoder word one, and the K-element
// slices then go into the operand registers next to the tile's pins. For the
// NORM product the channel slice is sent as w too.

module feeder
  import sinr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    rd_ch_valid,
  input  logic [7:0]              rd_ch_addr,
  input  logic                    rd_pc_valid,
  input  logic                    rd_pc_bank,
  input  logic [5:0]              rd_pc_addr,
  input  logic                    rd_op_valid,
  input  logic                    rd_op_first,
  input  logic                    rd_op_last,
  input  logic [1:0]              rd_op_kind,
  input  logic [5:0]              rd_op_tag,
  input  logic                    rd_op_norm,
  input  logic                    rd_op_bank,
  input  logic                    rd_op_ch_slice,
  input  logic [1:0]              rd_op_pc_slice,

  input  logic                    wr_ch_valid,
  input  logic                    wr_pc_valid,
  input  logic                    wr_bank,
  input  logic [7:0]              wr_addr,
  input  logic [255:0]            wr_data,

  output logic                    op_valid,
  output logic                    op_first,
  output logic                    op_last,
  output logic [1:0]              op_kind,
  output logic [5:0]              op_tag,
  output logic [OPERAND_BITS-1:0] op_h,
  output logic [OPERAND_BITS-1:0] op_w
);

  // Channel SRAM port registers
  logic         read_ch;
  logic [7:0]   read_ch_addr;
  logic         write_ch;
  logic [7:0]   write_ch_addr;
  logic [127:0] write_ch_data;
  logic         write_ch_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ch <= 1'b0;
      write_ch <= 1'b0;
    end else begin
      read_ch <= rd_ch_valid;
      write_ch <= wr_ch_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_ch_addr <= rd_ch_addr;
  end

  clock_gate u_write_ch_gate (
    .clk(clk),
    .enable(wr_ch_valid),
    .scan_en(scan_en),
    .gated_clk(write_ch_clk)
  );

  always_ff @(posedge write_ch_clk) begin
    write_ch_addr <= wr_addr;
    write_ch_data <= wr_data[127:0];
  end

  // Precoder SRAM port registers, bank A and bank B
  logic [1:0]   read_pc;
  logic [5:0]   read_pc_addr;
  logic [1:0]   write_pc;
  logic [5:0]   write_pc_addr;
  logic [255:0] write_pc_data;
  logic         write_pc_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pc <= 2'b00;
      write_pc <= 2'b00;
    end else begin
      read_pc <= {rd_pc_valid && rd_pc_bank, rd_pc_valid && !rd_pc_bank};
      write_pc <= {wr_pc_valid && wr_bank, wr_pc_valid && !wr_bank};
    end
  end

  always_ff @(posedge clk) begin
    read_pc_addr <= rd_pc_addr;
  end

  clock_gate u_write_pc_gate (
    .clk(clk),
    .enable(wr_pc_valid),
    .scan_en(scan_en),
    .gated_clk(write_pc_clk)
  );

  always_ff @(posedge write_pc_clk) begin
    write_pc_addr <= wr_addr[5:0];
    write_pc_data <= wr_data;
  end

  // SRAMs
  logic [127:0] channel_rdata;
  logic [255:0] precoder_a_rdata;
  logic [255:0] precoder_b_rdata;

  sram_channel u_channel (
    .clk(clk),
    .scan_en(scan_en),
    .ce(read_ch || write_ch),
    .we(write_ch),
    .addr(write_ch ? write_ch_addr : read_ch_addr),
    .wdata(write_ch_data),
    .rdata(channel_rdata)
  );

  sram_precoder u_precoder_a (
    .clk(clk),
    .scan_en(scan_en),
    .ce(read_pc[0] || write_pc[0]),
    .we(write_pc[0]),
    .addr(write_pc[0] ? write_pc_addr : read_pc_addr),
    .wdata(write_pc_data),
    .rdata(precoder_a_rdata)
  );

  sram_precoder u_precoder_b (
    .clk(clk),
    .scan_en(scan_en),
    .ce(read_pc[1] || write_pc[1]),
    .we(write_pc[1]),
    .addr(write_pc[1] ? write_pc_addr : read_pc_addr),
    .wdata(write_pc_data),
    .rdata(precoder_b_rdata)
  );

  // The ordering rules keep reads and writes of one SRAM in separate cycles
  always_ff @(posedge clk) begin
    if (rst_n) begin
      channel_read_write_apart: assert (!(read_ch && write_ch));
      precoder_a_read_write_apart: assert (!(read_pc[0] && write_pc[0]));
      precoder_b_read_write_apart: assert (!(read_pc[1] && write_pc[1]));
    end
  end

  // Read data valid flags
  logic       channel_out;
  logic       channel_band;
  logic [1:0] precoder_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_out <= 1'b0;
      channel_band <= 1'b0;
      precoder_out <= 2'b00;
    end else begin
      channel_out <= read_ch && !write_ch;
      channel_band <= channel_out;
      precoder_out <= read_pc & ~write_pc;
    end
  end

  // A precoder word is read for the first chunk that uses it and for no
  // other. The read data of a chunk arrive with that chunk's control.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      precoder_read_on_first_chunk: assert (!(|precoder_out) || rd_op_pc_slice == 2'd0);
    end
  end

  // SRAM output registers
  logic [127:0] channel_word;
  logic [127:0] channel_band_word;
  logic [255:0] precoder_a_word;
  logic [255:0] precoder_b_word;
  logic         channel_word_clk;
  logic         channel_band_clk;
  logic         precoder_a_clk;
  logic         precoder_b_clk;

  clock_gate u_channel_word_gate (
    .clk(clk),
    .enable(channel_out),
    .scan_en(scan_en),
    .gated_clk(channel_word_clk)
  );

  always_ff @(posedge channel_word_clk) begin
    channel_word <= channel_rdata;
  end

  clock_gate u_precoder_a_gate (
    .clk(clk),
    .enable(precoder_out[0]),
    .scan_en(scan_en),
    .gated_clk(precoder_a_clk)
  );

  always_ff @(posedge precoder_a_clk) begin
    precoder_a_word <= precoder_a_rdata;
  end

  clock_gate u_precoder_b_gate (
    .clk(clk),
    .enable(precoder_out[1]),
    .scan_en(scan_en),
    .gated_clk(precoder_b_clk)
  );

  always_ff @(posedge precoder_b_clk) begin
    precoder_b_word <= precoder_b_rdata;
  end

  // Channel band stage
  clock_gate u_channel_band_gate (
    .clk(clk),
    .enable(channel_band),
    .scan_en(scan_en),
    .gated_clk(channel_band_clk)
  );

  always_ff @(posedge channel_band_clk) begin
    channel_band_word <= channel_word;
  end

  // Operand control, in step with the band stage
  logic       next_valid;
  logic       next_first;
  logic       next_last;
  logic [1:0] next_kind;
  logic [5:0] next_tag;
  logic       next_norm;
  logic       next_bank;
  logic       next_ch_slice;
  logic [1:0] next_pc_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_first <= 1'b0;
      next_last <= 1'b0;
      next_kind <= KIND_LEAK;
      next_tag <= 6'd0;
      next_norm <= 1'b0;
      next_bank <= 1'b0;
      next_ch_slice <= 1'b0;
      next_pc_slice <= 2'd0;
    end else begin
      next_valid <= rd_op_valid;
      next_first <= rd_op_first;
      next_last <= rd_op_last;
      next_kind <= rd_op_kind;
      next_tag <= rd_op_tag;
      next_norm <= rd_op_norm;
      next_bank <= rd_op_bank;
      next_ch_slice <= rd_op_ch_slice;
      next_pc_slice <= rd_op_pc_slice;
    end
  end

  // Slice selects
  logic [OPERAND_BITS-1:0] channel_slice;
  logic [OPERAND_BITS-1:0] precoder_slice;
  logic [255:0]            precoder_word;

  assign precoder_word = next_bank ? precoder_b_word : precoder_a_word;

  if (LANES == 4) begin : g_four_lanes
    assign channel_slice = channel_band_word;
    assign precoder_slice = next_pc_slice[0] ? precoder_word[255:128] : precoder_word[127:0];
  end else begin : g_two_lanes
    assign channel_slice = next_ch_slice ? channel_band_word[127:64] : channel_band_word[63:0];
    assign precoder_slice = precoder_word[64 * next_pc_slice +: 64];
  end

  // Operand registers
  logic operand_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_first <= 1'b0;
      op_last <= 1'b0;
      op_kind <= KIND_LEAK;
      op_tag <= 6'd0;
    end else begin
      op_valid <= next_valid;
      op_first <= next_first;
      op_last <= next_last;
      op_kind <= next_kind;
      op_tag <= next_tag;
    end
  end

  clock_gate u_operand_gate (
    .clk(clk),
    .enable(next_valid),
    .scan_en(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    op_h <= channel_slice;
    op_w <= next_norm ? channel_slice : precoder_slice;
  end

endmodule
