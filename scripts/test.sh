#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out/logs" "$out/results"
mkdir -p "$out/logs" "$out/results"

# STEP RUNNER
# A step runs its command with output to its own log, under a time limit, and records PASS or FAIL
# with its time. A step whose prerequisites (a comma-separated list) did not pass is not run and fails.
run_step() {
  local name=$1 limit=$2 needs=$3
  shift 3
  local log=$out/logs/$name.log result start seconds prerequisite missing=""
  start=$(date +%s)
  for prerequisite in ${needs//,/ }; do
    grep -qs '^PASS' "$out/results/$prerequisite" || missing="$missing $prerequisite"
  done
  if [ -n "$missing" ]; then
    echo "not run, because$missing did not pass" > "$log"
    result=FAIL
  elif timeout --kill-after=60 "$limit" bash -c '"$@"' "$name" "$@" > "$log" 2>&1; then
    result=PASS
  else
    [ "$?" -eq 124 ] && echo "step timed out after $limit s" >> "$log"
    result=FAIL
  fi
  seconds=$(($(date +%s) - start))
  echo "$result $seconds" > "$out/results/$name"
  # One write per step, so that the two lanes' reports do not interleave.
  local report lines
  report="$result $name (${seconds} s)"
  lines=$(summary_lines "$log" "$result" | cut -c1-400 | sed 's/^/    /')
  [ -n "$lines" ] && report="$report"$'\n'"$lines"
  printf '%s\n' "$report"
}

# The lines worth showing from a log are its check items and verdicts, or the tail of a failed one.
items='^(PASS |FAIL |OPEN |SIGNOFF |verdict: |mutants left out|not run|no |floorplan_check|flow_gate| +(fail|error) )'
summary_lines() {
  if grep -qE "$items" "$1"; then
    grep -E "$items" "$1" | head -60
  elif [ "$2" = FAIL ]; then
    tail -15 "$1"
  fi
}

# SIGN-OFF VERDICTS
# PASS, OPEN and PARTIAL are accepted, FAIL and ERROR are not. A run without a verdict line fails.
judge_signoff() {
  local log=$1
  local verdict
  verdict=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -1 | cut -d' ' -f2)
  echo "verdict: ${verdict:-none}"
  case $verdict in
    PASS | OPEN | PARTIAL) return 0 ;;
    *) return 1 ;;
  esac
}

run_signoff() {
  local log
  log=$(mktemp)
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  judge_signoff "$log"
  local judged=$?
  rm -f "$log"
  [ "$status" -eq 0 ] && [ "$judged" -eq 0 ]
}

# FUNCTION
# Mutants run unless tb/mutants_off says why the bench cannot carry them yet.
function_checks=lock,design,bench,coverage,mutants
if [ -f tb/mutants_off ]; then
  function_checks=lock,design,bench,coverage
fi

function_run() {
  local level=$1
  if [ -f tb/mutants_off ]; then
    echo "mutants left out: $(head -1 tb/mutants_off)"
  fi
  run_signoff "signoff/cdpc_$level.toml" -j 4 --only "$function_checks" --out "$out/${level}_function"
}

# The slip revision's bench runs on a copy of the tree with the patches of eco/ applied.
slip_function_run() {
  make --no-print-directory eco-tree || return 1
  run_signoff signoff/cdpc_tile-eco.toml -j 4 --only lock,design,bench --out "$out/slip_function"
}

# FLOW SETTINGS
# The checks on a database run with the same settings as the flow's stages, taken from the Makefile.
flow_env() {
  make --no-print-directory -s --eval 'print-%: ; $(info $($*))@:' "print-$1_ENV" print-STAGE_ENV | tr '\n' ' '
}

openroad_with_flow() {
  local level=$1 script=$2
  shift 2
  local settings
  settings=$(flow_env "$level") || return 1
  [ -n "$settings" ] || { echo "the Makefile gives no $level settings"; return 1; }
  eval "env $settings $* openroad -threads 4 -no_splash -exit $script"
}

# DATABASE CHECKS
engine_db=build/engine/stitch.odb

flow_gate() {
  [ -s "$engine_db" ] || { echo "no $engine_db"; return 1; }
  openroad_with_flow ENGINE scripts/flow_gate.tcl INPUT=$engine_db REPORT=$out/gate/check_setup.rpt
}

floorplan() {
  [ -s "$engine_db" ] || { echo "no $engine_db"; return 1; }
  openroad_with_flow ENGINE scripts/floorplan_check.tcl INPUT=$engine_db
}

# The bad copy has the delay line mirrored and out_valid on the north edge. The check must fail on
# exactly those items.
floorplan_bad() {
  local bad=$out/floorplan_bad.odb
  rm -f "$bad"
  INPUT=$engine_db OUTPUT=$bad openroad -no_splash -exit tests/cases/floorplan_bad.tcl || return 1
  if openroad_with_flow ENGINE scripts/floorplan_check.tcl INPUT=$bad > "$out/floorplan_bad.log" 2>&1; then
    echo "floorplan_check passed a bad database"
    return 1
  fi
  grep '^FAIL ' "$out/floorplan_bad.log" | sed 's/^/expected: /'
  grep -q '^FAIL macro u_ifft/u_delay/u_macro: MY' "$out/floorplan_bad.log" &&
    grep -q '^FAIL pin sides: .*out_valid on north' "$out/floorplan_bad.log" &&
    echo "floorplan_check failed the bad database on the delay line and on out_valid"
}

# The latency script must fail on a trace whose outputs come one cycle late from edge 38000.
latency_bad() {
  python3 tests/cases/latency_late_word.py build/trace/trace.txt "$out/late_trace.txt" 38000 || return 1
  if python3 scripts/latency.py --workload "$out/late_trace.txt" --isolated build/trace/isolated.txt; then
    echo "latency passed a trace with late outputs"
    return 1
  fi
  echo "latency failed the late trace as it must"
}

early() {
  local level=$1 input=$2
  [ -s "$input" ] || { echo "no $input"; return 1; }
  run_signoff "signoff/cdpc_$level.toml" -j 4 --early "$input" --out "$out/${level}_early"
}

export out engine_db function_checks
export -f judge_signoff run_signoff function_run slip_function_run flow_env openroad_with_flow flow_gate floorplan floorplan_bad latency_bad early

# STEPS
# Two lanes run side by side: the engine's flow on 8 threads, and the checks of the RTL on 4. The
# tile's early run waits for both, since it times the engines through their placed views.
flow_lane() {
  run_step engine_flow 5400 "" make engine-place
  run_step engine_abstract 1800 engine_flow make engine-abstract
  run_step flow_gate 1800 engine_flow flow_gate
  run_step engine_early 1800 engine_flow early engine "$engine_db"
  run_step floorplan 900 engine_flow floorplan
  run_step floorplan_bad 900 engine_flow floorplan_bad
}

rtl_lane() {
  run_step model 600 "" python3 model/test_model.py
  run_step lock 300 "" signoff lock
  run_step ring_proof 900 "" scripts/ring_node_proof.sh
  run_step tile_function 3600 "" function_run tile
  run_step engine_function 3600 "" function_run engine
  run_step slip_function 3600 "" slip_function_run
  run_step trace_match 1800 "" scripts/trace_match.sh
  run_step latency 900 trace_match scripts/latency.sh
  run_step latency_bad 300 latency latency_bad
  run_step fourstate 900 "" make fourstate
  run_step tile_synth 3600 "" make tile-synth
}

started=$(date +%s)
flow_lane &
flow_pid=$!
rtl_lane
wait "$flow_pid"
run_step tile_early 1800 tile_synth,engine_abstract early tile build/tile/synth.v

# SUMMARY
passed=0
failed=0
echo
for name in model lock ring_proof tile_function engine_function slip_function trace_match latency latency_bad fourstate tile_synth \
  engine_flow engine_abstract flow_gate engine_early floorplan floorplan_bad tile_early; do
  if [ -f "$out/results/$name" ]; then
    read -r result seconds < "$out/results/$name"
  else
    result=FAIL
    seconds=0
  fi
  printf '%-16s %-4s %6s s\n' "$name" "$result" "$seconds"
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "logs in $out/logs, $(($(date +%s) - started)) s in all"
echo "$passed passed, $failed failed" | tee "$out/summary.txt"
[ "$failed" -eq 0 ]
