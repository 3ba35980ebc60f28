// Twiddle multiply after the M = 8 pair of the IFFT, by constant shifts and adds.
module sdf_twiddle8 #(parameter W = 20) (
  input          clk,
  input          rst_n,
  input          in_start,
  input  [W-1:0] in_re,
  input  [W-1:0] in_im,
  output         out_start,
  output [W-1:0] out_re,
  output [W-1:0] out_im
);

  localparam LATENCY = 4;
  localparam XW = W + 1;                         // a + b and a - b
  localparam PW = XW + 15;                       // x * 16384 + 8192
  localparam [PW-1:0] HALF = 8192;

  // GROUP POSITION
  // Positions 0, 1, 2, 4 and 6 take W^0, position 3 takes W^2 = +j,
  // position 5 takes W^1 and position 7 takes W^3.
  reg [2:0] count;

  wire [2:0] index = in_start ? 3'd0 : count;

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= index + 1'b1;
    end
  end

  // INPUT REGISTERS
  reg [W-1:0] a;
  reg [W-1:0] b;
  reg [2:0]   position;

  always @(posedge clk) begin
    a <= in_re;
    b <= in_im;
    position <= index;
  end

  // OPERANDS
  // W^1 = c (1 + j) and W^3 = c (-1 + j) with c = 11585 / 16384, so
  // every rail is a single product of c with a sum or difference.
  wire [XW-1:0] a_x = {a[W-1], a};
  wire [XW-1:0] b_x = {b[W-1], b};
  wire [XW-1:0] sum = a_x + b_x;
  wire [XW-1:0] diff = a_x - b_x;
  wire [XW-1:0] sum_neg = {XW{1'b0}} - a_x - b_x;
  wire [XW-1:0] b_neg = {XW{1'b0}} - b_x;

  // The leading row is the operand times 2^13, or times 2^14 for the
  // positions that only pass or rotate their input. The other five rows
  // are zero there.
  reg [XW:0]   lead_re;
  reg [XW:0]   lead_im;
  reg [XW-1:0] keep_re;
  reg [XW-1:0] keep_im;

  always @(posedge clk) begin
    case (position)
      3'd3: begin
        lead_re <= {b_neg, 1'b0};
        lead_im <= {a_x, 1'b0};
        keep_re <= {XW{1'b0}};
        keep_im <= {XW{1'b0}};
      end
      3'd5: begin
        lead_re <= {diff[XW-1], diff};
        lead_im <= {sum[XW-1], sum};
        keep_re <= diff;
        keep_im <= sum;
      end
      3'd7: begin
        lead_re <= {sum_neg[XW-1], sum_neg};
        lead_im <= {diff[XW-1], diff};
        keep_re <= sum_neg;
        keep_im <= diff;
      end
      default: begin
        lead_re <= {a_x, 1'b0};
        lead_im <= {b_x, 1'b0};
        keep_re <= {XW{1'b0}};
        keep_im <= {XW{1'b0}};
      end
    endcase
  end

  // CONSTANT PRODUCT
  // 11585 = 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 2^0
  wire [PW-1:0] re_lead = {{(PW-XW-14){lead_re[XW]}}, lead_re, 13'd0};
  wire [PW-1:0] im_lead = {{(PW-XW-14){lead_im[XW]}}, lead_im, 13'd0};
  wire [PW-1:0] re_keep = {{(PW-XW){keep_re[XW-1]}}, keep_re};
  wire [PW-1:0] im_keep = {{(PW-XW){keep_im[XW-1]}}, keep_im};

  wire [PW-1:0] re_reduced;
  wire [PW-1:0] re_carry;
  wire [PW-1:0] im_reduced;
  wire [PW-1:0] im_carry;

  csa_7to2 #(.W(PW)) u_re_tree (
    .rows  ({HALF, re_keep, re_keep << 6, re_keep << 8, re_keep << 10, re_keep << 11, re_lead}),
    .sum   (re_reduced),
    .carry (re_carry)
  );

  csa_7to2 #(.W(PW)) u_im_tree (
    .rows  ({HALF, im_keep, im_keep << 6, im_keep << 8, im_keep << 10, im_keep << 11, im_lead}),
    .sum   (im_reduced),
    .carry (im_carry)
  );

  reg [PW-1:0] re_sum_q;
  reg [PW-1:0] re_carry_q;
  reg [PW-1:0] im_sum_q;
  reg [PW-1:0] im_carry_q;

  always @(posedge clk) begin
    re_sum_q <= re_reduced;
    re_carry_q <= re_carry;
    im_sum_q <= im_reduced;
    im_carry_q <= im_carry;
  end

  // FINAL ADD AND ROUNDING
  wire [PW-1:0] re_total = re_sum_q + re_carry_q;
  wire [PW-1:0] im_total = im_sum_q + im_carry_q;

  reg [W-1:0] out_re_q;
  reg [W-1:0] out_im_q;

  always @(posedge clk) begin
    out_re_q <= re_total[W+13:14];
    out_im_q <= im_total[W+13:14];
  end

  // START ALIGNMENT
  reg [LATENCY-1:0] start_delay;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= {LATENCY{1'b0}};
    end else begin
      start_delay <= {start_delay[LATENCY-2:0], in_start};
    end
  end

  assign out_start = start_delay[LATENCY-1];
  assign out_re = out_re_q;
  assign out_im = out_im_q;

endmodule
