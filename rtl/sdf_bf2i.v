// Radix-2 butterfly stage with a feedback delay line of D registers.
module sdf_bf2i #(parameter W = 16, parameter D = 32, parameter HALVE = 0) (
  input          clk,
  input          rst_n,
  input          in_start,
  input  [W-1:0] in_re,
  input  [W-1:0] in_im,
  output         out_start,
  output [W-1:0] out_re,
  output [W-1:0] out_im
);

  localparam CW = (D >= 64) ? 7 : (D >= 32) ? 6 : (D >= 16) ? 5 : (D >= 8) ? 4 : (D >= 4) ? 3 : (D >= 2) ? 2 : 1;

  // PHASE COUNTER
  reg [CW-1:0] count;
  reg          pending;
  reg          start_q;

  wire [CW-1:0] index = in_start ? {CW{1'b0}} : count;
  wire          second = index[CW-1];
  wire          first_sum = pending & (index == D);

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= {CW{1'b0}};
      pending <= 1'b0;
      start_q <= 1'b0;
    end else begin
      count <= index + 1'b1;
      start_q <= first_sum;
      if (in_start) begin
        pending <= 1'b1;
      end else if (first_sum) begin
        pending <= 1'b0;
      end
    end
  end

  // DELAY LINE
  // Halving stages keep the unrounded difference, one bit wider, so that
  // the loop holds a plain subtraction and the rounding is done on output.
  localparam SW = W + HALVE;

  reg [2*SW-1:0] delay [0:D-1];                  // {re, im}

  wire signed [SW-1:0] head_re = delay[D-1][2*SW-1:SW];
  wire signed [SW-1:0] head_im = delay[D-1][SW-1:0];

  // BUTTERFLY
  wire signed [W:0] a_re = head_re;
  wire signed [W:0] a_im = head_im;
  wire [W:0] b_re = {in_re[W-1], in_re};
  wire [W:0] b_im = {in_im[W-1], in_im};

  wire [W:0] diff_re = a_re - b_re;
  wire [W:0] diff_im = a_im - b_im;

  wire [W-1:0] sum_out_re;
  wire [W-1:0] sum_out_im;
  wire [W-1:0] held_out_re;
  wire [W-1:0] held_out_im;

  // Halving rounds half to even, (s >> 1) + (s[0] & s[1]). For a sum the
  // carry out of bit 0 and the rounding bit are never both set, so both
  // enter the upper bits as one carry-in, made by the extra low bit pair.
  generate
    if (HALVE != 0) begin : halved
      wire carry_re = (a_re[0] & b_re[0]) | ((a_re[0] ^ b_re[0]) & (a_re[1] ^ b_re[1]));
      wire carry_im = (a_im[0] & b_im[0]) | ((a_im[0] ^ b_im[0]) & (a_im[1] ^ b_im[1]));
      wire [W:0] sum_re = {a_re[W:1], 1'b1} + {b_re[W:1], carry_re};
      wire [W:0] sum_im = {a_im[W:1], 1'b1} + {b_im[W:1], carry_im};
      assign sum_out_re = sum_re[W:1];
      assign sum_out_im = sum_im[W:1];
      assign held_out_re = a_re[W:1] + {{(W-1){1'b0}}, a_re[0] & a_re[1]};
      assign held_out_im = a_im[W:1] + {{(W-1){1'b0}}, a_im[0] & a_im[1]};
    end else begin : plain
      assign sum_out_re = a_re[W-1:0] + b_re[W-1:0];
      assign sum_out_im = a_im[W-1:0] + b_im[W-1:0];
      assign held_out_re = a_re[W-1:0];
      assign held_out_im = a_im[W-1:0];
    end
  endgenerate

  integer k;

  always @(posedge clk) begin
    delay[0] <= second ? {diff_re[SW-1:0], diff_im[SW-1:0]} : {b_re[SW-1:0], b_im[SW-1:0]};
    for (k = 1; k < D; k = k + 1) begin
      delay[k] <= delay[k-1];
    end
  end

  // OUTPUT REGISTER
  reg [2*W-1:0] out_q;

  always @(posedge clk) begin
    if (second) begin
      out_q <= {sum_out_re, sum_out_im};
    end else begin
      out_q <= {held_out_re, held_out_im};
    end
  end

  assign out_start = start_q;
  assign out_re = out_q[2*W-1:W];
  assign out_im = out_q[W-1:0];

endmodule
