// Power of a finished inner product in two stages.
// The first stage rounds re and im half-up from 24 to 12 fractional bits and
// clamps the one value that overflows 16 bits (+32768 from the positive rail).
// The second stage adds the two squares into an unsigned 32-bit power.

module power_unit
  import sinr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic done_valid,
  input  logic [1:0] done_kind,
  input  logic [TAG_BITS-1:0] done_tag,
  input  logic signed [ACC_BITS-1:0] acc_re,
  input  logic signed [ACC_BITS-1:0] acc_im,
  output logic power_valid,
  output logic [1:0] power_kind,
  output logic [TAG_BITS-1:0] power_tag,
  output logic [POWER_BITS-1:0] power
);

  localparam int unsigned HALF_BITS = ACC_BITS + 1;
  localparam int unsigned SHIFTED_BITS = HALF_BITS - ROUND_SHIFT;
  localparam logic signed [SHIFTED_BITS-1:0] ROUNDED_MAX = SHIFTED_BITS'((1 << (ROUNDED_BITS - 1)) - 1);
  localparam logic signed [HALF_BITS-1:0] HALF = HALF_BITS'(1 << (ROUND_SHIFT - 1));

  function automatic logic signed [ROUNDED_BITS-1:0] round_half_up(input logic signed [ACC_BITS-1:0] value);
    logic signed [HALF_BITS-1:0] biased;
    logic signed [SHIFTED_BITS-1:0] shifted;
    biased = {value[ACC_BITS-1], value} + HALF;
    shifted = biased[HALF_BITS-1:ROUND_SHIFT];
    if (shifted > ROUNDED_MAX)
      return ROUNDED_MAX[ROUNDED_BITS-1:0];
    else
      return shifted[ROUNDED_BITS-1:0];
  endfunction

  logic rounded_valid;
  logic [1:0] rounded_kind;
  logic [TAG_BITS-1:0] rounded_tag;
  logic rounded_clk;
  logic power_clk;
  logic signed [ROUNDED_BITS-1:0] rounded_re;
  logic signed [ROUNDED_BITS-1:0] rounded_im;
  logic signed [2*ROUNDED_BITS-1:0] square_re;
  logic signed [2*ROUNDED_BITS-1:0] square_im;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounded_valid <= 1'b0;
      rounded_kind <= '0;
      rounded_tag <= '0;
      power_valid <= 1'b0;
      power_kind <= '0;
      power_tag <= '0;
    end else begin
      rounded_valid <= done_valid;
      rounded_kind <= done_kind;
      rounded_tag <= done_tag;
      power_valid <= rounded_valid;
      power_kind <= rounded_kind;
      power_tag <= rounded_tag;
    end
  end

  // Rounding
  clock_gate u_gate_rounded (
    .clk       (clk),
    .enable    (done_valid),
    .scan_en   (scan_en),
    .gated_clk (rounded_clk)
  );

  always_ff @(posedge rounded_clk) begin
    rounded_re <= round_half_up(acc_re);
    rounded_im <= round_half_up(acc_im);
  end

  // Squares
  assign square_re = rounded_re * rounded_re;
  assign square_im = rounded_im * rounded_im;

  clock_gate u_gate_power (
    .clk       (clk),
    .enable    (rounded_valid),
    .scan_en   (scan_en),
    .gated_clk (power_clk)
  );

  always_ff @(posedge power_clk) begin
    power <= POWER_BITS'(square_re) + POWER_BITS'(square_im);
  end

endmodule
