#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

# DESIGN names the design file (the slip revision's is written by make eco-tree), WORK the build folder
# and TEST the bench run; by default the base's workload run.
output=${1:-build/trace/trace.txt}
design=${DESIGN:-designs/cdpc_tile.json}
work=${WORK:-build/trace}
test_name=${TEST:-workload}
[ -s "$design" ] || { echo "trace_record: no design file $design"; exit 1; }
mkdir -p "$work" "$(dirname "$output")"

# BUILD
# The macro models and the kit's clock-gate cell come from outside the design's file list, as in sign-off.
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' "$design")
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
  -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j 4 \
  --Mdir "$work/obj" --top-module cdpc_tb -o bench \
  rtl/models/*.v "$cells" $files > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

# RUN
"$work/obj/bench" +test=$test_name +trace +period_ns=1.0 > "$work/run.log" 2>&1 || true
verdict=$(grep -v -e '^TRACE ' -e '^FIGURE ' -e '^- ' -e '^$' "$work/run.log" | tail -1)
if [ "$verdict" != "BENCH PASS" ]; then
  echo "trace_record: the $test_name run did not pass ($verdict); see $work/run.log"
  exit 1
fi

grep '^TRACE ' "$work/run.log" | cut -d' ' -f2- > "$output"
lines=$(wc -l < "$output")
if [ "$lines" -eq 0 ]; then
  echo "trace_record: the run printed no trace"
  exit 1
fi
echo "trace_record: $lines cycles in $output"
