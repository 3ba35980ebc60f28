// Block sequencing, data path clock enable and coefficient table swap.
module engine_ctrl (
  input        clk,
  input        rst_n,
  input        blk_start,
  input        cfg_swap,
  input        block_done,   // last output position of a block leaves on the next edge
  input        out_valid,
  output       core_rst_n,   // registered reset for the whole engine
  output       gate_en,
  output       block_start,
  output       feed,
  output       weight_read,
  output [6:0] weight_bin,
  output       table_swap
);

  // Bin 0 is read from the reorder buffer at edge c + 65 + READ_DELAY, where c
  // samples blk_start. The read data register, the multiplier, the IFFT input
  // register, the IFFT and the output register then take 3 + CMUL_LATENCY +
  // IFFT_LATENCY edges, so READ_DELAY sets L_eng. With the 80-edge fft64 the
  // block's last bin is written at edge c + 147 and the same half is written
  // again from edge c + 340, so READ_DELAY must lie between 83 and 147.
  localparam ENGINE_LATENCY = 320;
  localparam CMUL_LATENCY   = 4;        // cmul
  localparam IFFT_LATENCY   = 149;      // ifft128
  localparam READ_DELAY     = ENGINE_LATENCY - 68 - CMUL_LATENCY - IFFT_LATENCY;
  localparam [6:0] READ_LOAD = READ_DELAY - 1;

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
  // Blocks in flight are counted from the start to the last output position,
  // so the gate never closes on a block that is still in the pipeline,
  // whatever its depth. At least 128 cycles between starts give at most four.
  reg [2:0] in_flight;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      in_flight <= 3'd0;
    end else if (start & ~block_done) begin
      in_flight <= in_flight + 3'd1;
    end else if (block_done & ~start) begin
      in_flight <= in_flight - 3'd1;
    end
  end

  wire busy = (in_flight != 3'd0);

  // The gate is also open during reset so that the data path control flops
  // see the reset, and while out_valid is high so that the edge after the
  // last position clears it.
  assign gate_en = ~rst_n_q | start | busy | out_valid;

  assign core_rst_n = rst_n_q;
  assign block_start = start;
  assign feed = start | (feeding & rst_n_q);
  assign weight_read = weighting;
  assign weight_bin = bin;
  assign table_swap = swap_now;

endmodule
