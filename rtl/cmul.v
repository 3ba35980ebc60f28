// Complex multiply by a Q1.14 coefficient with rounded outputs.
module cmul #(parameter AW = 16, parameter OW = 16) (
  input           clk,
  input  [AW-1:0] a_re,
  input  [AW-1:0] a_im,
  input  [15:0]   w_re,
  input  [15:0]   w_im,
  output [OW-1:0] p_re,
  output [OW-1:0] p_im
);

  localparam LATENCY = 4;
  localparam SW = AW + 17;                       // exact width of a rounded sum
  localparam XW = (OW + 14 > SW) ? OW + 14 : SW;
  localparam [SW-1:0] HALF = 8192;
  localparam [SW-1:0] SIGN_ROWS = 21845;          // 4^0 + 4^1 + ... + 4^7
  localparam [SW-1:0] OFFSET = HALF - (SIGN_ROWS << (AW + 1));

  // Radix-4 Booth row with its sign bit inverted and without its +1, both
  // of which are made up for in the constant and increment rows
  function [AW:0] booth_row;
    input [2:0]    digit;                        // negative, two, one
    input [AW-1:0] multiplicand;
    reg [AW:0]     magnitude;
    reg [AW:0]     value;
    begin
      magnitude = digit[1] ? {multiplicand, 1'b0} : (digit[0] ? {multiplicand[AW-1], multiplicand} : {(AW+1){1'b0}});
      value = digit[2] ? ~magnitude : magnitude;
      booth_row = {~value[AW], value[AW-1:0]};
    end
  endfunction

  // Radix-4 Booth digit of three coefficient bits, optionally negated
  function [2:0] booth_digit;
    input [2:0] bits;
    input       flip;
    begin
      booth_digit[0] = bits[1] ^ bits[0];
      booth_digit[1] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      booth_digit[2] = bits[2] ^ flip;
    end
  endfunction

  // INPUT REGISTERS
  reg [AW-1:0] a_re_q;
  reg [AW-1:0] a_im_q;
  reg [15:0]   w_re_q;
  reg [15:0]   w_im_q;

  always @(posedge clk) begin
    a_re_q <= a_re;
    a_im_q <= a_im;
    w_re_q <= w_re;
    w_im_q <= w_im;
  end

  // BOOTH DIGITS
  // Digits are registered ahead of the row select so that their fanout
  // buffering does not add to the carry-save stage.
  wire [16:0] w_re_x = {w_re_q, 1'b0};
  wire [16:0] w_im_x = {w_im_q, 1'b0};

  reg [AW-1:0] a_re_d;
  reg [AW-1:0] a_im_d;
  reg [23:0]   digit_re;
  reg [23:0]   digit_im;
  reg [23:0]   digit_im_neg;
  reg [7:0]    inc_re;
  reg [7:0]    inc_im;
  reg [7:0]    inc_im_neg;

  integer n;

  always @(posedge clk) begin
    a_re_d <= a_re_q;
    a_im_d <= a_im_q;
    for (n = 0; n < 8; n = n + 1) begin
      digit_re[3*n +: 3] <= booth_digit(w_re_x[2*n +: 3], 1'b0);
      digit_im[3*n +: 3] <= booth_digit(w_im_x[2*n +: 3], 1'b0);
      digit_im_neg[3*n +: 3] <= booth_digit(w_im_x[2*n +: 3], 1'b1);
      inc_re[n] <= w_re_x[2*n+2];
      inc_im[n] <= w_im_x[2*n+2];
      inc_im_neg[n] <= ~w_im_x[2*n+2];
    end
  end

  // PARTIAL PRODUCTS
  // Rows 0-7 and 8-15 carry the two products of each rail. Rows 16 and 17
  // hold the Booth +1 bits, and row 16 also the rounding and sign offset.
  wire [SW-1:0] re_row [0:17];
  wire [SW-1:0] im_row [0:17];
  wire [15:0]   re_inc_rr;
  wire [15:0]   re_inc_ii;
  wire [15:0]   im_inc_ri;
  wire [15:0]   im_inc_ir;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : row
      assign re_row[k] = {{(SW-AW-1){1'b0}}, booth_row(digit_re[3*k +: 3], a_re_d)} << (2 * k);
      assign re_row[k+8] = {{(SW-AW-1){1'b0}}, booth_row(digit_im_neg[3*k +: 3], a_im_d)} << (2 * k);
      assign im_row[k] = {{(SW-AW-1){1'b0}}, booth_row(digit_im[3*k +: 3], a_re_d)} << (2 * k);
      assign im_row[k+8] = {{(SW-AW-1){1'b0}}, booth_row(digit_re[3*k +: 3], a_im_d)} << (2 * k);
      assign re_inc_rr[2*k] = inc_re[k];
      assign re_inc_ii[2*k] = inc_im_neg[k];
      assign im_inc_ri[2*k] = inc_im[k];
      assign im_inc_ir[2*k] = inc_re[k];
      assign re_inc_rr[2*k+1] = 1'b0;
      assign re_inc_ii[2*k+1] = 1'b0;
      assign im_inc_ri[2*k+1] = 1'b0;
      assign im_inc_ir[2*k+1] = 1'b0;
    end
  endgenerate

  assign re_row[16] = OFFSET | {{(SW-16){1'b0}}, re_inc_rr};
  assign re_row[17] = {{(SW-16){1'b0}}, re_inc_ii};
  assign im_row[16] = OFFSET | {{(SW-16){1'b0}}, im_inc_ri};
  assign im_row[17] = {{(SW-16){1'b0}}, im_inc_ir};

  // CARRY-SAVE REDUCTION
  wire [2*SW-1:0] re_reduced;
  wire [2*SW-1:0] im_reduced;

  csa_18to2 #(.W(SW)) u_re_tree (
    .rows    ({re_row[17], re_row[16], re_row[15], re_row[14], re_row[13], re_row[12],
               re_row[11], re_row[10], re_row[9], re_row[8], re_row[7], re_row[6],
               re_row[5], re_row[4], re_row[3], re_row[2], re_row[1], re_row[0]}),
    .reduced (re_reduced)
  );

  csa_18to2 #(.W(SW)) u_im_tree (
    .rows    ({im_row[17], im_row[16], im_row[15], im_row[14], im_row[13], im_row[12],
               im_row[11], im_row[10], im_row[9], im_row[8], im_row[7], im_row[6],
               im_row[5], im_row[4], im_row[3], im_row[2], im_row[1], im_row[0]}),
    .reduced (im_reduced)
  );

  reg [2*SW-1:0] re_reduced_q;
  reg [2*SW-1:0] im_reduced_q;

  always @(posedge clk) begin
    re_reduced_q <= re_reduced;
    im_reduced_q <= im_reduced;
  end

  // FINAL ADD AND ROUNDING
  wire [SW-1:0] re_sum = re_reduced_q[SW-1:0];
  wire [SW-1:0] re_carry = re_reduced_q[2*SW-1:SW];
  wire [SW-1:0] im_sum = im_reduced_q[SW-1:0];
  wire [SW-1:0] im_carry = im_reduced_q[2*SW-1:SW];

  wire signed [SW-1:0] re_total = re_sum + re_carry;
  wire signed [SW-1:0] im_total = im_sum + im_carry;
  wire signed [XW-1:0] re_wide = re_total;
  wire signed [XW-1:0] im_wide = im_total;

  reg [OW-1:0] p_re_q;
  reg [OW-1:0] p_im_q;

  always @(posedge clk) begin
    p_re_q <= re_wide[OW+13:14];
    p_im_q <= im_wide[OW+13:14];
  end

  assign p_re = p_re_q;
  assign p_im = p_im_q;

endmodule
