// Reset distribution tree with the same register depth to every unit

module reset_pipeline (
  input  logic       clk,
  input  logic       rst_n,
  output logic       ingest_rst_n,
  output logic       decoder_rst_n,
  output logic       router_rst_n,
  output logic       sequencer_rst_n,
  output logic       post_rst_n,
  output logic       result_rst_n,
  output logic [7:0] feeder_rst_n,
  output logic [7:0] tile_rst_n
);

  logic       pin_rst_n;
  logic [1:0] side_rst_n;
  logic [3:0] region_rst_n;

  // Pin register
  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
  end

  // West and east halves
  // Like every stage below, these copies hold equal values and must be kept
  // apart in synthesis to keep the tree.
  always_ff @(posedge clk) begin
    side_rst_n <= {2{pin_rst_n}};
  end

  // Regions: south-west, south-east, north-west, north-east
  always_ff @(posedge clk) begin
    region_rst_n[0] <= side_rst_n[0];
    region_rst_n[1] <= side_rst_n[1];
    region_rst_n[2] <= side_rst_n[0];
    region_rst_n[3] <= side_rst_n[1];
  end

  // Leaves, one per unit. Tile t sits in region {t[2], t[1]}.
  always_ff @(posedge clk) begin
    ingest_rst_n <= region_rst_n[0];
    decoder_rst_n <= region_rst_n[0];
    router_rst_n <= region_rst_n[0];
    sequencer_rst_n <= region_rst_n[1];
    post_rst_n <= region_rst_n[1];
    result_rst_n <= region_rst_n[1];
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_leaf
    localparam int REGION = tile / 2;

    always_ff @(posedge clk) begin
      feeder_rst_n[tile] <= region_rst_n[REGION];
      tile_rst_n[tile] <= region_rst_n[REGION];
    end
  end

endmodule
