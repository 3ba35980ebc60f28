// Cranefly-CDPC tile: four engines, output buffers, read path, ring and configuration.
module cdpc_tile (
  input         clk,
  input         rst_n,
  input         ring_clk,
  input         ring_rst_n,
  input         sym_valid,
  input  [11:0] sym_x,
  input  [11:0] sym_y,
  input         take,
  input         slip,             // read only by the slip revision
  output [23:0] smp_x0,
  output [23:0] smp_x1,
  output [23:0] smp_y0,
  output [23:0] smp_y1,
  input  [7:0]  ring_in_data,
  input         ring_in_valid,
  output [7:0]  ring_out_data,
  output        ring_out_valid,
  input         scan_en,
  input         test_mode,
  input  [19:0] scan_in,
  output [19:0] scan_out
);

  // RESETS
  wire core_rst_n;
  wire ring_rst_sync_n;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_rst_ring (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // RING AND CONFIGURATION
  wire        core_ready;
  wire        ring_req;
  wire [1:0]  ring_req_op;
  wire [15:0] ring_req_addr;
  wire [31:0] ring_req_wdata;
  wire        core_req;
  wire        core_ack;
  wire        ring_ack;
  wire [31:0] ack_rdata;
  wire        ack_err;

  sync_2ff #(.WIDTH(1)) u_sync_core_ready (
    .clk   (ring_clk),
    .rst_n (ring_rst_sync_n),
    .d     (core_rst_n),
    .q     (core_ready)
  );

  ring_node u_ring (
    .ring_clk       (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .core_ready     (core_ready),
    .req            (ring_req),
    .req_op         (ring_req_op),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .ack            (ring_ack),
    .ack_rdata      (ack_rdata),
    .ack_err        (ack_err)
  );

  sync_2ff #(.WIDTH(1)) u_sync_req (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ring_req),
    .q     (core_req)
  );

  sync_2ff #(.WIDTH(1)) u_sync_ack (
    .clk   (ring_clk),
    .rst_n (ring_rst_sync_n),
    .d     (core_ack),
    .q     (ring_ack)
  );

  wire [31:0] gain_x;
  wire [31:0] gain_y;
  wire        eng_we_x;
  wire        eng_we_y;
  wire        eng_re_x;
  wire        eng_re_y;
  wire [6:0]  eng_addr;
  wire [31:0] eng_wdata;
  wire [31:0] eng_rdata_x;
  wire [31:0] eng_rdata_y;
  wire        eng_swap;
  wire        bank_x0;
  wire        bank_x1;
  wire        bank_y0;
  wire        bank_y1;
  wire        status_clr_we;
  wire [5:0]  status_clr;
  wire [8:0]  status_value;

  cfg_bridge u_bridge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .req           (core_req),
    .req_op        (ring_req_op),
    .req_addr      (ring_req_addr),
    .req_wdata     (ring_req_wdata),
    .ack           (core_ack),
    .ack_rdata     (ack_rdata),
    .ack_err       (ack_err),
    .gain_x        (gain_x),
    .gain_y        (gain_y),
    .eng_we_x      (eng_we_x),
    .eng_we_y      (eng_we_y),
    .eng_re_x      (eng_re_x),
    .eng_re_y      (eng_re_y),
    .eng_addr      (eng_addr),
    .eng_wdata     (eng_wdata),
    .eng_rdata_x   (eng_rdata_x),
    .eng_rdata_y   (eng_rdata_y),
    .eng_swap      (eng_swap),
    .eng_bank      ({bank_y1, bank_y0, bank_x1, bank_x0}),
    .status_clr_we (status_clr_we),
    .status_clr    (status_clr),
    .status_value  (status_value)
  );

  // STATUS
  wire ev_in_underrun;
  wire ev_in_overrun;
  wire ev_rate_breach;
  wire ev_out_underrun;
  wire ev_out_overrun;
  wire stream_open;

  status u_status (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ev_in_underrun  (ev_in_underrun),
    .ev_in_overrun   (ev_in_overrun),
    .ev_rate_breach  (ev_rate_breach),
    .ev_out_underrun (ev_out_underrun),
    .ev_out_overrun  (ev_out_overrun),
    .stream_open     (stream_open),
    .clr_we          (status_clr_we),
    .clr_bits        (status_clr),
    .value           (status_value)
  );

  // SYMBOL INPUT
  wire        stream_start;
  wire        draw_start;
  wire [11:0] draw_x;
  wire [11:0] draw_y;

  block_former u_former (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .sym_valid      (sym_valid),
    .sym_x          (sym_x),
    .sym_y          (sym_y),
    .draw_start     (draw_start),
    .draw_x         (draw_x),
    .draw_y         (draw_y),
    .stream_start   (stream_start),
    .stream_open    (stream_open),
    .ev_in_underrun (ev_in_underrun),
    .ev_in_overrun  (ev_in_overrun),
    .ev_rate_breach (ev_rate_breach)
  );

  wire        start_x0;
  wire        start_x1;
  wire        start_y0;
  wire        start_y1;
  wire [11:0] sym_x0;
  wire [11:0] sym_x1;
  wire [11:0] sym_y0;
  wire [11:0] sym_y1;
  wire        rst_n_x0;
  wire        rst_n_x1;
  wire        rst_n_y0;
  wire        rst_n_y1;

  engine_dealer u_dealer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .stream_start (stream_start),
    .draw_start   (draw_start),
    .draw_x       (draw_x),
    .draw_y       (draw_y),
    .x0_start     (start_x0),
    .x0_sym       (sym_x0),
    .x1_start     (start_x1),
    .x1_sym       (sym_x1),
    .y0_start     (start_y0),
    .y0_sym       (sym_y0),
    .y1_start     (start_y1),
    .y1_sym       (sym_y1),
    .x0_rst_n     (rst_n_x0),
    .x1_rst_n     (rst_n_x1),
    .y0_rst_n     (rst_n_y0),
    .y1_rst_n     (rst_n_y1)
  );

  // ENGINES
  // Chains 0 to 15 pass through the engines in the order x0, x1, y0, y1.
  wire        valid_x0;
  wire [39:0] sample_x0;

  cdpc_engine u_eng_x0 (
    .clk        (clk),
    .rst_n      (rst_n_x0),
    .blk_start  (start_x0),
    .blk_sym    (sym_x0),
    .out_valid  (valid_x0),
    .out_sample (sample_x0),
    .cfg_we     (eng_we_x),
    .cfg_re     (eng_re_x),
    .cfg_addr   (eng_addr),
    .cfg_wdata  (eng_wdata),
    .cfg_rdata  (eng_rdata_x),
    .cfg_swap   (eng_swap),
    .cfg_bank   (bank_x0),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  wire        valid_x1;
  wire [39:0] sample_x1;

  cdpc_engine u_eng_x1 (
    .clk        (clk),
    .rst_n      (rst_n_x1),
    .blk_start  (start_x1),
    .blk_sym    (sym_x1),
    .out_valid  (valid_x1),
    .out_sample (sample_x1),
    .cfg_we     (eng_we_x),
    .cfg_re     (1'b0),
    .cfg_addr   (eng_addr),
    .cfg_wdata  (eng_wdata),
    .cfg_rdata  (),
    .cfg_swap   (eng_swap),
    .cfg_bank   (bank_x1),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  wire        valid_y0;
  wire [39:0] sample_y0;

  cdpc_engine u_eng_y0 (
    .clk        (clk),
    .rst_n      (rst_n_y0),
    .blk_start  (start_y0),
    .blk_sym    (sym_y0),
    .out_valid  (valid_y0),
    .out_sample (sample_y0),
    .cfg_we     (eng_we_y),
    .cfg_re     (eng_re_y),
    .cfg_addr   (eng_addr),
    .cfg_wdata  (eng_wdata),
    .cfg_rdata  (eng_rdata_y),
    .cfg_swap   (eng_swap),
    .cfg_bank   (bank_y0),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  wire        valid_y1;
  wire [39:0] sample_y1;

  cdpc_engine u_eng_y1 (
    .clk        (clk),
    .rst_n      (rst_n_y1),
    .blk_start  (start_y1),
    .blk_sym    (sym_y1),
    .out_valid  (valid_y1),
    .out_sample (sample_y1),
    .cfg_we     (eng_we_y),
    .cfg_re     (1'b0),
    .cfg_addr   (eng_addr),
    .cfg_wdata  (eng_wdata),
    .cfg_rdata  (),
    .cfg_swap   (eng_swap),
    .cfg_bank   (bank_y1),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[19:16] = 4'd0;

  // BUFFER WRITE
  wire        we_x0_even;
  wire        we_x0_odd;
  wire        we_x1_even;
  wire        we_x1_odd;
  wire [6:0]  waddr_x0;
  wire [6:0]  waddr_x1;
  wire [63:0] wdata_x0;
  wire [63:0] wdata_x1;
  wire [7:0]  started_x;
  wire [7:0]  done_x;

  obuf_write u_obuf_x (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .stream_start   (stream_start),
    .eng0_valid     (valid_x0),
    .eng0_sample    (sample_x0),
    .eng1_valid     (valid_x1),
    .eng1_sample    (sample_x1),
    .buf0_even_we   (we_x0_even),
    .buf0_odd_we    (we_x0_odd),
    .buf0_waddr     (waddr_x0),
    .buf0_wdata     (wdata_x0),
    .buf1_even_we   (we_x1_even),
    .buf1_odd_we    (we_x1_odd),
    .buf1_waddr     (waddr_x1),
    .buf1_wdata     (wdata_x1),
    .blocks_started (started_x),
    .blocks_done    (done_x)
  );

  wire        we_y0_even;
  wire        we_y0_odd;
  wire        we_y1_even;
  wire        we_y1_odd;
  wire [6:0]  waddr_y0;
  wire [6:0]  waddr_y1;
  wire [63:0] wdata_y0;
  wire [63:0] wdata_y1;
  wire [7:0]  started_y;
  wire [7:0]  done_y;

  obuf_write u_obuf_y (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .stream_start   (stream_start),
    .eng0_valid     (valid_y0),
    .eng0_sample    (sample_y0),
    .eng1_valid     (valid_y1),
    .eng1_sample    (sample_y1),
    .buf0_even_we   (we_y0_even),
    .buf0_odd_we    (we_y0_odd),
    .buf0_waddr     (waddr_y0),
    .buf0_wdata     (wdata_y0),
    .buf1_even_we   (we_y1_even),
    .buf1_odd_we    (we_y1_odd),
    .buf1_waddr     (waddr_y1),
    .buf1_wdata     (wdata_y1),
    .blocks_started (started_y),
    .blocks_done    (done_y)
  );

  // READ SEQUENCER
  wire       re_x0;
  wire       re_x1;
  wire       re_y0;
  wire       re_y1;
  wire [6:0] raddr_x0;
  wire [6:0] raddr_x1;
  wire [6:0] raddr_y0;
  wire [6:0] raddr_y1;
  wire       word_x;
  wire       odd_x;
  wire       tail_x;
  wire       zero_x;
  wire       word_y;
  wire       odd_y;
  wire       tail_y;
  wire       zero_y;

  read_sequencer u_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .take            (take),
    .stream_start    (stream_start),
    .x_started       (started_x),
    .x_done          (done_x),
    .y_started       (started_y),
    .y_done          (done_y),
    .x_re0           (re_x0),
    .x_re1           (re_x1),
    .x_raddr0        (raddr_x0),
    .x_raddr1        (raddr_x1),
    .y_re0           (re_y0),
    .y_re1           (re_y1),
    .y_raddr0        (raddr_y0),
    .y_raddr1        (raddr_y1),
    .x_word          (word_x),
    .x_odd           (odd_x),
    .x_tail          (tail_x),
    .x_zero          (zero_x),
    .y_word          (word_y),
    .y_odd           (odd_y),
    .y_tail          (tail_y),
    .y_zero          (zero_y),
    .ev_out_underrun (ev_out_underrun),
    .ev_out_overrun  (ev_out_overrun)
  );

  // OUTPUT BUFFERS
  wire [63:0] rdata_x0_even;

  ram_2p_128x64 u_buf_x0_even (
    .clk   (clk),
    .we    (we_x0_even),
    .waddr (waddr_x0),
    .wdata (wdata_x0),
    .re    (re_x0),
    .raddr (raddr_x0),
    .rdata (rdata_x0_even)
  );

  wire [63:0] rdata_x0_odd;

  ram_2p_128x64 u_buf_x0_odd (
    .clk   (clk),
    .we    (we_x0_odd),
    .waddr (waddr_x0),
    .wdata (wdata_x0),
    .re    (re_x0),
    .raddr (raddr_x0),
    .rdata (rdata_x0_odd)
  );

  wire [63:0] rdata_x1_even;

  ram_2p_128x64 u_buf_x1_even (
    .clk   (clk),
    .we    (we_x1_even),
    .waddr (waddr_x1),
    .wdata (wdata_x1),
    .re    (re_x1),
    .raddr (raddr_x1),
    .rdata (rdata_x1_even)
  );

  wire [63:0] rdata_x1_odd;

  ram_2p_128x64 u_buf_x1_odd (
    .clk   (clk),
    .we    (we_x1_odd),
    .waddr (waddr_x1),
    .wdata (wdata_x1),
    .re    (re_x1),
    .raddr (raddr_x1),
    .rdata (rdata_x1_odd)
  );

  wire [63:0] rdata_y0_even;

  ram_2p_128x64 u_buf_y0_even (
    .clk   (clk),
    .we    (we_y0_even),
    .waddr (waddr_y0),
    .wdata (wdata_y0),
    .re    (re_y0),
    .raddr (raddr_y0),
    .rdata (rdata_y0_even)
  );

  wire [63:0] rdata_y0_odd;

  ram_2p_128x64 u_buf_y0_odd (
    .clk   (clk),
    .we    (we_y0_odd),
    .waddr (waddr_y0),
    .wdata (wdata_y0),
    .re    (re_y0),
    .raddr (raddr_y0),
    .rdata (rdata_y0_odd)
  );

  wire [63:0] rdata_y1_even;

  ram_2p_128x64 u_buf_y1_even (
    .clk   (clk),
    .we    (we_y1_even),
    .waddr (waddr_y1),
    .wdata (wdata_y1),
    .re    (re_y1),
    .raddr (raddr_y1),
    .rdata (rdata_y1_even)
  );

  wire [63:0] rdata_y1_odd;

  ram_2p_128x64 u_buf_y1_odd (
    .clk   (clk),
    .we    (we_y1_odd),
    .waddr (waddr_y1),
    .wdata (wdata_y1),
    .re    (re_y1),
    .raddr (raddr_y1),
    .rdata (rdata_y1_odd)
  );

  // OVERLAP-ADD, GAIN AND OUTPUT
  wire        product_x;
  wire [22:0] p0_re_x;
  wire [22:0] p0_im_x;
  wire [22:0] p1_re_x;
  wire [22:0] p1_im_x;

  overlap_gain u_gain_x (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .word         (word_x),
    .odd          (odd_x),
    .tail         (tail_x),
    .zero         (zero_x),
    .rdata0_even  (rdata_x0_even),
    .rdata0_odd   (rdata_x0_odd),
    .rdata1_even  (rdata_x1_even),
    .rdata1_odd   (rdata_x1_odd),
    .gain         (gain_x),
    .product_word (product_x),
    .p0_re        (p0_re_x),
    .p0_im        (p0_im_x),
    .p1_re        (p1_re_x),
    .p1_im        (p1_im_x)
  );

  out_stage u_out_x (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .product_word (product_x),
    .p0_re        (p0_re_x),
    .p0_im        (p0_im_x),
    .p1_re        (p1_re_x),
    .p1_im        (p1_im_x),
    .smp0         (smp_x0),
    .smp1         (smp_x1)
  );

  wire        product_y;
  wire [22:0] p0_re_y;
  wire [22:0] p0_im_y;
  wire [22:0] p1_re_y;
  wire [22:0] p1_im_y;

  overlap_gain u_gain_y (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .word         (word_y),
    .odd          (odd_y),
    .tail         (tail_y),
    .zero         (zero_y),
    .rdata0_even  (rdata_y0_even),
    .rdata0_odd   (rdata_y0_odd),
    .rdata1_even  (rdata_y1_even),
    .rdata1_odd   (rdata_y1_odd),
    .gain         (gain_y),
    .product_word (product_y),
    .p0_re        (p0_re_y),
    .p0_im        (p0_im_y),
    .p1_re        (p1_re_y),
    .p1_im        (p1_im_y)
  );

  out_stage u_out_y (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .product_word (product_y),
    .p0_re        (p0_re_y),
    .p0_im        (p0_im_y),
    .p1_re        (p1_re_y),
    .p1_im        (p1_im_y),
    .smp0         (smp_y0),
    .smp1         (smp_y1)
  );

endmodule
