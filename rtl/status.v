// Sticky status bits of the STATUS register.
module status (
  input        clk,
  input        rst_n,
  input        ev_in_underrun,
  input        ev_in_overrun,
  input        ev_rate_breach,
  input        ev_out_underrun,
  input        ev_out_overrun,
  input        stream_open,
  input        clr_we,
  input  [5:0] clr_bits,
  output [8:0] value
);

  reg  [5:0] sticky;          // core_reset, out_overrun, out_underrun, rate_breach, in_overrun, in_underrun
  wire [5:0] events;
  wire [5:0] clear;

  assign events = {1'b0, ev_out_overrun, ev_out_underrun, ev_rate_breach, ev_in_overrun, ev_in_underrun};
  assign clear = clr_we ? clr_bits : 6'b000000;

  // An event wins over a clear of the same bit in the same cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      sticky <= 6'b100000;
    end else begin
      sticky <= (sticky & ~clear) | events;
    end
  end

  assign value = {stream_open, 2'b00, sticky};

endmodule
