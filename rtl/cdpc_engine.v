// Engine partition: 64-point FFT, spectrum weighting and 128-point IFFT of one block stream.
module cdpc_engine (
  input         clk,
  input         rst_n,
  input         blk_start,
  input  [11:0] blk_sym,
  output        out_valid,
  output [39:0] out_sample,
  input         cfg_we,
  input         cfg_re,
  input  [6:0]  cfg_addr,
  input  [31:0] cfg_wdata,
  output [31:0] cfg_rdata,
  input         cfg_swap,
  output        cfg_bank,
  input         scan_en,
  input  [3:0]  scan_in,   // chains are inserted after synthesis
  output [3:0]  scan_out
);

  // CONTROL
  wire       core_rst_n;
  wire       gate_en;
  wire       block_start;
  wire       feed;
  wire       weight_read;
  wire [6:0] weight_bin;
  wire       table_swap;
  wire       block_done;

  engine_ctrl u_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .blk_start   (blk_start),
    .cfg_swap    (cfg_swap),
    .block_done  (block_done),
    .out_valid   (out_valid),
    .core_rst_n  (core_rst_n),
    .gate_en     (gate_en),
    .block_start (block_start),
    .feed        (feed),
    .weight_read (weight_read),
    .weight_bin  (weight_bin),
    .table_swap  (table_swap)
  );

  // DATA PATH CLOCK
  wire data_clk;

  clock_gate u_data_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  // SYMBOL INPUT REGISTER
  // Point 0 is sampled while the data path clock may still be stopped.
  reg [11:0] blk_sym_q;

  always @(posedge clk) begin
    blk_sym_q <= blk_sym;
  end

  // FFT FEED
  // Points are 8 * symbol, and zeros follow point 63 until the next block.
  reg        fft_in_start;
  reg [15:0] fft_in_re;
  reg [15:0] fft_in_im;

  always @(posedge data_clk) begin
    if (!core_rst_n) begin
      fft_in_start <= 1'b0;
    end else begin
      fft_in_start <= block_start;
    end
  end

  always @(posedge data_clk) begin
    if (feed) begin
      fft_in_re <= {{7{blk_sym_q[11]}}, blk_sym_q[11:6], 3'b000};
      fft_in_im <= {{7{blk_sym_q[5]}}, blk_sym_q[5:0], 3'b000};
    end else begin
      fft_in_re <= 16'd0;
      fft_in_im <= 16'd0;
    end
  end

  // FFT
  wire        fft_out_start;
  wire [15:0] fft_out_re;
  wire [15:0] fft_out_im;

  fft64 u_fft (
    .clk       (data_clk),
    .rst_n     (core_rst_n),
    .in_start  (fft_in_start),
    .in_re     (fft_in_re),
    .in_im     (fft_in_im),
    .out_start (fft_out_start),
    .out_re    (fft_out_re),
    .out_im    (fft_out_im)
  );

  // SPECTRUM REORDER
  wire [15:0] spectrum_re;
  wire [15:0] spectrum_im;

  spectrum_reorder u_reorder (
    .clk      (data_clk),
    .rst_n    (core_rst_n),
    .in_start (fft_out_start),
    .in_re    (fft_out_re),
    .in_im    (fft_out_im),
    .read_en  (weight_read),
    .read_bin (weight_bin),
    .out_re   (spectrum_re),
    .out_im   (spectrum_im)
  );

  // COEFFICIENT TABLES
  wire [15:0] coef_re;
  wire [15:0] coef_im;

  coef_bank u_coef (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cfg_we      (cfg_we),
    .cfg_re      (cfg_re),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .cfg_bank    (cfg_bank),
    .table_swap  (table_swap),
    .weight_read (weight_read),
    .weight_bin  (weight_bin),
    .coef_re     (coef_re),
    .coef_im     (coef_im)
  );

  // BIN WEIGHTING
  wire        weighted_start;
  wire [19:0] weighted_re;
  wire [19:0] weighted_im;

  bin_weight u_weight (
    .clk       (data_clk),
    .rst_n     (core_rst_n),
    .read_en   (weight_read),
    .read_bin  (weight_bin),
    .x_re      (spectrum_re),
    .x_im      (spectrum_im),
    .c_re      (coef_re),
    .c_im      (coef_im),
    .out_start (weighted_start),
    .out_re    (weighted_re),
    .out_im    (weighted_im)
  );

  // IFFT
  wire        ifft_out_start;
  wire [19:0] ifft_out_re;
  wire [19:0] ifft_out_im;

  ifft128 u_ifft (
    .clk       (data_clk),
    .rst_n     (core_rst_n),
    .in_start  (weighted_start),
    .in_re     (weighted_re),
    .in_im     (weighted_im),
    .out_start (ifft_out_start),
    .out_re    (ifft_out_re),
    .out_im    (ifft_out_im)
  );

  // OUTPUT STAGE
  engine_out u_out (
    .clk        (data_clk),
    .rst_n      (core_rst_n),
    .in_start   (ifft_out_start),
    .in_re      (ifft_out_re),
    .in_im      (ifft_out_im),
    .out_valid  (out_valid),
    .out_sample (out_sample),
    .block_done (block_done)
  );

  assign scan_out = 4'b0000;

endmodule
