// Two-port 128x64 RAM wrapper around the register file macro.
module ram_2p_128x64 (
  input         clk,
  input         we,
  input  [6:0]  waddr,
  input  [63:0] wdata,
  input         re,
  input  [6:0]  raddr,
  output [63:0] rdata
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .rdata_out (rdata),
    .wen_in    (we),
    .ren_in    (re),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
