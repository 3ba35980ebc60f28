#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

golden_file=${GOLDEN:-tests/cases/golden_trace.txt.gz}
if [ ! -s "$golden_file" ]; then
  echo "trace_match: no golden trace in $golden_file"
  exit 1
fi

# The golden trace is kept compressed; compare against its text.
# WORK and DESIGN pass to trace_record.sh, so that the slip revision is recorded in its own folder.
work=${WORK:-build/trace}
golden=$work/golden.txt
mkdir -p "$work"
case "$golden_file" in
  *.gz) gzip -dc "$golden_file" > "$golden" ;;
  *) cp "$golden_file" "$golden" ;;
esac

fresh=${1:-}
if [ -z "$fresh" ]; then
  fresh=$work/trace.txt
  scripts/trace_record.sh "$fresh"
fi
if [ ! -s "$fresh" ]; then
  echo "trace_match: no trace in $fresh"
  exit 1
fi

if cmp -s "$golden" "$fresh"; then
  echo "trace_match: $(wc -l < "$fresh") cycles match $golden"
  exit 0
fi

# First differing line: columns are cycle, resets, sym_valid, sym_x, sym_y, take and slip, smp_x0, smp_x1,
# smp_y0, smp_y1, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, scan_en and test_mode, scan_in, scan_out.
echo "trace_match: $fresh differs from $golden"
diff "$golden" "$fresh" | head -8 || true
echo "trace_match: $(diff "$golden" "$fresh" | grep -c '^<' || true) golden lines differ or are missing"
exit 1
