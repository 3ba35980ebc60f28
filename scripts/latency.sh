#!/bin/bash
# Take latency and symbol-to-sample latency from the bench's port traces.
# Usage: scripts/latency.sh [--design JSON] [--work DIR] [--slip-test NAME]
# With --slip-test, the named run of the slip revision's bench is traced as well, and every take of it,
# slip takes included, must present the model's word for that take the same delay after it.
set -euo pipefail
cd "$(dirname "$0")/.."

design=designs/cdpc_tile.json
work=build/trace
slip_test=""
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --slip-test) slip_test=$2; shift 2 ;;
    *) echo "latency: unknown argument $1"; exit 2 ;;
  esac
done

# The workload run builds the bench; the isolated and slip runs reuse it.
DESIGN=$design WORK=$work scripts/trace_record.sh "$work/trace.txt"
"$work/obj/bench" +test=isolated +trace +period_ns=1.0 > "$work/isolated.log" 2>&1 || true
if ! grep -q '^BENCH PASS' "$work/isolated.log"; then
  echo "latency: the isolated run did not pass; see $work/isolated.log"
  exit 1
fi
grep '^TRACE ' "$work/isolated.log" | cut -d' ' -f2- > "$work/isolated.txt"

if [ -z "$slip_test" ]; then
  python3 scripts/latency.py --workload "$work/trace.txt" --isolated "$work/isolated.txt"
  exit
fi

# SLIP RUN
# The trace is read even when the bench fails, so that the latency check gives its own verdict on it;
# the bench's verdict is then required as well.
words=tests/cases/${slip_test}_words.hex
take_list=tests/cases/${slip_test}_take.hex
for file in "$words" "$take_list"; do
  [ -s "$file" ] || { echo "latency: FAIL, no $file"; exit 1; }
done
"$work/obj/bench" +test="$slip_test" +trace +period_ns=1.0 > "$work/$slip_test.log" 2>&1 || true
grep '^TRACE ' "$work/$slip_test.log" | cut -d' ' -f2- > "$work/$slip_test.txt" || true
status=0
python3 scripts/latency.py --workload "$work/trace.txt" --isolated "$work/isolated.txt" \
  --slips "$work/$slip_test.txt" --slip-takes "$take_list" --slip-words "$words" || status=$?
verdict=$(grep -v -e '^TRACE ' -e '^FIGURE ' -e '^- ' -e '^$' "$work/$slip_test.log" | tail -1)
if [ "$verdict" != "BENCH PASS" ]; then
  echo "latency: FAIL, the $slip_test run did not pass ($verdict); see $work/$slip_test.log"
  status=1
fi
exit $status
