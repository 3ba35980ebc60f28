#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

output=${1:-build/trace/trace.txt}
work=build/trace
mkdir -p "$work" "$(dirname "$output")"

# BUILD
# The macro models and the kit's clock-gate cell come from outside the design's file list, as in sign-off.
files=$(python3 -c 'import json; d = json.load(open("designs/cdpc_tile.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
  -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique -j 4 \
  --Mdir "$work/obj" --top-module cdpc_tb -o bench \
  rtl/models/*.v "$cells" $files > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

# RUN
"$work/obj/bench" +test=workload +trace +period_ns=1.0 > "$work/run.log" 2>&1 || true
verdict=$(grep -v -e '^TRACE ' -e '^FIGURE ' -e '^- ' -e '^$' "$work/run.log" | tail -1)
if [ "$verdict" != "BENCH PASS" ]; then
  echo "trace_record: the workload run did not pass ($verdict); see $work/run.log"
  exit 1
fi

grep '^TRACE ' "$work/run.log" | cut -d' ' -f2- > "$output"
lines=$(wc -l < "$output")
if [ "$lines" -eq 0 ]; then
  echo "trace_record: the run printed no trace"
  exit 1
fi
echo "trace_record: $lines cycles in $output"
