#!/bin/bash
# Scan shift through every chain of the placed partition and top, the top with the partition's
# netlist in each of its four places.
#   tests/scan_shift.sh [--port NETLIST] [--top NETLIST] [--only csirx_port|evreux_csirx] [--work DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

port_netlist=build/csirx_port/pnr/results/ihp-sg13g2/csirx_port/base/3_place.v
top_netlist=build/evreux_csirx/pnr/results/ihp-sg13g2/evreux_csirx/base/3_place.v
levels="csirx_port evreux_csirx"
work=build/scan/shift
while [ $# -gt 0 ]; do
  case $1 in
    --port) port_netlist=$2; shift 2 ;;
    --top) top_netlist=$2; shift 2 ;;
    --only) levels=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "usage: tests/scan_shift.sh [--port NETLIST] [--top NETLIST] [--only LEVEL] [--work DIR]"; exit 2 ;;
  esac
done
case $levels in
  "csirx_port evreux_csirx" | csirx_port | evreux_csirx) ;;
  *) echo "tests/scan_shift.sh: no level $levels"; exit 2 ;;
esac

mkdir -p "$work"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# NETLISTS
# Placement writes each netlist beside its database and the stitching's chain report. The top's
# run also reads the partition's netlist.
needed=$port_netlist
[ "$levels" = csirx_port ] || needed="$port_netlist $top_netlist"
for netlist in $needed; do
  if [ ! -s "$netlist" ]; then
    echo "FAIL no netlist $netlist (make place-top writes both levels')"
    exit 1
  fi
  if [ "${netlist%.v}.odb" -nt "$netlist" ]; then
    echo "FAIL $netlist is older than its database"
    exit 1
  fi
  if [ ! -s "$(dirname "$netlist")/scan_chains.txt" ]; then
    echo "FAIL no chain report beside $netlist"
    exit 1
  fi
done

# CLOCK TO OUTPUT
# The kit's models switch in zero time, so a register whose clock passes more cells than its
# neighbour's could take the bit that the neighbour launched on the same edge. Every register
# gets 0.1 ns from clock to Q, against clock trees of no delay.
{
  echo '(DELAYFILE'
  echo '  (SDFVERSION "3.0")'
  echo '  (TIMESCALE 1ns)'
  cat $needed | grep -o '^ *sg13g2_s\?df[a-z0-9_]*' | sort -u | while read -r cell; do
    echo "  (CELL (CELLTYPE \"$cell\") (INSTANCE *) (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q (0.1) (0.1)))))"
  done
  echo ')'
} > "$work/clock_to_q.sdf"

# LEVELS
# $1 level, $2 expected lengths from the chain reports, then the netlists
failed=0
run_level() {
  local level=$1 expected=$2
  shift 2
  local log=$work/$level.log start=$SECONDS

  if ! python3 tests/scan/trace_chains.py "$level" "$@" > "$work/$level.chains"; then
    echo "$level: FAIL, chains do not trace"
    failed=$((failed + 1))
    return
  fi
  local traced
  traced=$(awk '/^chain [0-9]+ length/ {printf "%s ", $4}' "$work/$level.chains")
  if [ "$traced" != "$expected" ]; then
    echo "$level: FAIL, traced lengths $traced against the stitching's $expected"
    failed=$((failed + 1))
    return
  fi
  local chain_end=ok
  if grep -q "synchronizer's first stage" "$work/$level.chains"; then
    grep "synchronizer's first stage" "$work/$level.chains"
    chain_end=bad
  fi

  {
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_64x32_c2 \
                 RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
                 RM_IHPSG13_2P_core_behavioral_ideal; do
      echo "$kit/sg13g2_sram/verilog/$macro.v"
    done
    printf '%s\n' "$@"
    echo tests/scan/scan_shift_driver.sv
    echo "tests/scan/${level}_scan_tb.sv"
  } > "$work/$level.f"

  local lengths
  lengths=$(awk '/^chain [0-9]+ length/ {printf "+length%s=%s ", $2, $4}' "$work/$level.chains")
  # shellcheck disable=SC2086
  tools/sim.sh netlist "${level}_scan_tb" "$work/$level.f" "$work/cache_$level" "$work/clock_to_q.sdf" \
    $lengths > "$log" 2>&1
  local status=$?
  grep '^chain [0-9]* length' "$log" | sed "s/^/$level /"
  local last
  last=$(grep -v '^\s*$' "$log" | grep -v '^\[' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "^ERROR\|BENCH FAIL" "$log" && [ $chain_end = ok ]; then
    echo "$level: pass in $((SECONDS - start)) s ($log)"
  else
    grep "^ERROR" "$log" | head -10
    echo "$level: FAIL in $((SECONDS - start)) s ($log)"
    failed=$((failed + 1))
  fi
}

report_lengths() {
  awk '{printf "%s ", $4}' "$1"
}

port_report=$(dirname "$port_netlist")/scan_chains.txt
port_expected=$(report_lengths "$port_report")
if [[ " $levels " == *" csirx_port "* ]]; then
  run_level csirx_port "$port_expected" "$port_netlist"
fi
if [[ " $levels " == *" evreux_csirx "* ]]; then
  top_report=$(dirname "$top_netlist")/scan_chains.txt
  top_expected=$(paste -d ' ' <(awk '{print $4}' "$top_report") <(awk '{print $4}' "$port_report") \
    | awk '{printf "%s ", $1 + 4 * $2}')
  run_level evreux_csirx "$top_expected" "$top_netlist" "$port_netlist"
fi
if [[ " $levels " == *" evreux_csirx "* ]] && [ -s "$work/evreux_csirx.chains" ]; then
  grep '^reset register' "$work/evreux_csirx.chains" | grep -v ' u_port[123]\.' > "$work/reset_registers.txt"
  echo "reset registers on the chains: $(grep -c ' u_port0\.' "$work/reset_registers.txt") in each partition," \
    "$(grep -vc ' u_port0\.' "$work/reset_registers.txt") of the top's own ($work/reset_registers.txt)"
fi
[ $failed -eq 0 ]
