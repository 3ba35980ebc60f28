#!/bin/bash
# Usage: scripts/top_ir.sh [--bumps TOML] TOP_ODB ENGINE_REPORT_JSON OUTPUT_DIR
set -uo pipefail
cd "$(dirname "$0")/.."

bumps=signoff/cdpc_tile.bumps.toml
while [ $# -gt 0 ]; do
  case $1 in
    --bumps) bumps=$2; shift 2 ;;
    -*) echo "top_ir: unknown option $1"; exit 2 ;;
    *) break ;;
  esac
done
[ $# -eq 3 ] || { echo "usage: $0 [--bumps TOML] TOP_ODB ENGINE_REPORT_JSON OUTPUT_DIR"; exit 2; }
database=$1
engine_report=$2
output=$3

fail() {
  echo "top_ir: FAIL, $*"
  exit 1
}

# INPUTS
for tool in openroad python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
spef=${database%.odb}.spef
for file in "$database" "$spef" "$engine_report" "$bumps"; do
  [ -s "$file" ] || fail "no $file"
done
mkdir -p "$output" || fail "cannot make $output"
rm -f "$output"/{top_ir.log,top_ir_loads.log,loads.odb,metrics.json,power.rpt,VDD*,VSS*}

# ENGINE POWER
# The engine sign-off run's power at the typical corner, with its four SRAMs taken at the 2 mW that
# the specification assumes for IR in place of their Liberty power.
engine_mw=$(python3 - "$engine_report" << 'EOF'
import json, math, sys
figures = json.load(open(sys.argv[1]))["figures"]
values = {}
for name in ("power_mw", "macro_power_mw"):
    value = figures.get(name, {}).get("value") if isinstance(figures.get(name), dict) else figures.get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        sys.exit(f"{name} is {value!r}")
    values[name] = value
engine = values["power_mw"] - values["macro_power_mw"] + 4 * 2.0
if engine <= 0:
    sys.exit(f"engine power {engine!r}")
print(engine)
EOF
) || fail "no usable figures.power_mw and macro_power_mw in $engine_report"

# VOLTAGE SOURCES
# Each bump point becomes a 2 um square source, the step between the points of one pad, at the
# rail's own voltage. Anything in the file other than the two point lists is an error.
python3 - "$bumps" "$output" << 'EOF' || fail "cannot read the bump points in $bumps"
import sys, tomllib
with open(sys.argv[1], "rb") as file:
    document = tomllib.load(file)
if set(document) != {"power"} or set(document["power"]) != {"sources"}:
    sys.exit(f"unexpected tables or keys: {document.keys()}")
sources = document["power"]["sources"]
if set(sources) != {"VDD", "VSS"}:
    sys.exit(f"sources are {sorted(sources)}, not VDD and VSS")
for net, volts in (("VDD", 0.7), ("VSS", 0.0)):
    points = sources[net]
    if not points:
        sys.exit(f"no {net} points")
    with open(f"{sys.argv[2]}/{net}.loc", "w") as loc:
        for point in points:
            if (len(point) != 3 or point[0] != "M9"
                    or not all(isinstance(value, (int, float)) and not isinstance(value, bool) for value in point[1:])):
                sys.exit(f"{net} point {point} is not [\"M9\", x, y]")
            loc.write(f"{point[1]:.3f}, {point[2]:.3f}, 2.000, {volts}\n")
    print(f"top_ir: {net} {len(points)} points from {sys.argv[1]}")
EOF

# ENGINE LOADS
start=$(date +%s)
loads_log=$output/top_ir_loads.log
INPUT=$database OUTPUT=$output/loads.odb timeout 1200 openroad -no_splash -exit scripts/top_ir_loads.tcl \
  > "$loads_log" 2>&1 || fail "the engine loads were not written; see $loads_log"
grep -qE '^\[ERROR|^Error' "$loads_log" && fail "errors in $loads_log"
[ "$(grep -c '^top_ir: u_eng_.* load at ' "$loads_log")" -eq 4 ] || fail "$loads_log does not name four engine loads"

# ANALYSIS
log=$output/top_ir.log
OUTPUT=$output INPUT=$output/loads.odb SPEF=$spef ENGINE_POWER_MW=$engine_mw VSRC_VDD=$output/VDD.loc VSRC_VSS=$output/VSS.loc \
  FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} timeout 3600 openroad -threads 2 -no_splash -metrics "$output/metrics.json" \
  -exit scripts/top_ir.tcl > "$log" 2>&1
status=$?
seconds=$(($(date +%s) - start))
[ $status -eq 0 ] || fail "openroad stopped with status $status after $seconds s; see $log"
grep -qE '^\[ERROR|^Error' "$log" && fail "errors in $log"
grep -q '^top_ir: done' "$log" || fail "$log does not reach its end"

# RESULTS
# The worst drop is the solver's worst node on each rail. Its place is that of the worst cell or
# macro pin in the voltage file, which is also held to the limit.
python3 - "$output" "$engine_mw" "$seconds" << 'EOF'
import csv, json, re, sys
output, engine_mw, seconds = sys.argv[1], float(sys.argv[2]), sys.argv[3]
volts = 0.7
limit_pct = 2.5
log = open(f"{output}/top_ir.log").read()
metrics = json.load(open(f"{output}/metrics.json"))
if metrics.get("flow__errors__count") != 0:
    sys.exit("top_ir: FAIL, the metrics count errors")

total = None
for line in open(f"{output}/power.rpt"):
    fields = line.split()
    if fields[:1] == ["Macro"] and float(fields[4]) != 0.0:
        sys.exit("top_ir: FAIL, OpenSTA gives the macros a power of their own")
    if fields[:1] == ["Total"] and len(fields) >= 5:
        total = float(fields[4])
if total is None:
    sys.exit("top_ir: FAIL, no total in power.rpt")
print(f"FIGURE top_ir_cell_power_mw {total * 1e3:.3f}")
print(f"FIGURE top_ir_engine_power_mw {engine_mw:.3f}")

status = 0
for net in ("VDD", "VSS"):
    report = re.search(rf"Net\s+: {net}\n.*?Total power\s+: (\S+) W.*?Percentage drop\s+: (\S+) %", log, re.S)
    key = f"design_powergrid__drop__worst__net:{net}__corner:default"
    if report is None or key not in metrics:
        sys.exit(f"top_ir: FAIL, no IR report for {net}")
    drop_mv = metrics[key] * 1e3

    rows = list(csv.DictReader(open(f"{output}/{net}_voltage.csv")))
    if not rows:
        sys.exit(f"top_ir: FAIL, {net}_voltage.csv is empty")
    pick = min if net == "VDD" else max
    worst = pick(rows, key=lambda row: float(row["Voltage"]))
    pin_mv = (volts - float(worst["Voltage"]) if net == "VDD" else float(worst["Voltage"])) * 1e3
    drop_mv = max(drop_mv, pin_mv)

    pct = 100 * drop_mv / (volts * 1e3)
    verdict = "PASS" if pct <= limit_pct else "FAIL"
    if verdict == "FAIL":
        status = 1
    print(f"FIGURE top_ir_drop_{net}_mv {drop_mv:.3f}")
    print(f"FIGURE top_ir_drop_{net}_pct {pct:.3f}")
    print(f"top_ir: {net} worst {drop_mv:.2f} mV ({pct:.3f}%) at {worst['Instance']} {worst['Terminal']} "
          f"({float(worst['X location']):.2f}, {float(worst['Y location']):.2f}) um on {worst['Layer']}, "
          f"{float(report.group(1)) * 1e3:.2f} mW drawn, limit {limit_pct}%: {verdict}")
print(f"top_ir: {seconds} s")
print("top_ir: PASS" if status == 0 else "top_ir: FAIL, drop over the limit")
sys.exit(status)
EOF
