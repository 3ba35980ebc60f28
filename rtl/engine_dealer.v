// Deals the blocks of a stream alternately to the two engines of each polarization.
module engine_dealer (
  input         clk,
  input         rst_n,
  input         stream_start,
  input         draw_start,
  input  [11:0] draw_x,
  input  [11:0] draw_y,
  output        x0_start,
  output [11:0] x0_sym,
  output        x1_start,
  output [11:0] x1_sym,
  output        y0_start,
  output [11:0] y0_sym,
  output        y1_start,
  output [11:0] y1_sym,
  output        x0_rst_n,
  output        x1_rst_n,
  output        y0_rst_n,
  output        y1_rst_n
);

  // ENGINE SELECT
  reg next_odd;                     // engine of the next block
  reg current_odd;                  // engine of the block being drawn

  wire target_odd = draw_start ? next_odd : current_odd;

  always @(posedge clk) begin
    if (!rst_n || stream_start) begin
      next_odd <= 1'b0;
    end else if (draw_start) begin
      next_odd <= !next_odd;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      current_odd <= 1'b0;
    end else begin
      current_odd <= target_odd;
    end
  end

  // ENGINE PORT REGISTERS
  // Each engine has its own set at its pins. The X and Y copies carry the
  // same start and reset, so they are kept apart from register merging.
  reg        x0_start_q;
  reg        x1_start_q;
  reg        y0_start_q;
  reg        y1_start_q;
  reg [11:0] x0_sym_q;
  reg [11:0] x1_sym_q;
  reg [11:0] y0_sym_q;
  reg [11:0] y1_sym_q;

  (* keep *)
  always @(posedge clk) begin
    if (!rst_n) begin
      x0_start_q <= 1'b0;
      x1_start_q <= 1'b0;
    end else begin
      x0_start_q <= draw_start && !target_odd;
      x1_start_q <= draw_start && target_odd;
    end
  end

  (* keep *)
  always @(posedge clk) begin
    if (!rst_n) begin
      y0_start_q <= 1'b0;
      y1_start_q <= 1'b0;
    end else begin
      y0_start_q <= draw_start && !target_odd;
      y1_start_q <= draw_start && target_odd;
    end
  end

  always @(posedge clk) begin
    x0_sym_q <= target_odd ? 12'd0 : draw_x;
    x1_sym_q <= target_odd ? draw_x : 12'd0;
    y0_sym_q <= target_odd ? 12'd0 : draw_y;
    y1_sym_q <= target_odd ? draw_y : 12'd0;
  end

  // ENGINE RESETS
  reg x0_rst_q;
  reg x1_rst_q;
  reg y0_rst_q;
  reg y1_rst_q;

  (* keep *)
  always @(posedge clk) begin
    x0_rst_q <= rst_n;
  end

  (* keep *)
  always @(posedge clk) begin
    x1_rst_q <= rst_n;
  end

  (* keep *)
  always @(posedge clk) begin
    y0_rst_q <= rst_n;
  end

  (* keep *)
  always @(posedge clk) begin
    y1_rst_q <= rst_n;
  end

  assign x0_start = x0_start_q;
  assign x1_start = x1_start_q;
  assign y0_start = y0_start_q;
  assign y1_start = y1_start_q;
  assign x0_sym = x0_sym_q;
  assign x1_sym = x1_sym_q;
  assign y0_sym = y0_sym_q;
  assign y1_sym = y1_sym_q;
  assign x0_rst_n = x0_rst_q;
  assign x1_rst_n = x1_rst_q;
  assign y0_rst_n = y0_rst_q;
  assign y1_rst_n = y1_rst_q;

endmodule
