// Writes the output of one polarization's two engines into their buffer macros.
module obuf_write (
  input         clk,
  input         rst_n,
  input         stream_start,
  input         eng0_valid,
  input  [39:0] eng0_sample,
  input         eng1_valid,
  input  [39:0] eng1_sample,
  output        buf0_even_we,
  output        buf0_odd_we,
  output [6:0]  buf0_waddr,
  output [63:0] buf0_wdata,
  output        buf1_even_we,
  output        buf1_odd_we,
  output [6:0]  buf1_waddr,
  output [63:0] buf1_wdata,
  output [7:0]  blocks_started,
  output [7:0]  blocks_done
);

  // CAPTURE REGISTERS
  reg        cap0_valid;
  reg        cap1_valid;
  reg [39:0] cap0_sample;
  reg [39:0] cap1_sample;

  always @(posedge clk) begin
    if (!rst_n) begin
      cap0_valid <= 1'b0;
      cap1_valid <= 1'b0;
    end else begin
      cap0_valid <= eng0_valid;
      cap1_valid <= eng1_valid;
    end
  end

  always @(posedge clk) begin
    cap0_sample <= eng0_sample;
    cap1_sample <= eng1_sample;
  end

  // OUTPUT POSITION AND HALF
  reg [6:0] position0;
  reg [6:0] position1;
  reg       half0;
  reg       half1;

  always @(posedge clk) begin
    if (!rst_n || stream_start) begin
      position0 <= 7'd0;
      half0 <= 1'b0;
    end else if (cap0_valid) begin
      position0 <= position0 + 7'd1;
      if (position0 == 7'd127) begin
        half0 <= !half0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n || stream_start) begin
      position1 <= 7'd0;
      half1 <= 1'b0;
    end else if (cap1_valid) begin
      position1 <= position1 + 7'd1;
      if (position1 == 7'd127) begin
        half1 <= !half1;
      end
    end
  end

  // Position j holds sample bitrev7(j): bit 6 of j picks the lane and the
  // reversed low six bits give the entry.
  wire [5:0] entry0 = {position0[0], position0[1], position0[2], position0[3], position0[4], position0[5]};
  wire [5:0] entry1 = {position1[0], position1[1], position1[2], position1[3], position1[4], position1[5]};

  // WRITE REGISTERS
  reg        even0_we_q;
  reg        odd0_we_q;
  reg        even1_we_q;
  reg        odd1_we_q;
  reg [6:0]  waddr0_q;
  reg [6:0]  waddr1_q;
  reg [39:0] wdata0_q;
  reg [39:0] wdata1_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      even0_we_q <= 1'b0;
      odd0_we_q <= 1'b0;
      even1_we_q <= 1'b0;
      odd1_we_q <= 1'b0;
    end else begin
      even0_we_q <= cap0_valid && !position0[6];
      odd0_we_q <= cap0_valid && position0[6];
      even1_we_q <= cap1_valid && !position1[6];
      odd1_we_q <= cap1_valid && position1[6];
    end
  end

  always @(posedge clk) begin
    waddr0_q <= {half0, entry0};
    waddr1_q <= {half1, entry1};
    wdata0_q <= cap0_sample;
    wdata1_q <= cap1_sample;
  end

  // BLOCK COUNTERS
  reg       first_wr;
  reg       last_wr;
  reg       first_done;
  reg       last_done;
  reg [7:0] started;
  reg [7:0] done;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_wr <= 1'b0;
      last_wr <= 1'b0;
      first_done <= 1'b0;
      last_done <= 1'b0;
    end else begin
      first_wr <= (cap0_valid && position0 == 7'd0) || (cap1_valid && position1 == 7'd0);
      last_wr <= (cap0_valid && position0 == 7'd127) || (cap1_valid && position1 == 7'd127);
      first_done <= first_wr;
      last_done <= last_wr;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || stream_start) begin
      started <= 8'd0;
      done <= 8'd0;
    end else begin
      if (first_done) begin
        started <= started + 8'd1;
      end
      if (last_done) begin
        done <= done + 8'd1;
      end
    end
  end

  // Macro words carry each rail sign-extended to 32 bits.
  assign buf0_even_we = even0_we_q;
  assign buf0_odd_we = odd0_we_q;
  assign buf0_waddr = waddr0_q;
  assign buf0_wdata = {{12{wdata0_q[39]}}, wdata0_q[39:20], {12{wdata0_q[19]}}, wdata0_q[19:0]};
  assign buf1_even_we = even1_we_q;
  assign buf1_odd_we = odd1_we_q;
  assign buf1_waddr = waddr1_q;
  assign buf1_wdata = {{12{wdata1_q[39]}}, wdata1_q[39:20], {12{wdata1_q[19]}}, wdata1_q[19:0]};
  assign blocks_started = started;
  assign blocks_done = done;

endmodule
