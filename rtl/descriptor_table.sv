// Group descriptors for the three groups in flight
//
// A GROUP packet takes the lowest free slot, and the slot index becomes the
// group's tag. Slots are handed to the read sequencer in the order their
// GROUP packets were accepted. A slot counts as reading until the sequencer
// issues its last read, and it is freed when its last result value enters
// the result FIFO. Each slot also keeps the channel flags as they stood when
// its GROUP was accepted, for the post-processor.

module descriptor_table
  import sinr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         accept,
  input  logic [7:0]   accept_group,
  input  logic [2:0]   accept_last_layer,
  input  logic [191:0] accept_layers,
  input  logic [15:0]  accept_written,
  output logic         slot_available,
  output logic         table_empty,
  output logic         channel_busy,
  output logic [1:0]   bank_busy,

  output logic         head_valid,
  output logic [1:0]   head_slot,
  output logic [2:0]   head_last_layer,
  output logic         head_bank,
  output logic [31:0]  head_users,
  input  logic         head_pop,
  input  logic         reads_done_valid,
  input  logic [1:0]   reads_done_slot,

  input  logic [1:0]   desc_slot,
  input  logic [2:0]   desc_layer,
  output logic [3:0]   desc_user,
  output logic [3:0]   desc_cqi,
  output logic [15:0]  desc_offset,
  output logic [7:0]   desc_group,
  output logic [2:0]   desc_last_layer,
  output logic [47:0]  desc_written,
  input  logic         slot_done_valid,
  input  logic [1:0]   slot_done
);

  logic [2:0]   occupied;
  logic [2:0]   reading;
  logic [7:0]   group [SLOTS];
  logic [2:0]   last_layer [SLOTS];
  logic [191:0] layers [SLOTS];

  // Free slot
  logic [1:0] free_slot;

  always_comb begin
    free_slot = 2'd0;
    if (!occupied[0]) begin
      free_slot = 2'd0;
    end else if (!occupied[1]) begin
      free_slot = 2'd1;
    end else begin
      free_slot = 2'd2;
    end
  end

  assign slot_available = occupied != 3'b111;
  assign table_empty = occupied == 3'b000;

  // Slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= 3'b000;
      reading <= 3'b000;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (accept && free_slot == 2'(slot)) begin
          occupied[slot] <= 1'b1;
          reading[slot] <= 1'b1;
        end else begin
          if (slot_done_valid && slot_done == 2'(slot)) begin
            occupied[slot] <= 1'b0;
          end
          if (reads_done_valid && reads_done_slot == 2'(slot)) begin
            reading[slot] <= 1'b0;
          end
        end
      end
    end
  end

  // Descriptor registers
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic         slot_clk;
    logic [7:0]   slot_group;
    logic [2:0]   slot_last_layer;
    logic [191:0] slot_layers;
    logic [15:0]  slot_written;

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(accept && free_slot == 2'(slot)),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_group <= accept_group;
      slot_last_layer <= accept_last_layer;
      slot_layers <= accept_layers;
      slot_written <= accept_written;
    end

    assign group[slot] = slot_group;
    assign last_layer[slot] = slot_last_layer;
    assign layers[slot] = slot_layers;
    assign desc_written[16 * slot +: 16] = slot_written;
  end

  // Reads with a two-bit slot index see zeros past the last slot, so that
  // they are defined from any register state, not only from reset.
  logic [7:0]   group_read [4];
  logic [2:0]   last_layer_read [4];
  logic [191:0] layers_read [4];

  for (genvar slot = 0; slot < 4; slot++) begin : g_read
    if (slot < SLOTS) begin : g_used
      assign group_read[slot] = group[slot];
      assign last_layer_read[slot] = last_layer[slot];
      assign layers_read[slot] = layers[slot];
    end else begin : g_unused
      assign group_read[slot] = '0;
      assign last_layer_read[slot] = '0;
      assign layers_read[slot] = '0;
    end
  end

  // Ordering conditions
  always_comb begin
    channel_busy = 1'b0;
    bank_busy = 2'b00;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (reading[slot]) begin
        channel_busy = 1'b1;
        bank_busy[group[slot][0]] = 1'b1;
      end
    end
  end

  // Start order
  logic [1:0] order [SLOTS];
  logic [1:0] order_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= 2'd0;
    end else begin
      order_count <= order_count + accept - head_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      order[0] <= order[1];
      order[1] <= order[2];
    end
    if (accept) begin
      order[order_count - head_pop] <= free_slot;
    end
  end

  assign head_valid = order_count != 2'd0;
  assign head_slot = order[0];
  assign head_last_layer = last_layer_read[head_slot];
  assign head_bank = group_read[head_slot][0];

  for (genvar layer = 0; layer < MAX_LAYERS; layer++) begin : g_user
    assign head_users[4 * layer +: 4] = layers_read[head_slot][24 * layer +: 4];
  end

  // Post-processor lookup
  logic [23:0] desc_fields;

  assign desc_fields = layers_read[desc_slot][24 * desc_layer +: 24];
  assign desc_user = desc_fields[3:0];
  assign desc_cqi = desc_fields[7:4];
  assign desc_offset = desc_fields[23:8];
  assign desc_group = group_read[desc_slot];
  assign desc_last_layer = last_layer_read[desc_slot];

  // Table consistency
  always_ff @(posedge clk) begin
    if (rst_n) begin
      accept_into_free_slot: assert (!(accept && !slot_available));
      pop_from_queue: assert (!(head_pop && order_count == 2'd0));
      free_only_occupied: assert (!(slot_done_valid && !occupied[slot_done]));
    end
  end

endmodule
