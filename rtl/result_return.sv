// Result return from the eight tiles to the post-processor, equal depth for every tile

module result_return #(
  parameter int unsigned STAGES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   tile_valid,
  input  logic [5:0]   tile_tag [8],
  input  logic [31:0]  tile_signal [8],
  input  logic [34:0]  tile_leakage [8],
  input  logic [31:0]  tile_norm [8],
  output logic [7:0]   out_valid,
  output logic [47:0]  out_tag,
  output logic [255:0] out_signal,
  output logic [279:0] out_leakage,
  output logic [255:0] out_norm
);

  localparam int unsigned RESULT_BITS = 6 + 32 + 35 + 32;

  // The north row's results cross the die through the ends, so every tile
  // gets the stage count of the longest path to keep the eight in one cycle.
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    logic                   valid [STAGES];
    logic [RESULT_BITS-1:0] result [STAGES];

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
      logic                   load;
      logic [RESULT_BITS-1:0] source;
      logic                   stage_clk;

      if (stage == 0) begin : g_first
        assign load = tile_valid[tile];
        assign source = {tile_tag[tile], tile_signal[tile], tile_leakage[tile], tile_norm[tile]};
      end else begin : g_later
        assign load = valid[stage - 1];
        assign source = result[stage - 1];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid[stage] <= 1'b0;
        end else begin
          valid[stage] <= load;
        end
      end

      clock_gate u_stage_gate (
        .clk(clk),
        .enable(load),
        .scan_en(scan_en),
        .gated_clk(stage_clk)
      );

      logic [RESULT_BITS-1:0] stored;

      always_ff @(posedge stage_clk) begin
        stored <= source;
      end

      assign result[stage] = stored;
    end

    assign out_valid[tile] = valid[STAGES - 1];
    assign {out_tag[6 * tile +: 6], out_signal[32 * tile +: 32], out_leakage[35 * tile +: 35],
            out_norm[32 * tile +: 32]} = result[STAGES - 1];
  end

endmodule
