#!/bin/bash
# The utilization report on small databases of the top of tests/cases/layout_reports, a
# 1,000 um square die. It must pass under the specification's 7 mm2 and fail on a tighter die
# limit and on a missing database.
set -uo pipefail
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/results"
pnr=$(make -s -f tools/tools.mk --eval 'pnr-command: ; @echo $(PNR_EXE)' pnr-command)
TEST_RESULTS="$work/results" $pnr -exit -no_init -threads 2 tests/cases/layout_reports/floorplan.tcl \
  > "$work/floorplan.log" 2>&1 || { echo "FAIL the test databases were not written"; tail -5 "$work/floorplan.log"; exit 1; }

failures=0
# expect pass|fail LINE [VARIABLE=VALUE...]: the outcome and a line that the output must hold
expect() {
  local want=$1 line=$2 got=pass
  shift 2
  make --no-print-directory -f tools/tools.mk -f flow/checks.mk utilization CHECK_REPORTS="$work/reports" \
    UTIL_LEVELS=evreux_csirx TOP_RESULTS="$work/results" "$@" > "$work/make.log" 2>&1 || got=fail
  if [ $got = "$want" ] && grep -qF -- "$line" "$work/make.log"; then
    echo "ok   $want: $line"
  else
    echo "FAIL expected $want with '$line', got $got:"
    tail -8 "$work/make.log"
    failures=$((failures + 1))
  fi
}

expect pass "die 1.0000 mm2 against 7.0 mm2"
expect pass "6_final       34          1909       1         93180"
expect fail "FAIL 6_final die 1.0000 mm2 over 0.5 mm2" MAX_DIE_MM2=0.5
rm "$work/results/3_place.odb"
expect fail "FAIL missing $work/results/3_place.odb"

[ $failures -eq 0 ] && echo "test_utilization: pass" || echo "test_utilization: $failures failed"
exit $((failures > 0))
