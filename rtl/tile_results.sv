// Output registers of the tile

module tile_results
  import sinr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic layer_done,
  input  logic [TAG_BITS-1:0] layer_tag,
  input  logic [POWER_BITS-1:0] layer_signal,
  input  logic [LEAKAGE_BITS-1:0] layer_leakage,
  input  logic [POWER_BITS-1:0] layer_norm,
  output logic res_valid,
  output logic [TAG_BITS-1:0] res_tag,
  output logic [POWER_BITS-1:0] res_signal,
  output logic [LEAKAGE_BITS-1:0] res_leakage,
  output logic [POWER_BITS-1:0] res_norm
);

  logic result_enable;
  logic result_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= layer_done;
  end

  // Cleared in reset so that no output is unknown
  assign result_enable = layer_done | ~rst_n;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (result_enable),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      res_tag <= '0;
      res_signal <= '0;
      res_leakage <= '0;
      res_norm <= '0;
    end else begin
      res_tag <= layer_tag;
      res_signal <= layer_signal;
      res_leakage <= layer_leakage;
      res_norm <= layer_norm;
    end
  end

endmodule
