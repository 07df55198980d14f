// Saturating accumulation of the truncated lane sums over the chunks of a product.
// Every valid chunk adds its sum to the register, or to zero on the first chunk,
// and the result is clamped to +-(2^27-1). The first chunk is clamped as well,
// because at K = 4 a chunk of exactly +8.0 is 2^27 and would not fit.

module accumulator
  import sinr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic sum_valid,
  input  logic sum_first,
  input  logic sum_last,
  input  logic [1:0] sum_kind,
  input  logic [TAG_BITS-1:0] sum_tag,
  input  logic signed [LANE_SUM_BITS-1:0] sum_re,
  input  logic signed [LANE_SUM_BITS-1:0] sum_im,
  output logic done_valid,
  output logic [1:0] done_kind,
  output logic [TAG_BITS-1:0] done_tag,
  output logic signed [ACC_BITS-1:0] acc_re,
  output logic signed [ACC_BITS-1:0] acc_im
);

  localparam int unsigned TOTAL_BITS = ACC_BITS + 2;
  localparam logic signed [TOTAL_BITS-1:0] ACC_LIMIT = (TOTAL_BITS'(1) << (ACC_BITS - 1)) - TOTAL_BITS'(1);

  function automatic logic signed [ACC_BITS-1:0] saturate(input logic signed [TOTAL_BITS-1:0] value);
    if (value > ACC_LIMIT)
      return ACC_LIMIT[ACC_BITS-1:0];
    else if (value < -ACC_LIMIT)
      return -ACC_LIMIT[ACC_BITS-1:0];
    else
      return value[ACC_BITS-1:0];
  endfunction

  logic acc_clk;
  logic signed [TRUNCATED_BITS-1:0] truncated_re;
  logic signed [TRUNCATED_BITS-1:0] truncated_im;
  logic signed [TOTAL_BITS-1:0] base_re;
  logic signed [TOTAL_BITS-1:0] base_im;
  logic signed [TOTAL_BITS-1:0] total_re;
  logic signed [TOTAL_BITS-1:0] total_im;

  // Truncation to 24 fractional bits
  assign truncated_re = sum_re[LANE_SUM_BITS-1:TRUNCATE_SHIFT];
  assign truncated_im = sum_im[LANE_SUM_BITS-1:TRUNCATE_SHIFT];

  // Accumulator loop
  assign base_re = sum_first ? '0 : {{(TOTAL_BITS-ACC_BITS){acc_re[ACC_BITS-1]}}, acc_re};
  assign base_im = sum_first ? '0 : {{(TOTAL_BITS-ACC_BITS){acc_im[ACC_BITS-1]}}, acc_im};
  assign total_re = base_re + {{(TOTAL_BITS-TRUNCATED_BITS){truncated_re[TRUNCATED_BITS-1]}}, truncated_re};
  assign total_im = base_im + {{(TOTAL_BITS-TRUNCATED_BITS){truncated_im[TRUNCATED_BITS-1]}}, truncated_im};

  // The register holds through an invalid chunk by gating its clock
  clock_gate u_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_re <= saturate(total_re);
    acc_im <= saturate(total_im);
  end

  // Product complete
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_kind <= '0;
      done_tag <= '0;
    end else begin
      done_valid <= sum_valid & sum_last;
      done_kind <= sum_kind;
      done_tag <= sum_tag;
    end
  end

endmodule
