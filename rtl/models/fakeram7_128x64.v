// Behavioural model of the 128x64 single-port SRAM macro.
module fakeram7_128x64 (
  input             clk,
  output reg [63:0] rd_out,
  input             we_in,
  input             ce_in,
  input      [6:0]  addr_in,
  input      [63:0] wd_in
);

  reg [63:0] mem [0:127];

  // Read and write share the port, and the output holds during a write.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
