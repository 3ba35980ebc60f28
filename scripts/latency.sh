#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

# The workload run builds the bench; the isolated run reuses it.
scripts/trace_record.sh build/trace/trace.txt
work=build/trace
"$work/obj/bench" +test=isolated +trace +period_ns=1.0 > "$work/isolated.log" 2>&1 || true
if ! grep -q '^BENCH PASS' "$work/isolated.log"; then
  echo "latency: the isolated run did not pass; see $work/isolated.log"
  exit 1
fi
grep '^TRACE ' "$work/isolated.log" | cut -d' ' -f2- > "$work/isolated.txt"
python3 scripts/latency.py --workload "$work/trace.txt" --isolated "$work/isolated.txt"
