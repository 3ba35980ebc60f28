module miter (
  input         ring_clk,
  input         rst_n,
  input  [7:0]  ring_in_data,
  input         ring_in_valid,
  input         core_ready,
  input         ack,
  input  [31:0] ack_rdata,
  input         ack_err
);

  wire [7:0]  a_out_data, b_out_data;
  wire        a_out_valid, b_out_valid;
  wire        a_req, b_req;
  wire [1:0]  a_op, b_op;
  wire [15:0] a_addr, b_addr;
  wire [31:0] a_wdata, b_wdata;

  ring_node u_a (
    .ring_clk (ring_clk), .rst_n (rst_n), .ring_in_data (ring_in_data), .ring_in_valid (ring_in_valid),
    .ring_out_data (a_out_data), .ring_out_valid (a_out_valid), .core_ready (core_ready),
    .req (a_req), .req_op (a_op), .req_addr (a_addr), .req_wdata (a_wdata),
    .ack (ack), .ack_rdata (ack_rdata), .ack_err (ack_err)
  );

  ring_node_mutant u_b (
    .ring_clk (ring_clk), .rst_n (rst_n), .ring_in_data (ring_in_data), .ring_in_valid (ring_in_valid),
    .ring_out_data (b_out_data), .ring_out_valid (b_out_valid), .core_ready (core_ready),
    .req (b_req), .req_op (b_op), .req_addr (b_addr), .req_wdata (b_wdata),
    .ack (ack), .ack_rdata (ack_rdata), .ack_err (ack_err)
  );

  // Both copies start from any state and see a ring reset first.
  reg started = 1'b0;

  always @(posedge ring_clk) begin
    started <= 1'b1;
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The bridge captures op, address and data only while req is high.
  always @(posedge ring_clk) begin
    if (started) begin
      assert (a_out_valid == b_out_valid);
      assert (a_out_data == b_out_data);
      assert (a_req == b_req);
      if (a_req) begin
        assert (a_op == b_op);
        assert (a_addr == b_addr);
        assert (a_wdata == b_wdata);
      end
    end
  end

endmodule
