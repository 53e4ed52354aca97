#!/bin/bash
# Flat timing on the small two-level netlist of tests/cases/layout_reports. It must pass as given,
# each corner on both SPEFs scaled to it, and fail on a period that the netlist misses, a
# partition exception that matches nothing, an unknown pin in the extraction, a missing input, a
# SPEF that is already scaled, a session given an unscaled SPEF and a partition routed after the
# top.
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
sed '1a// slow corner: capacitance 1.12 times csirx_port.spef' $cases/csirx_port.spef > "$work/scaled.spef"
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

# CORNER PARASITICS
# Every session reads both SPEFs with its corner's capacitance factor.
make_value() {
  make --no-print-directory -f tools/tools.mk -f flow/checks.mk -p -q 2>/dev/null | sed -n "s/^$1 := //p"
}
for corner in slow fast; do
  note=$(sed -n 2p "$work/reports/spef/csirx_port_$corner.spef")
  factor=$(make_value CAPACITANCE_FACTOR_$corner)
  if [ "$note" = "// $corner corner: capacitance $factor times csirx_port.spef" ] && \
    grep -qx "flat parasitics: top $corner corner: capacitance $factor times evreux_csirx.spef, partition ${note#// }" \
      "$work/reports/flat_timing_func_$corner.log"; then
    echo "ok   pass: the $corner sessions read both SPEFs times $factor"
  else
    echo "FAIL the $corner sessions did not read both SPEFs scaled to their corner ('$note', factor '$factor')"
    failures=$((failures + 1))
  fi
done
expect fail "already scaled (slow corner: capacitance 1.12 times csirx_port.spef)" FLAT_PORT_SPEF="$work/scaled.spef"
if FLAT_MODE=func FLAT_CORNER=fast FLAT_LIBERTY="$(make_value FLAT_LIBERTY_fast)" PORT_VERILOG="$work/csirx_port.v" \
    PORT_SPEF="$work/reports/spef/csirx_port_fast.spef" TOP_VERILOG="$work/evreux_csirx.v" TOP_SPEF="$cases/evreux_csirx.spef" \
    $(make_value PNR_EXE) -exit -no_init -threads 1 flow/scripts/flat_timing.tcl > "$work/unscaled.log" 2>&1; then
  echo "FAIL a session given an unscaled SPEF passed"
  failures=$((failures + 1))
elif grep -q "evreux_csirx.spef is not scaled to the fast corner" "$work/unscaled.log"; then
  echo "ok   fail: a session given an unscaled SPEF"
else
  echo "FAIL a session given an unscaled SPEF failed for another reason:"
  tail -3 "$work/unscaled.log"
  failures=$((failures + 1))
fi
TEST_CORE_PERIOD=0.5 expect fail "FAIL setup core_clk" FLAT_MODES=func FLAT_CORNERS=slow
expect fail "no pins match u_port0/u_lane_rx*.u_reset_sync.stage_q*/RESET_B" FLAT_PORT_VERILOG="$work/no_reset_sync.v"
expect fail "has no pin stray_cell:A" FLAT_PORT_SPEF="$work/stray_pin.spef"
expect fail "FAIL missing $work/none.spef" FLAT_TOP_SPEF="$work/none.spef"
expect fail "route the top on this partition first" FLAT_PORT_VERILOG="$work/late_port.v"

[ $failures -eq 0 ] && echo "test_flat_timing: pass" || echo "test_flat_timing: $failures failed"
exit $((failures > 0))
