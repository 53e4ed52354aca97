#!/bin/bash
# The Gray bus report on the small two-level netlist of tests/cases/layout_reports, whose lane
# has one write and one read pointer bus. It must pass at the specification's limits and fail on
# a tightened delay or skew limit and on a bus count that the netlist does not hold.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/layout_reports
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp $cases/csirx_port.v $cases/csirx_port.spef "$work/"
cp $cases/evreux_csirx.v $cases/evreux_csirx.spef "$work/"

failures=0
# expect pass|fail LINE [VARIABLE=VALUE...]: the outcome and a line that the output must hold
expect() {
  local want=$1 line=$2 got=pass
  shift 2
  make --no-print-directory -f tools/tools.mk -f flow/checks.mk gray-bus-report CHECK_REPORTS="$work/reports" \
    FLAT_PORT_VERILOG="$work/csirx_port.v" FLAT_PORT_SPEF="$work/csirx_port.spef" \
    FLAT_TOP_VERILOG="$work/evreux_csirx.v" FLAT_TOP_SPEF="$work/evreux_csirx.spef" \
    FLAT_TOP_SDC_func=$cases/evreux_csirx.func.sdc GRAY_BUS_COUNT=2 "$@" > "$work/make.log" 2>&1 || got=fail
  if [ $got = "$want" ] && grep -qF -- "$line" "$work/make.log"; then
    echo "ok   $want: $line"
  else
    echo "FAIL expected $want with '$line', got $got:"
    tail -8 "$work/make.log"
    failures=$((failures + 1))
  fi
}

expect pass "2 buses, 0 over a limit: PASS"
if grep -qx "wires:     each level's extraction with the corner's capacitance factor, in $work/reports/spef" \
    "$work/reports/gray_bus_report.txt" && \
  grep -q "^flat parasitics: top slow corner: capacitance [0-9.]* times evreux_csirx.spef, partition slow corner: " \
    "$work/reports/gray_bus_slow.log"; then
  echo "ok   the report names the corner SPEFs that its sessions read"
else
  echo "FAIL the report does not name the corner SPEFs, or its sessions did not read them"
  failures=$((failures + 1))
fi
if [ "$(grep -c '^u_port0 ' "$work/reports/gray_bus_report.txt")" != 2 ]; then
  echo "FAIL the table does not hold one row for each of the two buses"
  failures=$((failures + 1))
fi
expect fail "FAIL slow u_port0 lane 0 write delay" GRAY_MAX_DELAY=0.5
expect fail "FAIL slow u_port0 lane 0 write skew" GRAY_MAX_SKEW=0.3
expect fail "found 2 pointer buses, not 32" GRAY_BUS_COUNT=32

[ $failures -eq 0 ] && echo "test_gray_bus_report: pass" || echo "test_gray_bus_report: $failures failed"
exit $((failures > 0))
