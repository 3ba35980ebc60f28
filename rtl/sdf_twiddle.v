// Twiddle multiply between radix-2^2 stages, indexed by position within the M-point group.
module sdf_twiddle #(parameter W = 16, parameter M = 64, parameter INVERSE = 0) (
  input          clk,
  input          rst_n,
  input          in_start,
  input  [W-1:0] in_re,
  input  [W-1:0] in_im,
  output         out_start,
  output [W-1:0] out_re,
  output [W-1:0] out_im
);

  localparam CW = (M >= 128) ? 7 : (M >= 64) ? 6 : (M >= 32) ? 5 : 4;
  localparam LATENCY = 4;                        // cmul

  // GROUP POSITION
  reg [CW-1:0] count;

  wire [CW-1:0] index = in_start ? {CW{1'b0}} : count;

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= {CW{1'b0}};
    end else begin
      count <= index + 1'b1;
    end
  end

  // TWIDDLE TABLE
  wire [15:0] w_re;
  wire [15:0] w_im;

  generate
    if (INVERSE == 0 && M == 64) begin : rom64
      twiddle_rom_fft64 u_rom (.index(index), .w_re(w_re), .w_im(w_im));
    end else if (INVERSE == 0) begin : rom16
      twiddle_rom_fft16 u_rom (.index(index), .w_re(w_re), .w_im(w_im));
    end else if (M == 128) begin : rom128
      twiddle_rom_ifft128 u_rom (.index(index), .w_re(w_re), .w_im(w_im));
    end else begin : rom32
      twiddle_rom_ifft32 u_rom (.index(index), .w_re(w_re), .w_im(w_im));
    end
  endgenerate

  // PRODUCT
  cmul #(.AW(W), .OW(W)) u_cmul (
    .clk  (clk),
    .a_re (in_re),
    .a_im (in_im),
    .w_re (w_re),
    .w_im (w_im),
    .p_re (out_re),
    .p_im (out_im)
  );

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

endmodule
