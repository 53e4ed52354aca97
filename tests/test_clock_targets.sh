#!/bin/bash
# The clock targets on the small two-level netlist of tests/cases/layout_reports. They must pass
# at the specification's limits, each corner on both SPEFs scaled to it, and fail on tightened
# limits at the slow corner, on a clock that reaches no register, on a core clock that reaches no
# SRAM and on a SPEF that cannot be scaled. Limits over at the fast corner are only reported.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/layout_reports
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp $cases/csirx_port.v $cases/csirx_port.spef "$work/"
cp $cases/evreux_csirx.v $cases/evreux_csirx.spef "$work/"
grep -v u_axi_regs $cases/evreux_csirx.v > "$work/no_axi.v"
grep -v u_sram $cases/evreux_csirx.v > "$work/no_sram.v"
sed 's/^\*C_UNIT 1 PF$/*C_UNIT 1 FF/' $cases/evreux_csirx.spef > "$work/femtofarad.spef"

failures=0
# expect pass|fail LINE [VARIABLE=VALUE...]: the outcome and a line that the output must hold
expect() {
  local want=$1 line=$2 got=pass
  shift 2
  make --no-print-directory -f tools/tools.mk -f flow/checks.mk clock-targets CHECK_REPORTS="$work/reports" \
    FLAT_PORT_VERILOG="$work/csirx_port.v" FLAT_PORT_SPEF="$work/csirx_port.spef" \
    FLAT_TOP_VERILOG="$work/evreux_csirx.v" FLAT_TOP_SPEF="$work/evreux_csirx.spef" \
    FLAT_TOP_SDC_func=$cases/evreux_csirx.func.sdc "$@" > "$work/make.log" 2>&1 || got=fail
  if [ $got = "$want" ] && grep -qF -- "$line" "$work/make.log"; then
    echo "ok   $want: $line"
  else
    echo "FAIL expected $want with '$line', got $got:"
    tail -8 "$work/make.log"
    failures=$((failures + 1))
  fi
}

expect pass "clock_targets fast: PASS"
for corner in slow fast; do
  if grep -q "^flat parasitics: top $corner corner: capacitance [0-9.]* times evreux_csirx.spef, partition $corner corner: " \
    "$work/reports/clock_targets_$corner.log"; then
    echo "ok   pass: the $corner session reads both SPEFs scaled to its corner"
  else
    echo "FAIL the $corner session did not read both SPEFs scaled to its corner"
    failures=$((failures + 1))
  fi
done
expect fail "FAIL cannot scale $work/femtofarad.spef to the slow corner" FLAT_TOP_SPEF="$work/femtofarad.spef"
expect fail "FAIL core_clk insertion" CORE_MAX_INSERTION=0.2
expect fail "FAIL core_clk skew" CORE_MAX_SKEW=0.1
expect fail "FAIL phy0_lane0_byte_clk insertion" BYTE_MAX_INSERTION=0.1
expect pass "clock_targets fast: PASS" CORE_MAX_INSERTION=0.01 FLAT_CORNERS=fast
expect fail "FAIL axi_clk reaches no register or SRAM" FLAT_TOP_VERILOG="$work/no_axi.v"
expect fail "FAIL core_clk reaches no SRAM clock pin" FLAT_TOP_VERILOG="$work/no_sram.v"

[ $failures -eq 0 ] && echo "test_clock_targets: pass" || echo "test_clock_targets: $failures failed"
exit $((failures > 0))
