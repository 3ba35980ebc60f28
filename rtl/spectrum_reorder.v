// Spectrum reorder buffer from bit-reversed FFT bins to the natural-order extended spectrum.
module spectrum_reorder (
  input         clk,
  input         rst_n,
  input         in_start,
  input  [15:0] in_re,
  input  [15:0] in_im,
  input         read_en,
  input  [6:0]  read_bin,
  output [15:0] out_re,
  output [15:0] out_im
);

  // WRITE POSITION
  reg       writing;
  reg [5:0] position;
  reg       write_half;

  wire       write_active = in_start | writing;
  wire [5:0] write_position = in_start ? 6'd0 : position;

  always @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      position <= 6'd0;
      write_half <= 1'b0;
    end else if (in_start) begin
      writing <= 1'b1;
      position <= 6'd1;
    end else if (writing) begin
      position <= position + 6'd1;
      if (position == 6'd63) begin
        writing <= 1'b0;
        write_half <= ~write_half;
      end
    end
  end

  // WRITE REGISTER
  // FFT position j holds bin bitrev6(j), which is written at its bin index.
  reg        write_en;
  reg [6:0]  write_addr;
  reg [63:0] write_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_en <= 1'b0;
    end else begin
      write_en <= write_active;
    end
  end

  always @(posedge clk) begin
    write_addr <= {write_half, write_position[0], write_position[1], write_position[2],
                   write_position[3], write_position[4], write_position[5]};
    write_data <= {{16{in_re[15]}}, in_re, {16{in_im[15]}}, in_im};
  end

  // READ HALF
  // Bins 64 to 127 read the same half again, so bin m takes FFT bin m mod 64.
  reg read_half;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_half <= 1'b0;
    end else if (read_en && read_bin == 7'd127) begin
      read_half <= ~read_half;
    end
  end

  // BUFFER
  wire [63:0] read_data;

  ram_2p_128x64 u_ram (
    .clk   (clk),
    .we    (write_en),
    .waddr (write_addr),
    .wdata (write_data),
    .re    (read_en),
    .raddr ({read_half, read_bin[5:0]}),
    .rdata (read_data)
  );

  assign out_re = read_data[47:32];
  assign out_im = read_data[15:0];

endmodule
