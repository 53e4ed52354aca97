#!/bin/bash
# Control outputs of the top's RTL in four states, from an unknown start through both resets at
# their minimum length, then each reset alone.
#   tests/reset_four_state.sh [--rtl DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    *) echo "usage: tests/reset_four_state.sh [--rtl DIR]"; exit 2 ;;
  esac
done

work=build/scan/reset_four_state
mkdir -p "$work"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# FILE LIST
{
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/evreux_csirx.json \
    | sed "s|^rtl/|$rtl/|"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_64x32_c2 \
               RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
               RM_IHPSG13_2P_core_behavioral_ideal; do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
  echo tests/reset/reset_four_state_tb.sv
} > "$work/files.f"

# RUN
start=$SECONDS
log=$work/run.log
tools/sim.sh four-state reset_four_state_tb "$work/files.f" "$work/cache" > "$log" 2>&1
status=$?
grep -v '^\s*$' "$log" | grep " ns: \|samples" | head -20
last=$(grep -v '^\s*$' "$log" | grep -v '^\[' | tail -1)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "^ERROR\|BENCH FAIL" "$log"; then
  echo "reset four-state: pass in $((SECONDS - start)) s ($log)"
else
  echo "reset four-state: FAIL in $((SECONDS - start)) s ($log)"
  exit 1
fi
