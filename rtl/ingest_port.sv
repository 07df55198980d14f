// Ingest stream pins and the three-entry beat buffer behind them
//
// Every ingest pin is registered, and ingest_tready comes from a register, so
// a beat can still be accepted in the two cycles after the decoder stops
// taking beats. The buffer has one main and two spare entries, and tready is
// only raised when all beats that could still arrive have an entry to go to,
// so every accepted beat is handed to the decoder exactly once.

module ingest_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] ingest_tdata,
  input  logic         ingest_tvalid,
  input  logic         ingest_tlast,
  output logic         ingest_tready,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_last,
  input  logic         beat_pop
);

  localparam int DEPTH = 3;

  logic         pin_valid;
  logic         pin_accepted;
  logic         pin_last;
  logic [255:0] pin_data;
  logic         pin_clk;

  // Pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_accepted <= 1'b0;
      pin_last <= 1'b0;
    end else begin
      pin_valid <= ingest_tvalid;
      pin_accepted <= ingest_tready;
      pin_last <= ingest_tlast;
    end
  end

  // The data pins only matter in a cycle with tready high
  clock_gate u_pin_gate (
    .clk(clk),
    .enable(ingest_tready),
    .scan_en(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= ingest_tdata;
  end

  // Beat buffer
  logic         push;
  logic [1:0]   write_index;
  logic [1:0]   read_index;
  logic [1:0]   count;
  logic [255:0] entry_data [DEPTH];
  logic         entry_last [DEPTH];

  assign push = pin_valid & pin_accepted;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data;
    logic         last;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_index == 2'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= pin_data;
      last <= pin_last;
    end

    assign entry_data[entry] = data;
    assign entry_last[entry] = last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_index <= (write_index == 2'(DEPTH - 1)) ? 2'd0 : write_index + 2'd1;
      end
      if (beat_pop) begin
        read_index <= (read_index == 2'(DEPTH - 1)) ? 2'd0 : read_index + 2'd1;
      end
      count <= count + push - beat_pop;
    end
  end

  // The two-bit read index reads zeros past the last entry, so that the
  // output is defined from any register state, not only from reset.
  logic [255:0] read_data [4];
  logic         read_last [4];

  for (genvar entry = 0; entry < 4; entry++) begin : g_read
    if (entry < DEPTH) begin : g_used
      assign read_data[entry] = entry_data[entry];
      assign read_last[entry] = entry_last[entry];
    end else begin : g_unused
      assign read_data[entry] = '0;
      assign read_last[entry] = 1'b0;
    end
  end

  assign beat_valid = count != 2'd0;
  assign beat_data = read_data[read_index];
  assign beat_last = read_last[read_index];

  // Flow control
  // Beats still to land are the one in the pin register, one that tready may
  // take at this edge and one at the next edge. Pops after this edge are not
  // counted, which keeps the check on registered state and the current pop.
  logic [2:0] committed;

  assign committed = 3'(count) + 3'(push) - 3'(beat_pop) + 3'(ingest_tready) + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingest_tready <= 1'b0;
    end else begin
      ingest_tready <= committed <= 3'(DEPTH);
    end
  end

  // Buffer safety
  always_ff @(posedge clk) begin
    if (rst_n) begin
      buffer_overflow: assert (!(push && count == 2'(DEPTH) && !beat_pop));
      buffer_underflow: assert (!(beat_pop && count == 2'd0));
    end
  end

endmodule
