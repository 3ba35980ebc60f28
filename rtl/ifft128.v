// 128-point radix-2^2 SDF IFFT, decimation in frequency, output in bit-reversed order.
module ifft128 (
  input         clk,
  input         rst_n,
  input         in_start,
  input  [19:0] in_re,
  input  [19:0] in_im,
  output        out_start,
  output [19:0] out_re,
  output [19:0] out_im
);

  // After the input register: BF2I stages take D + 1 cycles, BF2II stages D + 2
  // and each twiddle multiply 4
  localparam LATENCY = 149;

  // INPUT REGISTER
  reg        start_q;
  reg [19:0] re_q;
  reg [19:0] im_q;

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

  // STAGE 1 PHASE COUNTER
  reg [6:0] s1_count;
  reg       s1_pending;
  reg       s1_start;

  wire [6:0] s1_index = start_q ? 7'd0 : s1_count;
  wire       s1_second = s1_index[6];
  wire       s1_first_sum = s1_pending & (s1_index == 7'd64);

  always @(posedge clk) begin
    if (!rst_n) begin
      s1_count <= 7'd0;
      s1_pending <= 1'b0;
      s1_start <= 1'b0;
    end else begin
      s1_count <= s1_index + 1'b1;
      s1_start <= s1_first_sum;
      if (start_q) begin
        s1_pending <= 1'b1;
      end else if (s1_first_sum) begin
        s1_pending <= 1'b0;
      end
    end
  end

  // STAGE 1 DELAY LINE
  // The read address leads the write address by two (one for the macro read
  // and one for its output register), which closes the loop at exactly 64.
  reg  [5:0]  write_addr;
  wire [5:0]  read_addr = write_addr + 6'd2;
  wire [63:0] write_word;
  wire [63:0] read_word;
  reg  [41:0] head;                              // {re, im}

  always @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= 6'd0;
    end else begin
      write_addr <= write_addr + 1'b1;
    end
  end

  ram_2p_64x64 u_delay (
    .clk   (clk),
    .we    (1'b1),
    .waddr (write_addr),
    .wdata (write_word),
    .re    (1'b1),
    .raddr (read_addr),
    .rdata (read_word)
  );

  always @(posedge clk) begin
    head <= {read_word[52:32], read_word[20:0]};
  end

  // STAGE 1 BUTTERFLY
  // The line keeps the unrounded difference, so the loop holds a plain
  // subtraction and the halving is done on output. Halving rounds half to
  // even. The carry out of bit 0 and the rounding bit of a sum are never both
  // set, so they enter as one carry-in through the extra low bit pair.
  wire [20:0] a_re = head[41:21];
  wire [20:0] a_im = head[20:0];
  wire [20:0] b_re = {re_q[19], re_q};
  wire [20:0] b_im = {im_q[19], im_q};

  wire [20:0] diff_re = a_re - b_re;
  wire [20:0] diff_im = a_im - b_im;

  wire        carry_re = (a_re[0] & b_re[0]) | ((a_re[0] ^ b_re[0]) & (a_re[1] ^ b_re[1]));
  wire        carry_im = (a_im[0] & b_im[0]) | ((a_im[0] ^ b_im[0]) & (a_im[1] ^ b_im[1]));
  wire [20:0] sum_re = {a_re[20:1], 1'b1} + {b_re[20:1], carry_re};
  wire [20:0] sum_im = {a_im[20:1], 1'b1} + {b_im[20:1], carry_im};
  wire [19:0] held_re = a_re[20:1] + {19'd0, a_re[0] & a_re[1]};
  wire [19:0] held_im = a_im[20:1] + {19'd0, a_im[0] & a_im[1]};

  wire [20:0] feed_re = s1_second ? diff_re : b_re;
  wire [20:0] feed_im = s1_second ? diff_im : b_im;

  assign write_word = {11'd0, feed_re, 11'd0, feed_im};

  reg [39:0] s1_out;

  always @(posedge clk) begin
    if (s1_second) begin
      s1_out <= {sum_re[20:1], sum_im[20:1]};
    end else begin
      s1_out <= {held_re, held_im};
    end
  end

  // M = 128 PAIR
  wire        s2_start;
  wire [19:0] s2_re;
  wire [19:0] s2_im;
  wire        t1_start;
  wire [19:0] t1_re;
  wire [19:0] t1_im;

  sdf_bf2ii #(.W(20), .D(32), .HALVE(1), .INVERSE(1)) u_stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_start  (s1_start),
    .in_re     (s1_out[39:20]),
    .in_im     (s1_out[19:0]),
    .out_start (s2_start),
    .out_re    (s2_re),
    .out_im    (s2_im)
  );

  sdf_twiddle #(.W(20), .M(128), .INVERSE(1)) u_twiddle1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_start  (s2_start),
    .in_re     (s2_re),
    .in_im     (s2_im),
    .out_start (t1_start),
    .out_re    (t1_re),
    .out_im    (t1_im)
  );

  // M = 32 PAIR
  wire        s3_start;
  wire [19:0] s3_re;
  wire [19:0] s3_im;
  wire        s4_start;
  wire [19:0] s4_re;
  wire [19:0] s4_im;
  wire        t2_start;
  wire [19:0] t2_re;
  wire [19:0] t2_im;

  sdf_bf2i #(.W(20), .D(16), .HALVE(1)) u_stage3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_start  (t1_start),
    .in_re     (t1_re),
    .in_im     (t1_im),
    .out_start (s3_start),
    .out_re    (s3_re),
    .out_im    (s3_im)
  );

  sdf_bf2ii #(.W(20), .D(8), .INVERSE(1)) u_stage4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_start  (s3_start),
    .in_re     (s3_re),
    .in_im     (s3_im),
    .out_start (s4_start),
    .out_re    (s4_re),
    .out_im    (s4_im)
  );

  sdf_twiddle #(.W(20), .M(32), .INVERSE(1)) u_twiddle2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_start  (s4_start),
    .in_re     (s4_re),
    .in_im     (s4_im),
    .out_start (t2_start),
    .out_re    (t2_re),
    .out_im    (t2_im)
  );

  // M = 8 PAIR
  wire        s5_start;
  wire [19:0] s5_re;
  wire [19:0] s5_im;
  wire        s6_start;
  wire [19:0] s6_re;
  wire [19:0] s6_im;
  wire        t3_start;
  wire [19:0] t3_re;
  wire [19:0] t3_im;

  sdf_bf2i #(.W(20), .D(4)) u_stage5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_start  (t2_start),
    .in_re     (t2_re),
    .in_im     (t2_im),
    .out_start (s5_start),
    .out_re    (s5_re),
    .out_im    (s5_im)
  );

  sdf_bf2ii #(.W(20), .D(2), .INVERSE(1)) u_stage6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_start  (s5_start),
    .in_re     (s5_re),
    .in_im     (s5_im),
    .out_start (s6_start),
    .out_re    (s6_re),
    .out_im    (s6_im)
  );

  sdf_twiddle8 #(.W(20)) u_twiddle3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_start  (s6_start),
    .in_re     (s6_re),
    .in_im     (s6_im),
    .out_start (t3_start),
    .out_re    (t3_re),
    .out_im    (t3_im)
  );

  // FINAL RADIX-2 STAGE
  sdf_bf2i #(.W(20), .D(1)) u_stage7 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_start  (t3_start),
    .in_re     (t3_re),
    .in_im     (t3_im),
    .out_start (out_start),
    .out_re    (out_re),
    .out_im    (out_im)
  );

endmodule
