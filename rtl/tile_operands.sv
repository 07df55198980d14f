// Input registers of the tile

module tile_operands
  import sinr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic op_valid,
  input  logic op_first,
  input  logic op_last,
  input  logic [1:0] op_kind,
  input  logic [TAG_BITS-1:0] op_tag,
  input  logic [OPERAND_BITS-1:0] op_h,
  input  logic [OPERAND_BITS-1:0] op_w,
  output logic in_valid,
  output logic in_first,
  output logic in_last,
  output logic [1:0] in_kind,
  output logic [TAG_BITS-1:0] in_tag,
  output logic [OPERAND_BITS-1:0] in_h,
  output logic [OPERAND_BITS-1:0] in_w
);

  logic data_clk;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_kind <= '0;
      in_tag <= '0;
    end else begin
      in_valid <= op_valid;
      in_first <= op_first;
      in_last <= op_last;
      in_kind <= op_kind;
      in_tag <= op_tag;
    end
  end

  // Operands
  clock_gate u_gate (
    .clk       (clk),
    .enable    (op_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    in_h <= op_h;
    in_w <= op_w;
  end

endmodule
