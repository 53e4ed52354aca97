#!/bin/bash
# Flat timing on the small two-level netlist of tests/cases/layout_reports. It must pass as given
# and fail on a period that the netlist misses, a partition exception that matches nothing, an
# unknown pin in the extraction, a missing input and a partition routed after the top.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/layout_reports
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# INPUTS
# The partition's files are written before the top's, as the flow leaves them.
cp $cases/csirx_port.v $cases/csirx_port.spef "$work/"
grep -v u_reset_sync $cases/csirx_port.v > "$work/no_reset_sync.v"
sed 's/^\*4 ANTENNA_1$/*4 stray_cell/' $cases/csirx_port.spef > "$work/stray_pin.spef"
cp $cases/evreux_csirx.v $cases/evreux_csirx.spef "$work/"
cp $cases/csirx_port.v "$work/late_port.v"
touch -d '+1 minute' "$work/late_port.v"

failures=0
# expect pass|fail LINE [VARIABLE=VALUE...]: the outcome and a line that the output must hold
expect() {
  local want=$1 line=$2 got=pass
  shift 2
  make --no-print-directory -f tools/tools.mk -f flow/checks.mk flat-timing CHECK_REPORTS="$work/reports" \
    FLAT_PORT_VERILOG="$work/csirx_port.v" FLAT_PORT_SPEF="$work/csirx_port.spef" \
    FLAT_TOP_VERILOG="$work/evreux_csirx.v" FLAT_TOP_SPEF="$work/evreux_csirx.spef" \
    FLAT_TOP_SDC_func=$cases/evreux_csirx.func.sdc FLAT_TOP_SDC_shift=$cases/evreux_csirx.shift.sdc \
    "$@" > "$work/make.log" 2>&1 || got=fail
  if [ $got = "$want" ] && grep -qF -- "$line" "$work/make.log"; then
    echo "ok   $want: $line"
  else
    echo "FAIL expected $want with '$line', got $got:"
    tail -8 "$work/make.log"
    failures=$((failures + 1))
  fi
}

expect pass "flat_timing shift_fast: PASS"
TEST_CORE_PERIOD=0.5 expect fail "FAIL setup core_clk" FLAT_MODES=func FLAT_CORNERS=slow
expect fail "no pins match u_port0/u_lane_rx*.u_reset_sync.stage_q*/RESET_B" FLAT_PORT_VERILOG="$work/no_reset_sync.v"
expect fail "has no pin stray_cell:A" FLAT_PORT_SPEF="$work/stray_pin.spef"
expect fail "FAIL missing $work/none.spef" FLAT_TOP_SPEF="$work/none.spef"
expect fail "route the top on this partition first" FLAT_PORT_VERILOG="$work/late_port.v"

[ $failures -eq 0 ] && echo "test_flat_timing: pass" || echo "test_flat_timing: $failures failed"
exit $((failures > 0))
