// Engine output register for out_valid and out_sample.
module engine_out (
  input         clk,
  input         rst_n,
  input         in_start,
  input  [19:0] in_re,
  input  [19:0] in_im,
  output        out_valid,
  output [39:0] out_sample,
  output        block_done
);

  // POSITION COUNTER
  reg       running;
  reg [6:0] position;

  // Reset also clears the sample, because the data path clock can stop right
  // after a one-cycle reset.
  wire active = rst_n & (in_start | running);

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      position <= 7'd0;
    end else if (in_start) begin
      running <= 1'b1;
      position <= 7'd1;
    end else if (running) begin
      position <= position + 7'd1;
      if (position == 7'd127) begin
        running <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTERS
  // The sample is forced to zero outside a block to keep the port trace
  // independent of what the IFFT shows between blocks.
  reg        valid_q;
  reg [39:0] sample_q;

  always @(posedge clk) begin
    valid_q <= active;
  end

  always @(posedge clk) begin
    sample_q <= active ? {in_re, in_im} : 40'd0;
  end

  assign out_valid = valid_q;
  assign block_done = rst_n & running & (position == 7'd127);
  assign out_sample = sample_q;

endmodule
