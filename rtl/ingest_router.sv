// Write bus from the decoder to the SRAM write ports of the eight feeders
//
// Every write passes the same two stages (one per die half, then one per row
// and half) before the feeder's own input register, so all 24 SRAMs see a
// write the same number of cycles after the decoder issued it. This matches
// the read bus, which keeps reads and writes in issue order at every SRAM. A
// stage only loads writes that are bound for a tile below it.

module ingest_router (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic         wr_channel,
  input  logic [2:0]   wr_tile,
  input  logic         wr_bank,
  input  logic [7:0]   wr_addr,
  input  logic [255:0] wr_data,

  output logic [7:0]   tile_ch_valid,
  output logic [7:0]   tile_pc_valid,
  output logic         tile_bank [8],
  output logic [7:0]   tile_addr [8],
  output logic [255:0] tile_data [8]
);

  // Half stage: west (tiles 0, 1, 4, 5) and east (2, 3, 6, 7)
  logic         side_valid [2];
  logic         side_channel [2];
  logic [1:0]   side_tile [2];
  logic         side_bank [2];
  logic [7:0]   side_addr [2];
  logic [255:0] side_data [2];

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic         load;
    logic         side_clk;
    logic         channel;
    logic [1:0]   tile;
    logic         bank;
    logic [7:0]   addr;
    logic [255:0] data;

    assign load = wr_valid && wr_tile[1] == 1'(side);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        side_valid[side] <= 1'b0;
      end else begin
        side_valid[side] <= load;
      end
    end

    clock_gate u_side_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(side_clk)
    );

    always_ff @(posedge side_clk) begin
      channel <= wr_channel;
      tile <= {wr_tile[2], wr_tile[0]};
      bank <= wr_bank;
      addr <= wr_addr;
      data <= wr_data;
    end

    assign side_channel[side] = channel;
    assign side_tile[side] = tile;
    assign side_bank[side] = bank;
    assign side_addr[side] = addr;
    assign side_data[side] = data;
  end

  // Region stage: index {row, half}
  logic         region_valid [4];
  logic         region_channel [4];
  logic         region_tile [4];
  logic         region_bank [4];
  logic [7:0]   region_addr [4];
  logic [255:0] region_data [4];

  for (genvar region = 0; region < 4; region++) begin : g_region
    localparam int SIDE = region % 2;
    localparam int ROW = region / 2;

    logic         load;
    logic         region_clk;
    logic         channel;
    logic         tile;
    logic         bank;
    logic [7:0]   addr;
    logic [255:0] data;

    assign load = side_valid[SIDE] && side_tile[SIDE][1] == 1'(ROW);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        region_valid[region] <= 1'b0;
      end else begin
        region_valid[region] <= load;
      end
    end

    clock_gate u_region_gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(region_clk)
    );

    always_ff @(posedge region_clk) begin
      channel <= side_channel[SIDE];
      tile <= side_tile[SIDE][0];
      bank <= side_bank[SIDE];
      addr <= side_addr[SIDE];
      data <= side_data[SIDE];
    end

    assign region_channel[region] = channel;
    assign region_tile[region] = tile;
    assign region_bank[region] = bank;
    assign region_addr[region] = addr;
    assign region_data[region] = data;
  end

  // Tile selects
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    localparam int REGION = tile / 2;

    logic selected;

    assign selected = region_valid[REGION] && region_tile[REGION] == 1'(tile % 2);
    assign tile_ch_valid[tile] = selected && region_channel[REGION];
    assign tile_pc_valid[tile] = selected && !region_channel[REGION];
    assign tile_bank[tile] = region_bank[REGION];
    assign tile_addr[tile] = region_addr[REGION];
    assign tile_data[tile] = region_data[REGION];
  end

endmodule
