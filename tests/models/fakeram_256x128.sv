// Simulation model of the fakeram_256x128 SRAM macro, with the PDK's pin names

module fakeram_256x128 (
  input logic clk,
  input logic ce_in,
  input logic we_in,
  input logic [7:0] addr_in,
  input logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [0:255];

  // A write replaces the whole word. The PDK's own model ORs the new data into
  // the old word, which the macro does not do.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read data is registered and holds on a write or while ce_in is low
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
