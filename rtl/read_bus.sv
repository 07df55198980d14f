// Read command broadcast from the sequencer to the eight feeders

module read_bus #(
  parameter int unsigned WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] command,
  output logic [WIDTH-1:0] tile_command [8]
);

  logic [WIDTH-1:0] side_command [2];
  logic [WIDTH-1:0] region_command [4];

  // West and east halves, then one copy per row and half. Tile t is fed from
  // region {t[2], t[1]}, the same two stages as the write bus. The copies
  // hold equal values, so synthesis must be told to keep them, or they merge
  // into one register that drives the whole die.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_command[0] <= '0;
      side_command[1] <= '0;
      for (int region = 0; region < 4; region++) begin
        region_command[region] <= '0;
      end
    end else begin
      side_command[0] <= command;
      side_command[1] <= command;
      for (int region = 0; region < 4; region++) begin
        region_command[region] <= side_command[region % 2];
      end
    end
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    assign tile_command[tile] = region_command[tile / 2];
  end

endmodule
