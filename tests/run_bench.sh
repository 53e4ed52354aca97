#!/bin/bash
# Builds the top-level testbench and runs its runs, in Verilator or in the team's
# four-state simulator, and prints each run's result and time.
#   tests/run_bench.sh [--four-state] [--datapaths N] [--seed N] [RUN ...]
set -uo pipefail
cd "$(dirname "$0")/.."

four_state=0
datapaths=""
seed=1
runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --four-state) four_state=1 ;;
    --datapaths) datapaths=$2; shift ;;
    --seed) seed=$2; shift ;;
    *) runs+=("$1") ;;
  esac
  shift
done
if [ ${#runs[@]} -eq 0 ]; then
  runs=(workload errors lanes dsp overrun resets reset_sweep registers trail slow_lanes numbering late_reader)
fi

# FILE LIST
work=build/tb/bench${datapaths:+_dp$datapaths}
mkdir -p "$work"
package=rtl/csirx_pkg.sv
if [ -n "$datapaths" ]; then
  package=$work/csirx_pkg.sv
  sed -E "s/(localparam int FFT_DATAPATHS *= *)[0-9]+/\1$datapaths/" rtl/csirx_pkg.sv > "$package"
  grep -q "FFT_DATAPATHS *= *$datapaths;" "$package" || { echo "cannot set FFT_DATAPATHS"; exit 1; }
fi
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
{
  echo "$package"
  ls rtl/*.sv | grep -v '^rtl/csirx_pkg.sv$'
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_64x32_c2 \
               RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
               RM_IHPSG13_2P_core_behavioral_ideal; do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
  echo tb/csirx_tb_pkg.sv
  echo tb/evreux_csirx_tb.sv
} > "$work/files.f"

# BUILD
if [ $four_state -eq 0 ]; then
  tools/sim.sh verilator-build evreux_csirx_tb "$work/files.f" "$work/obj" || exit 1
fi

# RUNS
failed=0
total=0
printf "%-14s %-6s %8s\n" run result seconds
for run in "${runs[@]}"; do
  log=$work/$run.log
  start=$(date +%s.%N)
  if [ $four_state -eq 1 ]; then
    tools/sim.sh four-state evreux_csirx_tb "$work/files.f" "$work/four_state" +test=$run +seed=$seed +period_ns=6.666 > "$log" 2>&1
  else
    tools/sim.sh verilator-run evreux_csirx_tb "$work/obj" +test=$run +seed=$seed +period_ns=6.666 > "$log" 2>&1
  fi
  status=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|^ERROR" "$log"; then
    result=pass
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf "%-14s %-6s %8.1f\n" "$run" "$result" "$seconds"
  grep -h "^FIGURE" "$log" || true
done
printf "%-14s %-6s %8.1f\n" total "$failed failed" "$total"
[ $failed -eq 0 ]
