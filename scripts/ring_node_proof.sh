#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

# The ring node's surviving mutants load the frame address on the idle cycle after a frame cut at
# byte 2 or 3. Each is proved equal to the node at its ports, and a copy that never loads the address
# byte must be found different.
work=${1:-build/ring_node_proof}
rm -rf "$work"
mkdir -p "$work"
command -v sby > /dev/null || { echo "sby is missing"; exit 1; }

prove() {
  local name=$1 byte=$2 term=$3 expect=$4
  local dir=$work/$name
  mkdir -p "$dir"
  cp rtl/ring_node.v tests/cases/ring_node_proof/miter.sv tests/cases/ring_node_proof/prove.sby "$dir"
  sed -e 's/^module ring_node (/module ring_node_mutant (/' \
    -e "s/if (in_valid \& frame_mine \& (byte_index == 3'd$byte))/if ($term \& frame_mine \& (byte_index == 3'd$byte))/" \
    rtl/ring_node.v > "$dir/ring_node_mutant.v"
  if cmp -s rtl/ring_node.v "$dir/ring_node_mutant.v" || [ "$(diff rtl/ring_node.v "$dir/ring_node_mutant.v" | grep -c '^>')" -ne 2 ]; then
    echo "FAIL $name: the mutation did not apply to exactly one line"
    return 1
  fi
  local status
  (cd "$dir" && timeout 600 sby -f prove.sby > sby.log 2>&1) && status=PASS || status=FAIL
  grep -q 'DONE (PASS' "$dir/prove/status" 2>/dev/null || grep -q 'DONE (PASS' "$dir/sby.log" || status=FAIL
  if [ "$status" != "$expect" ]; then
    echo "FAIL $name: proof gave $status, expected $expect ($(tail -1 "$dir/sby.log"))"
    return 1
  fi
  echo "PASS $name: proof gave $status as expected"
}

prove byte2_idle_load 2 "1'b1" PASS
prove byte3_idle_load 3 "1'b1" PASS
prove byte3_never_loads 3 "1'b0" FAIL
