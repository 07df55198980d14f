// Base-2 logarithm of an unsigned integer in Q.10, in six pipeline stages.
// We find the leading one, shift the bits below it up into a 16-bit fraction
// and interpolate linearly in a 64-entry table of round(1024 * log2(1 + i/64)).
// The result carries the leading-one position above the ten fraction bits, and
// a zero input gives zero.

module log2_unit #(
  parameter int unsigned WIDTH = 32,
  localparam int unsigned EXPONENT_BITS = $clog2(WIDTH)
) (
  input logic clk,
  input logic [WIDTH-1:0] value,
  output logic [EXPONENT_BITS+9:0] result
);

  if (WIDTH < 24 || WIDTH > 64) begin : g_width_check
    $error("log2_unit supports WIDTH from 24 to 64");
  end

  // Table entries 0..64, with entry 64 = 1024 so that the last step is defined
  function automatic logic [65*11-1:0] log2_table();
    logic [65*11-1:0] entries;
    for (int i = 0; i <= 64; i++) begin
      entries[i*11 +: 11] = 11'($rtoi($floor(1024.0 * $ln(1.0 + i / 64.0) / $ln(2.0) + 0.5)));
    end
    return entries;
  endfunction

  function automatic logic [64*10-1:0] base_table();
    logic [65*11-1:0] entries;
    logic [64*10-1:0] bases;
    entries = log2_table();
    for (int i = 0; i < 64; i++) begin
      bases[i*10 +: 10] = entries[i*11 +: 10];
    end
    return bases;
  endfunction

  function automatic logic [64*5-1:0] step_table();
    logic [65*11-1:0] entries;
    logic [64*5-1:0] steps;
    entries = log2_table();
    for (int i = 0; i < 64; i++) begin
      steps[i*5 +: 5] = 5'(entries[(i+1)*11 +: 11] - entries[i*11 +: 11]);
    end
    return steps;
  endfunction

  localparam logic [64*10-1:0] BASES = base_table();
  localparam logic [64*5-1:0] STEPS = step_table();

  // Leading one
  //
  // The top bit of the value is not kept, because after normalizing it is either
  // the leading one itself or shifted out.
  logic [EXPONENT_BITS-1:0] zeros;
  logic [WIDTH-2:0] value_s1;
  logic [EXPONENT_BITS-1:0] zeros_s1;

  always_comb begin
    zeros = EXPONENT_BITS'(WIDTH - 1);
    for (int b = 0; b < WIDTH; b++) begin
      if (value[b]) begin
        zeros = EXPONENT_BITS'(WIDTH - 1 - b);
      end
    end
  end

  always_ff @(posedge clk) begin
    value_s1 <= value[WIDTH-2:0];
    zeros_s1 <= zeros;
  end

  // Normalize by multiples of eight, keeping the 23 bits that the fine shift can reach
  logic [WIDTH-2:0] coarse;
  logic [22:0] coarse_s2;
  logic [EXPONENT_BITS-1:0] zeros_s2;

  assign coarse = value_s1 << {zeros_s1[EXPONENT_BITS-1:3], 3'b000};

  always_ff @(posedge clk) begin
    coarse_s2 <= coarse[WIDTH-2 -: 23];
    zeros_s2 <= zeros_s1;
  end

  // Normalize by the rest
  logic [22:0] fine;
  logic [15:0] fraction_s3;
  logic [EXPONENT_BITS-1:0] exponent_s3;

  assign fine = coarse_s2 << zeros_s2[2:0];

  always_ff @(posedge clk) begin
    fraction_s3 <= fine[22:7];
    exponent_s3 <= EXPONENT_BITS'(WIDTH - 1) - zeros_s2;
  end

  // Table lookup
  logic [9:0] base_s4;
  logic [4:0] step_s4;
  logic [9:0] remainder_s4;
  logic [EXPONENT_BITS-1:0] exponent_s4;

  always_ff @(posedge clk) begin
    base_s4 <= BASES[fraction_s3[15:10]*10 +: 10];
    step_s4 <= STEPS[fraction_s3[15:10]*5 +: 5];
    remainder_s4 <= fraction_s3[9:0];
    exponent_s4 <= exponent_s3;
  end

  // Interpolate
  logic [14:0] product;
  logic [4:0] interpolation_s5;
  logic [9:0] base_s5;
  logic [EXPONENT_BITS-1:0] exponent_s5;

  assign product = step_s4 * remainder_s4;

  always_ff @(posedge clk) begin
    interpolation_s5 <= product[14:10];
    base_s5 <= base_s4;
    exponent_s5 <= exponent_s4;
  end

  // The interpolated fraction stays below 1024, so it never carries into the exponent
  always_ff @(posedge clk) begin
    result <= {exponent_s5, base_s5 + 10'(interpolation_s5)};
  end

endmodule
