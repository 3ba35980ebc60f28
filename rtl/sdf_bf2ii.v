// Radix-2 butterfly stage with the trivial quarter rotation and a feedback delay line of D registers.
module sdf_bf2ii #(parameter W = 16, parameter D = 16, parameter HALVE = 0, parameter INVERSE = 0) (
  input          clk,
  input          rst_n,
  input          in_start,
  input  [W-1:0] in_re,
  input  [W-1:0] in_im,
  output         out_start,
  output [W-1:0] out_re,
  output [W-1:0] out_im
);

  localparam CW = (D >= 32) ? 7 : (D >= 16) ? 6 : (D >= 8) ? 5 : (D >= 4) ? 4 : (D >= 2) ? 3 : 2;
  localparam SW = W + HALVE;

  // PHASE COUNTER
  reg [CW-1:0] count;
  reg          pending;
  reg          start_q;

  wire [CW-1:0] index = in_start ? {CW{1'b0}} : count;
  wire          second = index[CW-2];
  wire          rotate = index[CW-1] & second;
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

  // ROTATION
  // The lower input of the second half of each group is multiplied by -j
  // (forward) or +j (inverse) ahead of the butterfly, so that the add and
  // its phase select start from registers.
  wire [W:0] x_re = {in_re[W-1], in_re};
  wire [W:0] x_im = {in_im[W-1], in_im};
  wire [W:0] neg_re = {W+1{1'b0}} - x_re;
  wire [W:0] neg_im = {W+1{1'b0}} - x_im;

  wire [W:0] rot_re;
  wire [W:0] rot_im;

  generate
    if (INVERSE != 0) begin : plus_j
      assign rot_re = neg_im;
      assign rot_im = x_re;
    end else begin : minus_j
      assign rot_re = x_im;
      assign rot_im = neg_re;
    end
  endgenerate

  reg [W:0] b_re;
  reg [W:0] b_im;
  reg       second_q;

  always @(posedge clk) begin
    second_q <= second;
    if (rotate) begin
      b_re <= rot_re;
      b_im <= rot_im;
    end else begin
      b_re <= x_re;
      b_im <= x_im;
    end
  end

  // DELAY LINE
  reg [2*SW-1:0] delay [0:D-1];                  // {re, im}

  wire signed [SW-1:0] head_re = delay[D-1][2*SW-1:SW];
  wire signed [SW-1:0] head_im = delay[D-1][SW-1:0];

  // BUTTERFLY
  wire signed [W:0] a_re = head_re;
  wire signed [W:0] a_im = head_im;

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
    delay[0] <= second_q ? {diff_re[SW-1:0], diff_im[SW-1:0]} : {b_re[SW-1:0], b_im[SW-1:0]};
    for (k = 1; k < D; k = k + 1) begin
      delay[k] <= delay[k-1];
    end
  end

  // OUTPUT REGISTER
  reg [2*W-1:0] out_q;
  reg           out_start_q;

  always @(posedge clk) begin
    if (second_q) begin
      out_q <= {sum_out_re, sum_out_im};
    end else begin
      out_q <= {held_out_re, held_out_im};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_start_q <= 1'b0;
    end else begin
      out_start_q <= start_q;
    end
  end

  assign out_start = out_start_q;
  assign out_re = out_q[2*W-1:W];
  assign out_im = out_q[W-1:0];

endmodule
