// Base-2 power of a signed Q.10 exponent, as an unsigned integer, in five pipeline stages.
// The fraction of the exponent indexes a 64-entry table of round(16384 * 2^(i/64)) with
// linear interpolation over its low four bits, and the integer part then shifts that
// mantissa. Results below one are truncated to zero and results of 2^36 or more saturate.

module exp2_unit #(
  parameter int unsigned INPUT_BITS = 18
) (
  input logic clk,
  input logic signed [INPUT_BITS-1:0] exponent,
  output logic [35:0] result
);

  // Table entries 0..64, with entry 64 = 32768 so that the last step is defined
  function automatic logic [65*16-1:0] exp2_table();
    logic [65*16-1:0] entries;
    for (int i = 0; i <= 64; i++) begin
      entries[i*16 +: 16] = 16'($rtoi($floor(16384.0 * $pow(2.0, i / 64.0) + 0.5)));
    end
    return entries;
  endfunction

  // Entries 0..63 all lie in [16384, 32768), so the table leaves out their leading one
  function automatic logic [64*14-1:0] base_table();
    logic [65*16-1:0] entries;
    logic [64*14-1:0] bases;
    entries = exp2_table();
    for (int i = 0; i < 64; i++) begin
      bases[i*14 +: 14] = entries[i*16 +: 14];
    end
    return bases;
  endfunction

  function automatic logic [64*9-1:0] step_table();
    logic [65*16-1:0] entries;
    logic [64*9-1:0] steps;
    entries = exp2_table();
    for (int i = 0; i < 64; i++) begin
      steps[i*9 +: 9] = 9'(entries[(i+1)*16 +: 16] - entries[i*16 +: 16]);
    end
    return steps;
  endfunction

  localparam logic [64*14-1:0] BASES = base_table();
  localparam logic [64*9-1:0] STEPS = step_table();

  // Table lookup and range of the integer part
  logic signed [INPUT_BITS-11:0] whole;
  logic [13:0] base_s1;
  logic [8:0] step_s1;
  logic [3:0] remainder_s1;
  logic [5:0] amount_s1;
  logic saturate_s1;
  logic underflow_s1;

  assign whole = exponent[INPUT_BITS-1:10];

  always_ff @(posedge clk) begin
    base_s1 <= BASES[exponent[9:4]*14 +: 14];
    step_s1 <= STEPS[exponent[9:4]*9 +: 9];
    remainder_s1 <= exponent[3:0];
    amount_s1 <= whole[5:0];
    saturate_s1 <= whole >= 36;
    underflow_s1 <= whole < 0;
  end

  // Interpolate
  logic [12:0] product;
  logic [8:0] interpolation_s2;
  logic [13:0] base_s2;
  logic [5:0] amount_s2;
  logic saturate_s2;
  logic underflow_s2;

  assign product = step_s1 * remainder_s1;

  always_ff @(posedge clk) begin
    interpolation_s2 <= product[12:4];
    base_s2 <= base_s1;
    amount_s2 <= amount_s1;
    saturate_s2 <= saturate_s1;
    underflow_s2 <= underflow_s1;
  end

  // The interpolation stays below the next entry, so the mantissa keeps its leading one
  logic [13:0] mantissa_s3;
  logic [5:0] amount_s3;
  logic saturate_s3;
  logic underflow_s3;

  always_ff @(posedge clk) begin
    mantissa_s3 <= base_s2 + 14'(interpolation_s2);
    amount_s3 <= amount_s2;
    saturate_s3 <= saturate_s2;
    underflow_s3 <= underflow_s2;
  end

  // Shift by multiples of eight, keeping the bits that reach an unsaturated result
  logic [46:0] coarse;
  logic [46:7] coarse_s4;
  logic [2:0] amount_s4;
  logic saturate_s4;
  logic underflow_s4;

  assign coarse = 47'({1'b1, mantissa_s3}) << {amount_s3[5:3], 3'b000};

  always_ff @(posedge clk) begin
    coarse_s4 <= coarse[46:7];
    amount_s4 <= amount_s3[2:0];
    saturate_s4 <= saturate_s3;
    underflow_s4 <= underflow_s3;
  end

  // Shift by the rest and drop the 14 fraction bits of the mantissa
  logic [49:0] fine;

  assign fine = 50'({coarse_s4, 7'd0}) << amount_s4;

  always_ff @(posedge clk) begin
    if (saturate_s4) begin
      result <= '1;
    end else if (underflow_s4) begin
      result <= '0;
    end else begin
      result <= fine[49:14];
    end
  end

endmodule
