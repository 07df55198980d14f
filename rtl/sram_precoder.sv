// Precoder SRAM bank, 64 words of 256 bits

module sram_precoder (
  input logic clk,
  input logic scan_en,
  input logic ce,
  input logic we,
  input logic [5:0] addr,
  input logic [255:0] wdata,
  output logic [255:0] rdata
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

  fakeram7_64x256 u_macro (
    .clk(macro_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
