// Result FIFO and the output slice that drives the result stream pins
//
// The post-processor writes into the FIFO without a handshake, because the
// read sequencer only starts a layer when it holds credits for its eight
// results. The FIFO moves a beat into the two-entry output slice whenever the
// slice has room, and a credit goes back for every beat that leaves the FIFO.
// result_tready only enables the slice registers, which hold tdata and tlast
// steady while tvalid is high and tready low.

module result_port #(
  parameter int unsigned DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        credit_return,

  output logic [63:0] result_tdata,
  output logic        result_tvalid,
  output logic        result_tlast,
  input  logic        result_tready
);

  localparam int unsigned INDEX_BITS = $clog2(DEPTH);
  localparam int unsigned ENTRY_BITS = 36;

  // Entries keep the defined fields only: bits [35:24] and [22:0], and tlast
  function automatic logic [ENTRY_BITS-1:0] pack(input logic [63:0] data, input logic last);
    return {last, data[35:24], data[22:0]};
  endfunction

  function automatic logic [64:0] unpack(input logic [ENTRY_BITS-1:0] entry);
    return {entry[35], 28'd0, entry[34:23], 1'b0, entry[22:0]};
  endfunction

  // FIFO
  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;
  logic                  fifo_pop;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(in_valid && write_index == INDEX_BITS'(index)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= pack(in_data, in_last);
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      credit_return <= 1'b0;
    end else begin
      write_index <= write_index + INDEX_BITS'(in_valid);
      read_index <= read_index + INDEX_BITS'(fifo_pop);
      count <= count + (INDEX_BITS + 1)'(in_valid) - (INDEX_BITS + 1)'(fifo_pop);
      credit_return <= fifo_pop;
    end
  end

  // Output slice
  logic        main_valid;
  logic        spare_valid;
  logic [64:0] main_beat;
  logic [64:0] spare_beat;
  logic [64:0] head_beat;
  logic        main_free;

  assign fifo_pop = count != '0 && !(main_valid && spare_valid);
  assign head_beat = unpack(entry[read_index]);

  // The main entry drives the pins. It takes the spare when the spare is
  // full, else the FIFO head.
  assign main_free = !main_valid || result_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      main_beat <= '0;
    end else begin
      if (main_free) begin
        main_valid <= spare_valid || fifo_pop;
      end
      if (main_free && (spare_valid || fifo_pop)) begin
        main_beat <= spare_valid ? spare_beat : head_beat;
      end
      spare_valid <= main_free ? (spare_valid && fifo_pop) : (spare_valid || fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!main_free && fifo_pop) begin
      spare_beat <= head_beat;
    end
  end

  assign result_tvalid = main_valid;
  assign {result_tlast, result_tdata} = main_beat;

  // Credits keep the FIFO from overflowing
  always_ff @(posedge clk) begin
    if (rst_n) begin
      fifo_overflow: assert (!(in_valid && count == (INDEX_BITS + 1)'(DEPTH)));
    end
  end

endmodule
