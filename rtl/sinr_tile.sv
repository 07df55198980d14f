// One tile: inner products of a channel vector with every precoder and with itself.
// A chunk of K complex lanes enters every cycle, goes through three stages of
// exact products and lane sums, and is accumulated until the last chunk of its
// product. The finished product is rounded and squared, and the powers are summed
// per layer until the norm product emits the layer's result and clears the sums.

module sinr_tile
  import sinr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,
  input  logic op_valid,
  input  logic op_first,
  input  logic op_last,
  input  logic [1:0] op_kind,
  input  logic [TAG_BITS-1:0] op_tag,
  input  logic [OPERAND_BITS-1:0] op_h,
  input  logic [OPERAND_BITS-1:0] op_w,
  output logic res_valid,
  output logic [TAG_BITS-1:0] res_tag,
  output logic [POWER_BITS-1:0] res_signal,
  output logic [LEAKAGE_BITS-1:0] res_leakage,
  output logic [POWER_BITS-1:0] res_norm
);

  // A chunk must never straddle a channel word, so only these lane counts are built
  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("sinr_tile: LANES must be 2 or 4, not %0d", LANES);
  end

  // Scan chains are stitched in layout
  assign scan_out = 2'b00;

  logic in_valid;
  logic in_first;
  logic in_last;
  logic [1:0] in_kind;
  logic [TAG_BITS-1:0] in_tag;
  logic [OPERAND_BITS-1:0] in_h;
  logic [OPERAND_BITS-1:0] in_w;

  logic sum_valid;
  logic sum_first;
  logic sum_last;
  logic [1:0] sum_kind;
  logic [TAG_BITS-1:0] sum_tag;
  logic signed [LANE_SUM_BITS-1:0] sum_re;
  logic signed [LANE_SUM_BITS-1:0] sum_im;

  logic done_valid;
  logic [1:0] done_kind;
  logic [TAG_BITS-1:0] done_tag;
  logic signed [ACC_BITS-1:0] acc_re;
  logic signed [ACC_BITS-1:0] acc_im;

  logic power_valid;
  logic [1:0] power_kind;
  logic [TAG_BITS-1:0] power_tag;
  logic [POWER_BITS-1:0] power;

  logic layer_done;
  logic [TAG_BITS-1:0] layer_tag;
  logic [POWER_BITS-1:0] layer_signal;
  logic [LEAKAGE_BITS-1:0] layer_leakage;
  logic [POWER_BITS-1:0] layer_norm;

  tile_operands u_operands (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .op_valid (op_valid),
    .op_first (op_first),
    .op_last  (op_last),
    .op_kind  (op_kind),
    .op_tag   (op_tag),
    .op_h     (op_h),
    .op_w     (op_w),
    .in_valid (in_valid),
    .in_first (in_first),
    .in_last  (in_last),
    .in_kind  (in_kind),
    .in_tag   (in_tag),
    .in_h     (in_h),
    .in_w     (in_w)
  );

  lane_product u_product (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_last   (in_last),
    .in_kind   (in_kind),
    .in_tag    (in_tag),
    .in_h      (in_h),
    .in_w      (in_w),
    .sum_valid (sum_valid),
    .sum_first (sum_first),
    .sum_last  (sum_last),
    .sum_kind  (sum_kind),
    .sum_tag   (sum_tag),
    .sum_re    (sum_re),
    .sum_im    (sum_im)
  );

  accumulator u_accumulator (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .sum_valid  (sum_valid),
    .sum_first  (sum_first),
    .sum_last   (sum_last),
    .sum_kind   (sum_kind),
    .sum_tag    (sum_tag),
    .sum_re     (sum_re),
    .sum_im     (sum_im),
    .done_valid (done_valid),
    .done_kind  (done_kind),
    .done_tag   (done_tag),
    .acc_re     (acc_re),
    .acc_im     (acc_im)
  );

  power_unit u_power (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .done_valid  (done_valid),
    .done_kind   (done_kind),
    .done_tag    (done_tag),
    .acc_re      (acc_re),
    .acc_im      (acc_im),
    .power_valid (power_valid),
    .power_kind  (power_kind),
    .power_tag   (power_tag),
    .power       (power)
  );

  layer_sums u_sums (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .power_valid   (power_valid),
    .power_kind    (power_kind),
    .power_tag     (power_tag),
    .power         (power),
    .layer_done    (layer_done),
    .layer_tag     (layer_tag),
    .layer_signal  (layer_signal),
    .layer_leakage (layer_leakage),
    .layer_norm    (layer_norm)
  );

  tile_results u_results (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .layer_done    (layer_done),
    .layer_tag     (layer_tag),
    .layer_signal  (layer_signal),
    .layer_leakage (layer_leakage),
    .layer_norm    (layer_norm),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_signal    (res_signal),
    .res_leakage   (res_leakage),
    .res_norm      (res_norm)
  );

endmodule
