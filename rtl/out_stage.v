// Clips one polarization's word to 12-bit rails and drives its sample ports.
module out_stage (
  input         clk,
  input         rst_n,
  input         product_word,
  input  [22:0] p0_re,
  input  [22:0] p0_im,
  input  [22:0] p1_re,
  input  [22:0] p1_im,
  output [23:0] smp0,
  output [23:0] smp1
);

  // CLIP
  // Values above 2047 or below -2048 show as high bits that differ from
  // the sign.
  function [11:0] clip;
    input [22:0] value;
    begin
      if (!value[22] && (value[21:11] != 11'd0)) begin
        clip = 12'h7ff;
      end else if (value[22] && (value[21:11] != 11'h7ff)) begin
        clip = 12'h800;
      end else begin
        clip = value[11:0];
      end
    end
  endfunction

  reg        clip_word;
  reg [23:0] c0;
  reg [23:0] c1;

  always @(posedge clk) begin
    if (!rst_n) begin
      clip_word <= 1'b0;
    end else begin
      clip_word <= product_word;
    end
  end

  always @(posedge clk) begin
    c0 <= {clip(p0_re), clip(p0_im)};
    c1 <= {clip(p1_re), clip(p1_im)};
  end

  // SAMPLE PORT REGISTERS
  reg [23:0] smp0_q;
  reg [23:0] smp1_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      smp0_q <= 24'd0;
      smp1_q <= 24'd0;
    end else if (clip_word) begin
      smp0_q <= c0;
      smp1_q <= c1;
    end
  end

  assign smp0 = smp0_q;
  assign smp1 = smp1_q;

endmodule
