#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/fourstate
reset=1
rtl_dir=rtl
slip=0
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --no-reset) reset=0; shift ;;
    --rtl) rtl_dir=$2; shift 2 ;;
    --slip) slip=1; shift ;;
    *) echo "usage: $0 [--work DIR] [--no-reset] [--rtl DIR] [--slip]"; exit 2 ;;
  esac
done

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work" || fail "cannot make $work"

# CLOCK GATE MODEL
# The kit's cell file does not compile in Icarus, so the one kit cell of the RTL gets this model of
# its function: a latch open while CLK is low, holding ENA or SE, and an AND with CLK.
cat > "$work/icg_model.v" << 'EOF'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# TESTBENCH
# Both resets are held for 40 core cycles, then the tile idles for 560 cycles (over the 512 that a new
# stream needs), takes one 56-symbol stream and its first two frames of words on the planned take
# schedule, and answers one ring read. Every core edge from the release on checks the sample ports
# and each engine's out_valid and cfg_bank, and every ring edge checks ring_out_valid (and the data
# while it is valid). The coefficient tables hold unity, loaded by the bench, because they are
# never reset and a ring load of 128 bins would take 32,000 cycles. The slip revision runs with --rtl
# naming its patched copy and --slip, which slips once.
cat > "$work/fourstate_tb.v" << EOF
\`timescale 1ns/1ps
module fourstate_tb;
  localparam RESET = $reset;
  localparam SLIP = $slip;
  localparam RELEASE = 40;
  localparam START = RELEASE + 560;
  localparam FIRST_TAKE = 470;
  localparam LAST = START + FIRST_TAKE + 64 + 56 + 40;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = RESET ? 1'b0 : 1'b1;
  reg ring_rst_n = RESET ? 1'b0 : 1'b1;
  reg sym_valid = 1'b0;
  reg [11:0] sym_x = 12'd0;
  reg [11:0] sym_y = 12'd0;
  reg take = 1'b0;
  reg slip = 1'b0;
  reg [7:0] ring_in_data = 8'd0;
  reg ring_in_valid = 1'b0;
  wire [23:0] smp_x0;
  wire [23:0] smp_x1;
  wire [23:0] smp_y0;
  wire [23:0] smp_y1;
  wire [7:0] ring_out_data;
  wire ring_out_valid;
  wire [19:0] scan_out;

  cdpc_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .sym_valid      (sym_valid),
    .sym_x          (sym_x),
    .sym_y          (sym_y),
    .take           (take),
    .slip           (slip),
    .smp_x0         (smp_x0),
    .smp_x1         (smp_x1),
    .smp_y0         (smp_y0),
    .smp_y1         (smp_y1),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  always #0.5 clk = ~clk;
  initial begin
    #0.3;
    forever #4 ring_clk = ~ring_clk;
  end

  // UNITY COEFFICIENTS
  integer bin;
  initial begin
    for (bin = 0; bin < 128; bin = bin + 1) begin
      dut.u_eng_x0.u_coef.u_table0.u_macro.mem[bin] = 64'h00004000_00000000;
      dut.u_eng_x0.u_coef.u_table1.u_macro.mem[bin] = 64'h00004000_00000000;
      dut.u_eng_x1.u_coef.u_table0.u_macro.mem[bin] = 64'h00004000_00000000;
      dut.u_eng_x1.u_coef.u_table1.u_macro.mem[bin] = 64'h00004000_00000000;
      dut.u_eng_y0.u_coef.u_table0.u_macro.mem[bin] = 64'h00004000_00000000;
      dut.u_eng_y0.u_coef.u_table1.u_macro.mem[bin] = 64'h00004000_00000000;
      dut.u_eng_y1.u_coef.u_table0.u_macro.mem[bin] = 64'h00004000_00000000;
      dut.u_eng_y1.u_coef.u_table1.u_macro.mem[bin] = 64'h00004000_00000000;
    end
  end

  // CORE STIMULUS
  // Edge n is the n-th rising edge of clk; inputs change on the falling edge before it.
  integer edge_count = 0;
  integer seed = 7;
  always @(posedge clk) edge_count <= edge_count + 1;

  always @(negedge clk) begin
    if (edge_count == RELEASE - 1) begin
      rst_n <= 1'b1;
    end
    sym_valid <= (edge_count >= START - 1) && (edge_count < START + 55);
    sym_x <= \$random(seed);
    sym_y <= \$random(seed);
    take <= (edge_count >= START + FIRST_TAKE - 1) && (edge_count < START + FIRST_TAKE + 55)
         || (edge_count >= START + FIRST_TAKE + 63) && (edge_count < START + FIRST_TAKE + 119);
    // The slip revision's run (--slip) raises slip with the take of word 10, so that the slip term and
    // its state bits are exercised too; the reader ends one word ahead.
    slip <= SLIP && (edge_count == START + FIRST_TAKE + 9);
  end

  // RING STIMULUS
  // One read of ID, addressed to this tile, ten ring cycles after the release.
  integer ring_edge = 0;
  reg [63:0] frame = 64'h00_01_0000_00000000;
  always @(posedge ring_clk) ring_edge <= ring_edge + 1;

  always @(negedge ring_clk) begin
    if (edge_count >= RELEASE - 1) begin
      ring_rst_n <= 1'b1;
    end
    ring_in_valid <= (ring_edge >= 15) && (ring_edge < 23);
    ring_in_data <= (ring_edge >= 15) && (ring_edge < 23) ? frame[8 * (22 - ring_edge) +: 8] : 8'd0;
  end

  // CHECKS
  integer core_checks = 0;
  integer ring_checks = 0;
  integer unknown = 0;
  integer valid_cycles [0:3];
  integer words = 0;
  integer nonzero_words = 0;
  integer ring_bytes = 0;
  reg [23:0] last_word = 24'd0;
  initial begin
    valid_cycles[0] = 0;
    valid_cycles[1] = 0;
    valid_cycles[2] = 0;
    valid_cycles[3] = 0;
  end

  task report_unknown(input [8*24-1:0] name, input [95:0] value);
    begin
      unknown = unknown + 1;
      if (unknown <= 10) begin
        \$display("unknown %0s = %h at %0d ns", name, value, \$time);
      end
    end
  endtask

  always @(negedge clk) begin
    if (edge_count >= RELEASE) begin
      core_checks = core_checks + 1;
      if (^smp_x0 === 1'bx) report_unknown("smp_x0", smp_x0);
      if (^smp_x1 === 1'bx) report_unknown("smp_x1", smp_x1);
      if (^smp_y0 === 1'bx) report_unknown("smp_y0", smp_y0);
      if (^smp_y1 === 1'bx) report_unknown("smp_y1", smp_y1);
      if (^dut.u_eng_x0.out_valid === 1'bx) report_unknown("u_eng_x0.out_valid", dut.u_eng_x0.out_valid);
      if (^dut.u_eng_x1.out_valid === 1'bx) report_unknown("u_eng_x1.out_valid", dut.u_eng_x1.out_valid);
      if (^dut.u_eng_y0.out_valid === 1'bx) report_unknown("u_eng_y0.out_valid", dut.u_eng_y0.out_valid);
      if (^dut.u_eng_y1.out_valid === 1'bx) report_unknown("u_eng_y1.out_valid", dut.u_eng_y1.out_valid);
      if (^dut.u_eng_x0.cfg_bank === 1'bx) report_unknown("u_eng_x0.cfg_bank", dut.u_eng_x0.cfg_bank);
      if (^dut.u_eng_x1.cfg_bank === 1'bx) report_unknown("u_eng_x1.cfg_bank", dut.u_eng_x1.cfg_bank);
      if (^dut.u_eng_y0.cfg_bank === 1'bx) report_unknown("u_eng_y0.cfg_bank", dut.u_eng_y0.cfg_bank);
      if (^dut.u_eng_y1.cfg_bank === 1'bx) report_unknown("u_eng_y1.cfg_bank", dut.u_eng_y1.cfg_bank);
      valid_cycles[0] = valid_cycles[0] + (dut.u_eng_x0.out_valid === 1'b1);
      valid_cycles[1] = valid_cycles[1] + (dut.u_eng_x1.out_valid === 1'b1);
      valid_cycles[2] = valid_cycles[2] + (dut.u_eng_y0.out_valid === 1'b1);
      valid_cycles[3] = valid_cycles[3] + (dut.u_eng_y1.out_valid === 1'b1);
      if (smp_x0 !== last_word) begin
        words = words + 1;
        nonzero_words = nonzero_words + (smp_x0 != 24'd0);
        last_word = smp_x0;
      end
    end
    if (edge_count == LAST) begin
      \$display("FIGURE core_cycles_checked %0d", core_checks);
      \$display("FIGURE ring_cycles_checked %0d", ring_checks);
      \$display("FIGURE unknown_samples %0d", unknown);
      \$display("FIGURE out_valid_cycles %0d %0d %0d %0d", valid_cycles[0], valid_cycles[1], valid_cycles[2], valid_cycles[3]);
      \$display("FIGURE smp_x0_changes %0d", words);
      \$display("FIGURE ring_bytes_out %0d", ring_bytes);
      if (unknown != 0) begin
        \$display("FOURSTATE FAIL: %0d unknown control samples after reset", unknown);
      end else if (valid_cycles[0] == 0 || valid_cycles[1] == 0 || valid_cycles[2] == 0 || valid_cycles[3] == 0 || nonzero_words == 0 || ring_bytes != 8) begin
        \$display("FOURSTATE FAIL: the stream or the ring read did not get through");
      end else begin
        \$display("FOURSTATE PASS");
      end
      \$finish;
    end
  end

  always @(negedge ring_clk) begin
    if (edge_count >= RELEASE) begin
      ring_checks = ring_checks + 1;
      if (^ring_out_valid === 1'bx) report_unknown("ring_out_valid", ring_out_valid);
      if (ring_out_valid === 1'b1) begin
        ring_bytes = ring_bytes + 1;
        if (^ring_out_data === 1'bx) report_unknown("ring_out_data", ring_out_data);
      end
    end
  end
endmodule
EOF

# RUN
rtl=$(python3 flow/rtl_files.py cdpc_tile "$rtl_dir") || fail "the RTL file list failed"
[ -n "$rtl" ] || fail "the RTL file list is empty"
iverilog -g2005 -o "$work/fourstate.vvp" -s fourstate_tb "$work/fourstate_tb.v" $rtl rtl/models/*.v \
  "$work/icg_model.v" > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "iverilog failed"; }
timeout 900 vvp -n "$work/fourstate.vvp" > "$work/simulate.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "the simulation ran past 900 s"
grep -E '^(FIGURE|unknown|FOURSTATE)' "$work/simulate.log"
[ "$status" -eq 0 ] || fail "vvp exited with $status"
[ "$(grep -c '^FOURSTATE PASS$' "$work/simulate.log")" -eq 1 ] || fail "see $work/simulate.log"
