// Overlap-add of the previous block's tail and complex gain for one polarization.
module overlap_gain (
  input         clk,
  input         rst_n,
  input         word,               // from the sequencer, one edge after the take
  input         odd,
  input         tail,
  input         zero,
  input  [63:0] rdata0_even,        // one edge after the word flags
  input  [63:0] rdata0_odd,
  input  [63:0] rdata1_even,
  input  [63:0] rdata1_odd,
  input  [31:0] gain,
  output        product_word,
  output [22:0] p0_re,              // round(sum * gain / 2^15), not yet clipped
  output [22:0] p0_im,
  output [22:0] p1_re,
  output [22:0] p1_im
);

  // WORD TOKEN
  reg [4:0] token;

  always @(posedge clk) begin
    if (!rst_n) begin
      token <= 5'd0;
    end else begin
      token <= {token[3:0], word};
    end
  end

  // FLAG PIPELINE
  reg odd_d1;
  reg odd_d2;
  reg tail_d1;
  reg tail_d2;
  reg zero_d1;
  reg zero_d2;

  always @(posedge clk) begin
    odd_d1 <= odd;
    odd_d2 <= odd_d1;
    tail_d1 <= tail;
    tail_d2 <= tail_d1;
    zero_d1 <= zero;
    zero_d2 <= zero_d1;
  end

  // READ DATA REGISTERS
  reg signed [19:0] e0_re;
  reg signed [19:0] e0_im;
  reg signed [19:0] o0_re;
  reg signed [19:0] o0_im;
  reg signed [19:0] e1_re;
  reg signed [19:0] e1_im;
  reg signed [19:0] o1_re;
  reg signed [19:0] o1_im;

  always @(posedge clk) begin
    e0_re <= rdata0_even[51:32];
    e0_im <= rdata0_even[19:0];
    o0_re <= rdata0_odd[51:32];
    o0_im <= rdata0_odd[19:0];
    e1_re <= rdata1_even[51:32];
    e1_im <= rdata1_even[19:0];
    o1_re <= rdata1_odd[51:32];
    o1_im <= rdata1_odd[19:0];
  end

  // LANE SELECT AND TAIL ADD
  wire signed [19:0] head_e_re = odd_d2 ? e1_re : e0_re;
  wire signed [19:0] head_e_im = odd_d2 ? e1_im : e0_im;
  wire signed [19:0] head_o_re = odd_d2 ? o1_re : o0_re;
  wire signed [19:0] head_o_im = odd_d2 ? o1_im : o0_im;
  wire signed [19:0] tail_e_re = !tail_d2 ? 20'sd0 : odd_d2 ? e0_re : e1_re;
  wire signed [19:0] tail_e_im = !tail_d2 ? 20'sd0 : odd_d2 ? e0_im : e1_im;
  wire signed [19:0] tail_o_re = !tail_d2 ? 20'sd0 : odd_d2 ? o0_re : o1_re;
  wire signed [19:0] tail_o_im = !tail_d2 ? 20'sd0 : odd_d2 ? o0_im : o1_im;

  reg signed [20:0] s0_re;
  reg signed [20:0] s0_im;
  reg signed [20:0] s1_re;
  reg signed [20:0] s1_im;

  // An early take is zeroed here, which gives a zero sample after the gain.
  always @(posedge clk) begin
    if (zero_d2) begin
      s0_re <= 21'sd0;
      s0_im <= 21'sd0;
      s1_re <= 21'sd0;
      s1_im <= 21'sd0;
    end else begin
      s0_re <= head_e_re + tail_e_re;
      s0_im <= head_e_im + tail_e_im;
      s1_re <= head_o_re + tail_o_re;
      s1_im <= head_o_im + tail_o_im;
    end
  end

  // GAIN REGISTERS
  // The gain is held as radix-4 Booth digits (one, two, negative), so the
  // product stage starts from decoded selects.
  reg [7:0] re_one;
  reg [7:0] re_two;
  reg [7:0] re_neg;
  reg [7:0] im_one;
  reg [7:0] im_two;
  reg [7:0] im_neg;

  wire [16:0] g_re_x = {gain[31:16], 1'b0};
  wire [16:0] g_im_x = {gain[15:0], 1'b0};

  genvar n;
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : recode
      always @(posedge clk) begin
        re_one[k] <= g_re_x[2*k+1] ^ g_re_x[2*k];
        re_two[k] <= (g_re_x[2*k+2] & ~g_re_x[2*k+1] & ~g_re_x[2*k]) | (~g_re_x[2*k+2] & g_re_x[2*k+1] & g_re_x[2*k]);
        re_neg[k] <= g_re_x[2*k+2];
        im_one[k] <= g_im_x[2*k+1] ^ g_im_x[2*k];
        im_two[k] <= (g_im_x[2*k+2] & ~g_im_x[2*k+1] & ~g_im_x[2*k]) | (~g_im_x[2*k+2] & g_im_x[2*k+1] & g_im_x[2*k]);
        im_neg[k] <= g_im_x[2*k+2];
      end
    end
  endgenerate

  // BOOTH ROWS
  // Each rail sums 16 radix-4 Booth rows of 23 bits. The sign of a row is
  // inverted in place and the borrowed 2^(22+2k) of every row is paid back
  // by one constant, which keeps the rows from spanning the full 38 bits.
  localparam [37:0] SIGN_FIX = 38'h15_5580_0000;
  localparam [37:0] HALF_ROUND = 38'h00_0000_2000;

  function [37:0] booth_row;
    input        one;
    input        two;
    input        negative;
    input [20:0] multiplicand;
    input [3:0]  digit;
    reg   [22:0] magnitude;
    reg   [22:0] row;
    begin
      if (two) begin
        magnitude = {multiplicand[20], multiplicand, 1'b0};
      end else if (one) begin
        magnitude = {{2{multiplicand[20]}}, multiplicand};
      end else begin
        magnitude = 23'd0;
      end
      row = negative ? ~magnitude : magnitude;
      booth_row = {15'd0, ~row[22], row[21:0]} << (2 * digit);
    end
  endfunction

  wire [20:0] sum_re [0:1];
  wire [20:0] sum_im [0:1];

  assign sum_re[0] = s0_re;
  assign sum_im[0] = s0_im;
  assign sum_re[1] = s1_re;
  assign sum_im[1] = s1_im;

  // GAIN STAGE 1, CARRY-SAVE PRODUCTS
  // Rail 0 is I (g_re s_re - g_im s_im) and rail 1 is Q (g_im s_re +
  // g_re s_im). Rows 0-7 and 8-15 hold the two products of a rail. The +1
  // of a negative row k sits in the free low bits of row k+1, and the +1
  // of row 7 in rows 16 and 17, which also carry the rounding 2^14 as two
  // halves.
  function [75:0] compress;
    input [37:0] a;
    input [37:0] b;
    input [37:0] c;
    begin
      compress = {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
    end
  endfunction

  reg [37:0] sum_q [0:3];           // sample 2n + rail
  reg [37:0] carry_q [0:3];

  genvar r;
  generate
    for (n = 0; n < 2; n = n + 1) begin : sample
      for (r = 0; r < 2; r = r + 1) begin : rail
        wire [7:0]  one_a = (r == 0) ? re_one : im_one;
        wire [7:0]  two_a = (r == 0) ? re_two : im_two;
        wire [7:0]  neg_a = (r == 0) ? re_neg : im_neg;
        wire [7:0]  one_b = (r == 0) ? im_one : re_one;
        wire [7:0]  two_b = (r == 0) ? im_two : re_two;
        wire [7:0]  neg_b = (r == 0) ? ~im_neg : re_neg;
        wire [37:0] row [0:17];

        for (k = 0; k < 8; k = k + 1) begin : digit
          if (k == 0) begin : first
            assign row[0] = booth_row(one_a[0], two_a[0], neg_a[0], sum_re[n], 4'd0);
            assign row[8] = booth_row(one_b[0], two_b[0], neg_b[0], sum_im[n], 4'd0);
          end else begin : next
            assign row[k] = booth_row(one_a[k], two_a[k], neg_a[k], sum_re[n], k) | ({37'd0, neg_a[k-1]} << (2 * k - 2));
            assign row[k+8] = booth_row(one_b[k], two_b[k], neg_b[k], sum_im[n], k) | ({37'd0, neg_b[k-1]} << (2 * k - 2));
          end
        end

        assign row[16] = SIGN_FIX | HALF_ROUND | {23'd0, neg_a[7], 14'd0};
        assign row[17] = HALF_ROUND | {23'd0, neg_b[7], 14'd0};

        // 18 rows to 12, 8, 6, 4, 3 and 2
        wire [37:0] l1 [0:11];
        wire [37:0] l2 [0:7];
        wire [37:0] l3 [0:5];
        wire [37:0] l4 [0:3];
        wire [37:0] l5 [0:2];

        for (k = 0; k < 6; k = k + 1) begin : level1
          assign {l1[2*k], l1[2*k+1]} = compress(row[3*k], row[3*k+1], row[3*k+2]);
        end

        for (k = 0; k < 4; k = k + 1) begin : level2
          assign {l2[2*k], l2[2*k+1]} = compress(l1[3*k], l1[3*k+1], l1[3*k+2]);
        end

        for (k = 0; k < 2; k = k + 1) begin : level3
          assign {l3[2*k], l3[2*k+1]} = compress(l2[3*k], l2[3*k+1], l2[3*k+2]);
        end

        assign l3[4] = l2[6];
        assign l3[5] = l2[7];
        assign {l4[0], l4[1]} = compress(l3[0], l3[1], l3[2]);
        assign {l4[2], l4[3]} = compress(l3[3], l3[4], l3[5]);
        assign {l5[0], l5[1]} = compress(l4[0], l4[1], l4[2]);
        assign l5[2] = l4[3];

        always @(posedge clk) begin
          {sum_q[2*n+r], carry_q[2*n+r]} <= compress(l5[0], l5[1], l5[2]);
        end
      end
    end
  endgenerate

  // GAIN STAGE 2, FINAL ADD
  // The rows already hold the rounding constant, so bits 37 to 15 of the
  // total are (z + 2^14) >> 15.
  wire [37:0] z0_re = sum_q[0] + carry_q[0];
  wire [37:0] z0_im = sum_q[1] + carry_q[1];
  wire [37:0] z1_re = sum_q[2] + carry_q[2];
  wire [37:0] z1_im = sum_q[3] + carry_q[3];

  reg [22:0] r0_re;
  reg [22:0] r0_im;
  reg [22:0] r1_re;
  reg [22:0] r1_im;

  always @(posedge clk) begin
    r0_re <= z0_re[37:15];
    r0_im <= z0_im[37:15];
    r1_re <= z1_re[37:15];
    r1_im <= z1_im[37:15];
  end

  assign product_word = token[4];
  assign p0_re = r0_re;
  assign p0_im = r0_im;
  assign p1_re = r1_re;
  assign p1_im = r1_im;

endmodule
