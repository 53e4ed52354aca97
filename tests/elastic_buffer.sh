#!/bin/bash
# Depth, overflow pulses and high water of the elastic buffer at every read pointer position.
# The bench must pass on the RTL and fail on partition mutant 10 (bit 0 of the first stage of the
# read pointer's synchronizer stuck at 1).
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/tb/elastic_buffer
rm -rf "$work"
mkdir -p "$work/mutant"

# RTL
printf '%s\n' rtl/csirx_sync_cell.sv rtl/csirx_elastic_buffer.sv tests/elastic_buffer/elastic_buffer_tb.sv > "$work/rtl.f"
tools/sim.sh verilator-build elastic_buffer_tb "$work/rtl.f" "$work/rtl" || exit 1
tools/sim.sh verilator-run elastic_buffer_tb "$work/rtl" > "$work/rtl.log"
grep -c '^ERROR' "$work/rtl.log" | xargs echo "RTL errors:"
grep '^ERROR' "$work/rtl.log" | head -5
rtl_last=$(grep -v '^- ' "$work/rtl.log" | grep -v '^\s*$' | tail -1)

# MUTANT
python3 tests/formal/mutate.py port_10 "$work/mutant/csirx_sync_cell_mutant.sv" || exit 1
python3 tests/formal/mutate.py port_10_buffer "$work/mutant/csirx_elastic_buffer.sv" --same-name || exit 1
printf '%s\n' rtl/csirx_sync_cell.sv "$work/mutant/csirx_sync_cell_mutant.sv" "$work/mutant/csirx_elastic_buffer.sv" \
  tests/elastic_buffer/elastic_buffer_tb.sv > "$work/mutant.f"
tools/sim.sh verilator-build elastic_buffer_tb "$work/mutant.f" "$work/mutant/obj" || exit 1
tools/sim.sh verilator-run elastic_buffer_tb "$work/mutant/obj" > "$work/mutant.log"
grep -c '^ERROR' "$work/mutant.log" | xargs echo "mutant 10 errors:"
grep '^ERROR' "$work/mutant.log" | head -5
mutant_last=$(grep -v '^- ' "$work/mutant.log" | grep -v '^\s*$' | tail -1)

echo "RTL: $rtl_last, mutant 10: $mutant_last"
[ "$rtl_last" = "BENCH PASS" ] && [ "$mutant_last" = "BENCH FAIL" ]
