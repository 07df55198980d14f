// Signal and leakage power of the layer in progress

module layer_sums
  import sinr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic power_valid,
  input  logic [1:0] power_kind,
  input  logic [TAG_BITS-1:0] power_tag,
  input  logic [POWER_BITS-1:0] power,
  output logic layer_done,
  output logic [TAG_BITS-1:0] layer_tag,
  output logic [POWER_BITS-1:0] layer_signal,
  output logic [LEAKAGE_BITS-1:0] layer_leakage,
  output logic [POWER_BITS-1:0] layer_norm
);

  logic is_signal;
  logic is_leak;
  logic is_norm;
  logic signal_enable;
  logic leakage_enable;
  logic signal_clk;
  logic leakage_clk;

  assign is_signal = power_valid & (power_kind == KIND_SIGNAL);
  assign is_leak = power_valid & (power_kind == KIND_LEAK);
  assign is_norm = power_valid & (power_kind == KIND_NORM);

  // The norm closes the layer, and its power goes out with the sums
  assign layer_done = is_norm;
  assign layer_tag = power_tag;
  assign layer_norm = power;

  // Both banks stay clocked in reset so that they are cleared
  assign signal_enable = is_signal | is_norm | ~rst_n;
  assign leakage_enable = is_leak | is_norm | ~rst_n;

  // Signal
  clock_gate u_gate_signal (
    .clk       (clk),
    .enable    (signal_enable),
    .scan_en   (scan_en),
    .gated_clk (signal_clk)
  );

  always_ff @(posedge signal_clk) begin
    if (!rst_n || is_norm)
      layer_signal <= '0;
    else
      layer_signal <= power;
  end

  // Leakage
  clock_gate u_gate_leakage (
    .clk       (clk),
    .enable    (leakage_enable),
    .scan_en   (scan_en),
    .gated_clk (leakage_clk)
  );

  always_ff @(posedge leakage_clk) begin
    if (!rst_n || is_norm)
      layer_leakage <= '0;
    else
      layer_leakage <= layer_leakage + LEAKAGE_BITS'(power);
  end

endmodule
