#!/bin/bash
# Flat timing of the tile with its four engines, from the sign-off runs' final netlists and parasitics.
# Usage: scripts/flat_timing.sh [--signoff DIR] [--top-run DIR] [--work DIR] [--extra-uncertainty-ps PS]
# --top-run names the top's sign-off run (the slip revision's); by default DIR/cdpc_tile of --signoff.
set -euo pipefail
cd "$(dirname "$0")/.."

signoff_dir=build/signoff
work=build/flat_timing
extra=""
top_run=""
while [ $# -gt 0 ]; do
  case "$1" in
    --signoff) signoff_dir=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --top-run) top_run=$2; shift 2 ;;
    --extra-uncertainty-ps) extra=$2; shift 2 ;;
    *) echo "flat_timing: unknown argument $1"; exit 2 ;;
  esac
done

command -v sta > /dev/null || { echo "flat_timing: FAIL, sta is not on the path"; exit 1; }
[ -n "$top_run" ] || top_run=$signoff_dir/cdpc_tile
for run in "$top_run" "$signoff_dir/cdpc_engine"; do
  test -s "$run/layout/final.v" || { echo "flat_timing: FAIL, no $run/layout/final.v"; exit 1; }
done

mkdir -p "$work"
status=0
for mode in func shift; do
  for corner in slow fast; do
    log=$work/${mode}_$corner.log
    if ! SIGNOFF_OUT=$signoff_dir TOP_RUN=$top_run SIGNOFF_MODE=$mode CORNER=$corner EXTRA_UNCERTAINTY_PS=$extra FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
        timeout 3600 sta -no_splash -exit scripts/flat_timing.tcl > "$log" 2>&1; then
      echo "flat_timing: FAIL, sta stopped in $mode at $corner; see $log"
      status=1
      continue
    fi
    for kind in setup hold; do
      line=$(grep "^FIGURE flat_${kind}_slack_${mode}_${corner}_ns " "$log" || true)
      if [ -z "$line" ]; then
        echo "flat_timing: FAIL, no $kind slack in $log"
        status=1
        continue
      fi
      slack=${line##* }
      echo "$line"
      if awk -v s="$slack" 'BEGIN { exit !(s < 0) }'; then
        echo "flat_timing: FAIL, $kind slack $slack ns in $mode at $corner"
        status=1
      fi
    done
  done
done

# LEVEL SLACK
# The sign-off runs' own figures, beside the flat ones.
python3 - "$signoff_dir/cdpc_engine" "$top_run" <<'PY'
import json, sys, pathlib
for run in sys.argv[1:]:
    level = pathlib.Path(run).name
    report = pathlib.Path(run) / "report.json"
    if not report.exists():
        print(f"level {level}: no report.json")
        continue
    figures = json.loads(report.read_text()).get("figures", {})
    for name in sorted(figures):
        if "slack" in name:
            print(f"level {level} {name} {figures[name]}")
PY

if [ $status -eq 0 ]; then
  echo "flat_timing: PASS"
fi
exit $status
