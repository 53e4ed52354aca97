#!/bin/bash
# The reset runs of the top-level testbench from random start states of the design, in the
# team's four-state simulator.
#   tests/run_random_start.sh [SEED ...]
set -uo pipefail
cd "$(dirname "$0")/.."

seeds=("$@")
if [ ${#seeds[@]} -eq 0 ]; then
  seeds=(1 2 3)
fi

# FILE LIST
# The testbench is the copy that make bench-sources patches with the release 1.4 interrupt rule.
bench=build/bench_sources
[ -s "$bench/tb/evreux_csirx_tb.sv" ] || { echo "no patched testbench in $bench: make bench-sources"; exit 1; }
work=build/tb/random_start
mkdir -p "$work"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
{
  echo rtl/csirx_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/csirx_pkg.sv$'
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_64x32_c2 \
               RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
               RM_IHPSG13_2P_core_behavioral_ideal; do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
  echo "$bench/tb/csirx_tb_pkg.sv"
  echo "$bench/tb/evreux_csirx_tb.sv"
} > "$work/files.f"

failed=0
for seed in "${seeds[@]}"; do
  for run in resets reset_sweep; do
    log=$work/$run.$seed.log
    tools/sim.sh four-state-random "$seed" evreux_csirx evreux_csirx_tb "$work/files.f" "$work/cache" \
      +test=$run +seed=$seed +period_ns=6.666 > "$log" 2>&1
    status=$?
    last=$(grep -v '^\s*$' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|^ERROR" "$log"; then
      echo "$run from random state $seed: pass"
    else
      echo "$run from random state $seed: FAIL ($log)"
      failed=$((failed + 1))
    fi
  done
done
[ $failed -eq 0 ]
