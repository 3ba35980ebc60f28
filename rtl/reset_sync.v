// Reset synchronizer, asserted asynchronously and released on the second clock edge.
module reset_sync (
  input  clk,
  input  rst_n_in,
  input  test_mode,
  output rst_n_out
);

  reg release_first;
  reg release_second;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_first <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first <= 1'b1;
      release_second <= release_first;
    end
  end

  // Test bypass
  assign rst_n_out = test_mode ? rst_n_in : release_second;

endmodule
