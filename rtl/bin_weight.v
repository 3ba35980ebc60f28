// Bin weighting Y[m] = X[m mod 64] * C[m] ahead of the IFFT.
module bin_weight (
  input         clk,
  input         rst_n,
  input         read_en,
  input  [6:0]  read_bin,
  input  [15:0] x_re,
  input  [15:0] x_im,
  input  [15:0] c_re,
  input  [15:0] c_im,
  output        out_start,
  output [19:0] out_re,
  output [19:0] out_im
);

  localparam CMUL_LATENCY = 4;           // cmul

  // READ TRACKING
  // These follow the macro read issued on the same edge.
  reg read_valid;
  reg read_first;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
    end else begin
      read_valid <= read_en;
      read_first <= read_en & (read_bin == 7'd0);
    end
  end

  // MACRO READ REGISTERS
  // Bins outside a block are forced to zero to give the IFFT zeros between blocks.
  reg        first_q;
  reg [15:0] x_re_q;
  reg [15:0] x_im_q;
  reg [15:0] c_re_q;
  reg [15:0] c_im_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'b0;
    end else begin
      first_q <= read_first;
    end
  end

  always @(posedge clk) begin
    x_re_q <= (read_valid & rst_n) ? x_re : 16'd0;
    x_im_q <= (read_valid & rst_n) ? x_im : 16'd0;
    c_re_q <= c_re;
    c_im_q <= c_im;
  end

  // COMPLEX MULTIPLY
  cmul #(.AW(16), .OW(20)) u_cmul (
    .clk  (clk),
    .a_re (x_re_q),
    .a_im (x_im_q),
    .w_re (c_re_q),
    .w_im (c_im_q),
    .p_re (out_re),
    .p_im (out_im)
  );

  // START ALIGNMENT
  reg [CMUL_LATENCY-1:0] start_delay;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= {CMUL_LATENCY{1'b0}};
    end else begin
      start_delay <= {start_delay[CMUL_LATENCY-2:0], first_q};
    end
  end

  assign out_start = start_delay[CMUL_LATENCY-1];

endmodule
