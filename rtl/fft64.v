// 64-point radix-2^2 SDF FFT, decimation in frequency, output in bit-reversed order.
module fft64 (
  input         clk,
  input         rst_n,
  input         in_start,
  input  [15:0] in_re,
  input  [15:0] in_im,
  output        out_start,
  output [15:0] out_re,
  output [15:0] out_im
);

  // After the input register: BF2I stages take D + 1 cycles, BF2II stages D + 2
  // and each twiddle multiply 4
  localparam LATENCY = 80;

  // INPUT REGISTER
  reg        start_q;
  reg [15:0] re_q;
  reg [15:0] im_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= in_start;
    end
  end

  always @(posedge clk) begin
    re_q <= in_re;
    im_q <= in_im;
  end

  // M = 64 PAIR
  wire        s1_start;
  wire [15:0] s1_re;
  wire [15:0] s1_im;
  wire        s2_start;
  wire [15:0] s2_re;
  wire [15:0] s2_im;
  wire        t1_start;
  wire [15:0] t1_re;
  wire [15:0] t1_im;

  sdf_bf2i #(.W(16), .D(32)) u_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_start  (start_q),
    .in_re     (re_q),
    .in_im     (im_q),
    .out_start (s1_start),
    .out_re    (s1_re),
    .out_im    (s1_im)
  );

  sdf_bf2ii #(.W(16), .D(16)) u_stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_start  (s1_start),
    .in_re     (s1_re),
    .in_im     (s1_im),
    .out_start (s2_start),
    .out_re    (s2_re),
    .out_im    (s2_im)
  );

  sdf_twiddle #(.W(16), .M(64)) u_twiddle1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_start  (s2_start),
    .in_re     (s2_re),
    .in_im     (s2_im),
    .out_start (t1_start),
    .out_re    (t1_re),
    .out_im    (t1_im)
  );

  // M = 16 PAIR
  wire        s3_start;
  wire [15:0] s3_re;
  wire [15:0] s3_im;
  wire        s4_start;
  wire [15:0] s4_re;
  wire [15:0] s4_im;
  wire        t2_start;
  wire [15:0] t2_re;
  wire [15:0] t2_im;

  sdf_bf2i #(.W(16), .D(8)) u_stage3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_start  (t1_start),
    .in_re     (t1_re),
    .in_im     (t1_im),
    .out_start (s3_start),
    .out_re    (s3_re),
    .out_im    (s3_im)
  );

  sdf_bf2ii #(.W(16), .D(4)) u_stage4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_start  (s3_start),
    .in_re     (s3_re),
    .in_im     (s3_im),
    .out_start (s4_start),
    .out_re    (s4_re),
    .out_im    (s4_im)
  );

  sdf_twiddle #(.W(16), .M(16)) u_twiddle2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_start  (s4_start),
    .in_re     (s4_re),
    .in_im     (s4_im),
    .out_start (t2_start),
    .out_re    (t2_re),
    .out_im    (t2_im)
  );

  // M = 4 PAIR
  wire        s5_start;
  wire [15:0] s5_re;
  wire [15:0] s5_im;

  sdf_bf2i #(.W(16), .D(2)) u_stage5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_start  (t2_start),
    .in_re     (t2_re),
    .in_im     (t2_im),
    .out_start (s5_start),
    .out_re    (s5_re),
    .out_im    (s5_im)
  );

  sdf_bf2ii #(.W(16), .D(1)) u_stage6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_start  (s5_start),
    .in_re     (s5_re),
    .in_im     (s5_im),
    .out_start (out_start),
    .out_re    (out_re),
    .out_im    (out_im)
  );

endmodule
