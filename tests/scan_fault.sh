#!/bin/bash
# Scan shift of the placed partition with the test enable (SCE) of one clock gate tied low, for
# each gate in turn. Every such run must fail on the chains through the gate's registers, so a
# gate that scan mode does not open is seen.
#   tests/scan_fault.sh [--port NETLIST] [INSTANCE ...]
set -uo pipefail
cd "$(dirname "$0")/.."

port_netlist=build/csirx_port/pnr/results/ihp-sg13g2/csirx_port/base/3_place.v
if [ "${1:-}" = --port ]; then
  port_netlist=$2
  shift 2
fi
if [ ! -s "$port_netlist" ] || [ ! -s "$(dirname "$port_netlist")/scan_chains.txt" ]; then
  echo "FAIL no netlist or chain report at $port_netlist"
  exit 1
fi

work=build/scan/fault
rm -rf "$work"
mkdir -p "$work"

# GATES
if [ $# -gt 0 ]; then
  printf '%s\n' "$@" > "$work/gates.txt"
else
  grep -o '^ *sg13g2_slgcp_[0-9]* *\\\?[^ ]*' "$port_netlist" | awk '{print $2}' | sed 's/^\\//' > "$work/gates.txt"
fi
if [ ! -s "$work/gates.txt" ]; then
  echo "FAIL no clock gates in $port_netlist"
  exit 1
fi

passed=0
failed=0
index=0
while read -r gate; do
  index=$((index + 1))
  folder=$work/$index
  mkdir -p "$folder"
  cp "$(dirname "$port_netlist")/scan_chains.txt" "$folder/"

  # Faulted copy
  if ! python3 - "$port_netlist" "$folder/3_place.v" "$gate" <<'EOF'
import re
import sys

source, target, gate = sys.argv[1:]
text = open(source).read()
match = re.search(r"^\s*sg13g2_slgcp_\d+\s+\\?" + re.escape(gate) + r"\s*\((.*?)\);", text, re.S | re.M)
if not match:
    sys.exit(f"no gating cell {gate}")
pins, count = re.subn(r"\.SCE\s*\([^)]*\)", ".SCE(1'b0)", match.group(1))
if count != 1:
    sys.exit(f"{gate} has {count} SCE pins")
open(target, "w").write(text[:match.start(1)] + pins + text[match.end(1):])
EOF
  then
    echo "FAIL $gate: no faulted netlist"
    failed=$((failed + 1))
    continue
  fi

  # The shift must fail by mismatches, with the chains themselves intact.
  bash tests/scan_shift.sh --port "$folder/3_place.v" --only csirx_port --work "$folder" > "$folder/shift.log" 2>&1
  status=$?
  chains=$(awk '/^csirx_port chain [0-9]+ length/ && $(NF-1) > 0 {printf "%s ", $3}' "$folder/shift.log")
  if [ $status -ne 0 ] && grep -q '^csirx_port: FAIL in' "$folder/shift.log" && [ -n "$chains" ] \
     && ! grep -q 'do not trace\|traced lengths' "$folder/shift.log"; then
    echo "$gate SCE low: shift fails on chains ${chains}as required"
    passed=$((passed + 1))
  else
    echo "FAIL $gate SCE low: shift did not fail on a chain ($folder/shift.log)"
    failed=$((failed + 1))
  fi
done < "$work/gates.txt"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
