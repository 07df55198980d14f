// Central read sequencer for the eight feeders
//
// The sequencer walks each group in schedule order (subband half, layer,
// product, chunk) and issues one chunk per cycle, the same chunk for every
// tile. Before the first chunk of a layer it reserves eight result FIFO
// entries, and it issues nothing while they are not free. The next group is
// loaded with the last chunk of the current one, so consecutive groups run
// without an idle cycle.

module read_sequencer
  import sinr_pkg::*;
#(
  parameter int unsigned FIFO_DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic [1:0]  head_slot,
  input  logic [2:0]  head_last_layer,
  input  logic        head_bank,
  input  logic [31:0] head_users,
  output logic        head_pop,
  output logic        reads_done_valid,
  output logic [1:0]  reads_done_slot,

  input  logic        credit_return,

  output logic        ch_valid,
  output logic [7:0]  ch_addr,
  output logic        pc_valid,
  output logic        pc_bank,
  output logic [5:0]  pc_addr,
  output logic        op_valid,
  output logic        op_first,
  output logic        op_last,
  output logic [1:0]  op_kind,
  output logic [5:0]  op_tag,
  output logic        op_norm,
  output logic        op_bank,
  output logic        op_ch_slice,
  output logic [1:0]  op_pc_slice
);

  localparam int unsigned CHUNK_BITS = $clog2(CHUNKS);
  localparam int unsigned CHANNEL_SLICES = 4 / LANES;
  localparam int unsigned PRECODER_SLICES = 8 / LANES;
  localparam int unsigned LAYER_RESULTS = TILES;
  localparam int unsigned CREDIT_BITS = $clog2(FIFO_DEPTH + 1);

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("LANES must be 2 or 4");
  end

  // Current group
  logic                  active;
  logic [1:0]            slot;
  logic [2:0]            last_layer;
  logic                  bank;
  logic [31:0]           users;

  // Schedule position
  logic                  sub;
  logic [2:0]            layer;
  logic [3:0]            product;
  logic [CHUNK_BITS-1:0] chunk;

  logic                  layer_start;
  logic                  chunk_end;
  logic                  product_end;
  logic                  layer_end;
  logic                  group_end;

  assign layer_start = product == 4'd0 && chunk == '0;
  assign chunk_end = chunk == CHUNK_BITS'(CHUNKS - 1);
  assign product_end = product == {1'b0, last_layer} + 4'd1;
  assign layer_end = layer == last_layer;
  assign group_end = chunk_end && product_end && layer_end && sub;

  // Result FIFO credits
  logic [CREDIT_BITS-1:0] credits;
  logic                   issue;
  logic                   reserve;

  assign issue = active && (!layer_start || credits >= CREDIT_BITS'(LAYER_RESULTS));
  assign reserve = issue && layer_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(FIFO_DEPTH);
    end else begin
      credits <= credits - (reserve ? CREDIT_BITS'(LAYER_RESULTS) : '0) + CREDIT_BITS'(credit_return);
    end
  end

  // Group hand-over
  logic load;

  assign load = head_valid && (!active || (issue && group_end));
  assign head_pop = load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= 2'd0;
      last_layer <= 3'd0;
      bank <= 1'b0;
      users <= 32'd0;
    end else begin
      if (load) begin
        active <= 1'b1;
        slot <= head_slot;
        last_layer <= head_last_layer;
        bank <= head_bank;
        users <= head_users;
      end else if (issue && group_end) begin
        active <= 1'b0;
      end
    end
  end

  // Schedule counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub <= 1'b0;
      layer <= 3'd0;
      product <= 4'd0;
      chunk <= '0;
    end else if (issue) begin
      chunk <= chunk_end ? '0 : chunk + 1'b1;
      if (chunk_end) begin
        product <= product_end ? 4'd0 : product + 4'd1;
        if (product_end) begin
          layer <= layer_end ? 3'd0 : layer + 3'd1;
          if (layer_end) begin
            sub <= !sub;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_done_valid <= 1'b0;
      reads_done_slot <= 2'd0;
    end else begin
      reads_done_valid <= issue && group_end;
      reads_done_slot <= slot;
    end
  end

  // Chunk fields
  logic                  norm;
  logic                  signal;
  logic [3:0]            user;
  logic [2:0]            channel_word;
  logic [1:0]            precoder_word;
  logic                  channel_slice;
  logic [1:0]            precoder_slice;

  assign norm = product_end;
  assign signal = product[2:0] == layer && !norm;
  assign user = users[4 * layer +: 4];
  assign channel_word = 3'((32'(chunk) * LANES) / 4);
  assign precoder_word = 2'((32'(chunk) * LANES) / 8);
  assign channel_slice = 1'(32'(chunk) % CHANNEL_SLICES);
  assign precoder_slice = 2'(32'(chunk) % PRECODER_SLICES);

  // Issue stage: channel read
  logic       issue_valid;
  logic       issue_first;
  logic       issue_last;
  logic [1:0] issue_kind;
  logic [5:0] issue_tag;
  logic       issue_norm;
  logic       issue_bank;
  logic [5:0] issue_pc_addr;
  logic       issue_ch_slice;
  logic [1:0] issue_pc_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_kind <= KIND_LEAK;
      issue_tag <= 6'd0;
      issue_norm <= 1'b0;
      issue_bank <= 1'b0;
      issue_pc_addr <= 6'd0;
      issue_ch_slice <= 1'b0;
      issue_pc_slice <= 2'd0;
      ch_addr <= 8'd0;
    end else begin
      issue_valid <= issue;
      issue_first <= chunk == '0;
      issue_last <= chunk_end;
      issue_kind <= norm ? KIND_NORM : (signal ? KIND_SIGNAL : KIND_LEAK);
      issue_tag <= {slot, layer, sub};
      issue_norm <= norm;
      issue_bank <= bank;
      issue_pc_addr <= {product[2:0], sub, precoder_word};
      issue_ch_slice <= channel_slice;
      issue_pc_slice <= precoder_slice;
      ch_addr <= {user, sub, channel_word};
    end
  end

  assign ch_valid = issue_valid;

  // One cycle later: precoder read
  // The precoder word is registered once at its SRAM and the channel word
  // twice (its SRAMs sit at the die's ends), so the precoder read trails the
  // channel read by one cycle to meet it at the operand registers.
  // A precoder word is read on its first chunk only. The feeder's word
  // register loads only after a read, so it holds the word for the rest.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_valid <= 1'b0;
      pc_bank <= 1'b0;
      pc_addr <= 6'd0;
    end else begin
      pc_valid <= issue_valid && !issue_norm && issue_pc_slice == 2'd0;
      pc_bank <= issue_bank;
      pc_addr <= issue_pc_addr;
    end
  end

  // Three cycles later: operand control and slice selects
  localparam int unsigned CONTROL_BITS = 16;
  localparam int unsigned CONTROL_DELAY = 3;

  logic [CONTROL_BITS-1:0] control_pipe [CONTROL_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < CONTROL_DELAY; stage++) begin
        control_pipe[stage] <= '0;
      end
    end else begin
      control_pipe[0] <= {issue_valid, issue_first, issue_last, issue_kind, issue_tag, issue_norm, issue_bank,
                          issue_ch_slice, issue_pc_slice};
      for (int stage = 1; stage < CONTROL_DELAY; stage++) begin
        control_pipe[stage] <= control_pipe[stage - 1];
      end
    end
  end

  assign {op_valid, op_first, op_last, op_kind, op_tag, op_norm, op_bank, op_ch_slice, op_pc_slice} =
    control_pipe[CONTROL_DELAY - 1];

  // Credit bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      credits_in_range: assert (credits <= CREDIT_BITS'(FIFO_DEPTH));
    end
  end

endmodule
