#!/bin/bash
# Latency of the receive front end from the last lane's pin to the merged word, at 900 and
# 450 Mb/s with four byte times of skew. Extra arguments go to the bench (+limit=N).
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/tb/frontend_latency
mkdir -p "$work"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
{
  echo rtl/csirx_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/csirx_pkg.sv$' | grep -v '^rtl/evreux_csirx.sv$'
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_64x32_c2 \
               RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_2P_core_behavioral_ideal; do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
  echo tb/csirx_tb_pkg.sv
  echo tests/frontend_latency/frontend_latency_tb.sv
} > "$work/files.f"

tools/sim.sh verilator-build frontend_latency_tb "$work/files.f" "$work/obj" || exit 1
tools/sim.sh verilator-run frontend_latency_tb "$work/obj" +period_ns=6.666 "$@" | tee "$work/run.log"
grep -v '^- ' "$work/run.log" | grep -v '^\s*$' | tail -1 | grep -qx "BENCH PASS"
