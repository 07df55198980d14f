// Takes the eight tile results of a layer-end event in one cycle and hands them on
// one a cycle in tile order. The results load into a register chain whose head is
// the output, and the chain shifts towards the head while the count runs through
// the eight tiles. The tag of tile 0 is kept for the whole event.

module result_collector (
  input logic clk,
  input logic rst_n,
  input logic [7:0] tile_valid,
  input logic [8*6-1:0] tile_tag,
  input logic [8*32-1:0] tile_signal,
  input logic [8*35-1:0] tile_leakage,
  input logic [8*32-1:0] tile_norm,
  output logic head_valid,
  output logic [2:0] head_tile,
  output logic [5:0] head_tag,
  output logic [31:0] head_signal,
  output logic [34:0] head_leakage,
  output logic [31:0] head_norm
);

  logic capture;
  logic [31:0] signal_chain [8];
  logic [34:0] leakage_chain [8];
  logic [31:0] norm_chain [8];

  // Every tile reports in the same cycle, so any valid starts the event
  assign capture = |tile_valid;

  // Count and tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_tile <= 3'd0;
      head_tag <= 6'd0;
    end else if (capture) begin
      head_valid <= 1'b1;
      head_tile <= 3'd0;
      head_tag <= tile_tag[5:0];
    end else if (head_valid) begin
      head_valid <= head_tile != 3'd7;
      head_tile <= head_tile + 3'd1;
    end
  end

  // Result chain
  always_ff @(posedge clk) begin
    if (capture) begin
      for (int t = 0; t < 8; t++) begin
        signal_chain[t] <= tile_signal[32*t +: 32];
        leakage_chain[t] <= tile_leakage[35*t +: 35];
        norm_chain[t] <= tile_norm[32*t +: 32];
      end
    end else if (head_valid) begin
      for (int t = 0; t < 7; t++) begin
        signal_chain[t] <= signal_chain[t+1];
        leakage_chain[t] <= leakage_chain[t+1];
        norm_chain[t] <= norm_chain[t+1];
      end
    end
  end

  // The eight tiles run in lockstep, so their valid bits agree in every cycle
  // and their tags in every cycle with a result. The collector relies on that
  // when it starts an event on any valid bit and takes the tag of tile 0. The
  // tags between results are not reset, so they are not compared.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      tiles_valid_together: assert (tile_valid == 8'h00 || tile_valid == 8'hff);
      tiles_tag_together: assert (!capture || tile_tag == {8{tile_tag[5:0]}});
    end
  end

  assign head_signal = signal_chain[0];
  assign head_leakage = leakage_chain[0];
  assign head_norm = norm_chain[0];

endmodule
