// Fixed delay of a data bus by a number of clock cycles, without reset

module delay_line #(
  parameter int unsigned WIDTH = 1,
  parameter int unsigned DEPTH = 1
) (
  input logic clk,
  input logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stages [DEPTH];

  always_ff @(posedge clk) begin
    stages[0] <= data_in;
    for (int s = 1; s < DEPTH; s++) begin
      stages[s] <= stages[s-1];
    end
  end

  assign data_out = stages[DEPTH-1];

endmodule
