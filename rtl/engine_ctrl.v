// Block sequencing, data path clock enable and coefficient table swap.
module engine_ctrl (
  input        clk,
  input        rst_n,
  input        blk_start,
  input        cfg_swap,
  output       core_rst_n,   // registered reset for the whole engine
  output       gate_en,
  output       block_start,
  output       feed,
  output       weight_read,
  output [6:0] weight_bin,
  output       table_swap
);

  // Bin 0 is read from the reorder buffer at edge c + 65 + READ_DELAY, where c
  // samples blk_start. The spectrum register, the multiplier, the IFFT and the
  // output register then bring output position 0 to the port after another
  // 3 + CMUL_LATENCY + IFFT_LATENCY edges, so READ_DELAY sets L_eng. The read
  // must also fall between c + 68 and c + 132 plus the FFT latency, to keep
  // reads and writes in different halves of the reorder buffer.
  localparam ENGINE_LATENCY = 320;
  localparam IFFT_LATENCY   = 146;
  localparam CMUL_LATENCY   = 4;
  localparam READ_DELAY     = ENGINE_LATENCY - 68 - CMUL_LATENCY - IFFT_LATENCY;
  localparam [6:0] READ_LOAD = READ_DELAY - 1;
  localparam [8:0] FLUSH_CYCLES = ENGINE_LATENCY + 127;

  // PORT REGISTERS
  reg rst_n_q;
  reg blk_start_q;
  reg cfg_swap_q;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
    blk_start_q <= blk_start;
    cfg_swap_q <= cfg_swap;
  end

  // Port requests are qualified with the registered reset, so a request
  // sampled together with the first high rst_n is taken.
  wire start = blk_start_q & rst_n_q;
  wire swap_in = cfg_swap_q & rst_n_q;

  // POINT COUNTER
  reg       feeding;
  reg [5:0] point;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      feeding <= 1'b0;
      point <= 6'd0;
    end else if (start) begin
      feeding <= 1'b1;
      point <= 6'd1;
    end else if (feeding) begin
      point <= point + 6'd1;
      if (point == 6'd63) begin
        feeding <= 1'b0;
      end
    end
  end

  wire feed_done = feeding & (point == 6'd63);

  // REORDER READ DELAY
  reg       waiting;
  reg [6:0] wait_count;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      waiting <= 1'b0;
      wait_count <= 7'd0;
    end else if (feed_done) begin
      waiting <= 1'b1;
      wait_count <= READ_LOAD;
    end else if (waiting) begin
      wait_count <= wait_count - 7'd1;
      if (wait_count == 7'd0) begin
        waiting <= 1'b0;
      end
    end
  end

  wire read_go = waiting & (wait_count == 7'd0);

  // WEIGHTING WINDOW
  reg       weighting;
  reg [6:0] bin;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      weighting <= 1'b0;
      bin <= 7'd0;
    end else if (read_go) begin
      weighting <= 1'b1;
      bin <= 7'd0;
    end else if (weighting) begin
      bin <= bin + 7'd1;
      if (bin == 7'd127) begin
        weighting <= 1'b0;
      end
    end
  end

  // TABLE SWAP
  // A swap waits for bin 0 of the next block unless nothing is being weighted.
  reg swap_pending;

  wire swap_request = swap_pending | swap_in;
  wire swap_now = swap_request & (read_go | ~weighting);

  always @(posedge clk) begin
    if (!rst_n_q) begin
      swap_pending <= 1'b0;
    end else begin
      swap_pending <= swap_request & ~swap_now;
    end
  end

  // FLUSH WINDOW
  // The gate stays open through the edge that clears out_valid after the
  // last sample of the newest block.
  reg [8:0] flush;
  reg       busy;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      flush <= 9'd0;
      busy <= 1'b0;
    end else if (start) begin
      flush <= FLUSH_CYCLES;
      busy <= 1'b1;
    end else if (busy) begin
      flush <= flush - 9'd1;
      if (flush == 9'd1) begin
        busy <= 1'b0;
      end
    end
  end

  // The gate is also open during reset so that the data path control flops
  // see the reset.
  assign gate_en = ~rst_n_q | start | busy;

  assign core_rst_n = rst_n_q;
  assign block_start = start;
  assign feed = start | (feeding & rst_n_q);
  assign weight_read = weighting;
  assign weight_bin = bin;
  assign table_swap = swap_now;

endmodule
