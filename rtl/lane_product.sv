// Conjugate products of K complex lanes and their exact sums.
// A 16 x 16 product does not fit one stage at SS, so the first stage forms each
// of the four real products of a lane as two 16 x 8 halves (w split into its
// high signed byte and its low unsigned byte). The second stage adds the halves
// into the lane's re and im, and the third adds the lanes. Nothing is rounded
// here: the sums keep all 30 fractional bits.

module lane_product
  import sinr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  input  logic in_first,
  input  logic in_last,
  input  logic [1:0] in_kind,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [OPERAND_BITS-1:0] in_h,
  input  logic [OPERAND_BITS-1:0] in_w,
  output logic sum_valid,
  output logic sum_first,
  output logic sum_last,
  output logic [1:0] sum_kind,
  output logic [TAG_BITS-1:0] sum_tag,
  output logic signed [LANE_SUM_BITS-1:0] sum_re,
  output logic signed [LANE_SUM_BITS-1:0] sum_im
);

  localparam int unsigned STAGES = 3;
  localparam int unsigned BYTE_BITS = COMPONENT_BITS / 2;
  localparam int unsigned HALF_PRODUCT_BITS = COMPONENT_BITS + BYTE_BITS;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_last;
  logic [1:0] stage_kind [STAGES];
  logic [TAG_BITS-1:0] stage_tag [STAGES];

  logic product_clk;
  logic element_clk;
  logic sum_clk;

  logic signed [HALF_PRODUCT_BITS-1:0] product_ii_high [LANES];
  logic signed [HALF_PRODUCT_BITS-1:0] product_ii_low [LANES];
  logic signed [HALF_PRODUCT_BITS-1:0] product_qq_high [LANES];
  logic signed [HALF_PRODUCT_BITS-1:0] product_qq_low [LANES];
  logic signed [HALF_PRODUCT_BITS-1:0] product_iq_high [LANES];
  logic signed [HALF_PRODUCT_BITS-1:0] product_iq_low [LANES];
  logic signed [HALF_PRODUCT_BITS-1:0] product_qi_high [LANES];
  logic signed [HALF_PRODUCT_BITS-1:0] product_qi_low [LANES];
  logic signed [ELEMENT_SUM_BITS-1:0] element_re [LANES];
  logic signed [ELEMENT_SUM_BITS-1:0] element_im [LANES];
  logic signed [LANE_SUM_BITS-1:0] lanes_re;
  logic signed [LANE_SUM_BITS-1:0] lanes_im;

  // Control pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_kind[stage] <= '0;
        stage_tag[stage] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
      stage_first <= {stage_first[STAGES-2:0], in_first};
      stage_last <= {stage_last[STAGES-2:0], in_last};
      stage_kind[0] <= in_kind;
      stage_tag[0] <= in_tag;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_kind[stage] <= stage_kind[stage-1];
        stage_tag[stage] <= stage_tag[stage-1];
      end
    end
  end

  assign sum_valid = stage_valid[STAGES-1];
  assign sum_first = stage_first[STAGES-1];
  assign sum_last = stage_last[STAGES-1];
  assign sum_kind = stage_kind[STAGES-1];
  assign sum_tag = stage_tag[STAGES-1];

  // Real products
  clock_gate u_gate_product (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_product
    logic signed [COMPONENT_BITS-1:0] h_i;
    logic signed [COMPONENT_BITS-1:0] h_q;
    logic signed [BYTE_BITS-1:0] w_i_high;
    logic signed [BYTE_BITS:0] w_i_low;
    logic signed [BYTE_BITS-1:0] w_q_high;
    logic signed [BYTE_BITS:0] w_q_low;

    assign h_i = in_h[ELEMENT_BITS*lane +: COMPONENT_BITS];
    assign h_q = in_h[ELEMENT_BITS*lane+COMPONENT_BITS +: COMPONENT_BITS];

    // The low bytes get a zero sign bit, so they count as unsigned
    assign w_i_high = in_w[ELEMENT_BITS*lane+BYTE_BITS +: BYTE_BITS];
    assign w_i_low = {1'b0, in_w[ELEMENT_BITS*lane +: BYTE_BITS]};
    assign w_q_high = in_w[ELEMENT_BITS*lane+COMPONENT_BITS+BYTE_BITS +: BYTE_BITS];
    assign w_q_low = {1'b0, in_w[ELEMENT_BITS*lane+COMPONENT_BITS +: BYTE_BITS]};

    always_ff @(posedge product_clk) begin
      product_ii_high[lane] <= h_i * w_i_high;
      product_ii_low[lane] <= h_i * w_i_low;
      product_qq_high[lane] <= h_q * w_q_high;
      product_qq_low[lane] <= h_q * w_q_low;
      product_iq_high[lane] <= h_i * w_q_high;
      product_iq_low[lane] <= h_i * w_q_low;
      product_qi_high[lane] <= h_q * w_i_high;
      product_qi_low[lane] <= h_q * w_i_low;
    end
  end

  // Lane re and im of conj(h) * w
  clock_gate u_gate_element (
    .clk       (clk),
    .enable    (stage_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (element_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_element
    always_ff @(posedge element_clk) begin
      element_re[lane] <= (ELEMENT_SUM_BITS'(product_ii_high[lane]) <<< BYTE_BITS) + ELEMENT_SUM_BITS'(product_ii_low[lane])
                        + (ELEMENT_SUM_BITS'(product_qq_high[lane]) <<< BYTE_BITS) + ELEMENT_SUM_BITS'(product_qq_low[lane]);
      element_im[lane] <= (ELEMENT_SUM_BITS'(product_iq_high[lane]) <<< BYTE_BITS) + ELEMENT_SUM_BITS'(product_iq_low[lane])
                        - (ELEMENT_SUM_BITS'(product_qi_high[lane]) <<< BYTE_BITS) - ELEMENT_SUM_BITS'(product_qi_low[lane]);
    end
  end

  // Exact sum over the lanes
  always_comb begin
    lanes_re = '0;
    lanes_im = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lanes_re = lanes_re + LANE_SUM_BITS'(element_re[lane]);
      lanes_im = lanes_im + LANE_SUM_BITS'(element_im[lane]);
    end
  end

  clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_re <= lanes_re;
    sum_im <= lanes_im;
  end

endmodule
