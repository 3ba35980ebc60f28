// Single-port 128x64 RAM wrapper around the SRAM macro.
module ram_1p_128x64 (
  input         clk,
  input         ce,
  input         we,
  input  [6:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .rd_out  (rdata),
    .we_in   (we),
    .ce_in   (ce),
    .addr_in (addr),
    .wd_in   (wdata)
  );

endmodule
