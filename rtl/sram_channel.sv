// Channel SRAM, 256 words of 128 bits

module sram_channel (
  input logic clk,
  input logic scan_en,
  input logic ce,
  input logic we,
  input logic [7:0] addr,
  input logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Clock gate
  // The macro draws its clock energy on every edge, whether ce is high or
  // not, so its clock runs only in the cycles that it is enabled.
  logic macro_clk;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(ce),
    .scan_en(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk(macro_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
