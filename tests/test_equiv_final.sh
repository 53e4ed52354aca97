#!/bin/bash
# The proof of a routed netlist with scan chains against its RTL, on one register: the netlist as
# stitched passes, and one with an inverted output fails.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/equiv_final
work=build/unit/equiv_final
rm -rf "$work"
mkdir -p "$work/stages"
status=0

# $1 netlist, $2 expected outcome (pass or fail)
prove() {
  local netlist=$1 expected=$2 name
  name=$(basename "$netlist" .v)
  local rule='case: ; $(call prove_routed_equivalence,scan_case,'"$netlist"','"$work"'/stages,$(STDCELL_SLOW_LIB),'"$cases"'/scan_case.sv,clk,'"$work/$name"',,scan_out,)'
  local result=pass
  make --no-print-directory -f tools/tools.mk --eval "$rule" case > "$work/$name.log" 2>&1 || result=fail
  if [ $result = "$expected" ]; then
    echo "pass equiv_final $name ($result as expected)"
  else
    echo "FAIL equiv_final $name: $result, expected $expected"
    tail -5 "$work/$name.log" | sed 's/^/  | /'
    status=1
  fi
}

prove $cases/good.v pass
prove $cases/bad.v fail
exit $status
