#!/bin/bash
# A set and a clear, and a count and a clear, meeting in one core cycle of the core registers.
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/tb/core_regs
mkdir -p "$work"
printf '%s\n' tests/formal/kit_models.sv rtl/csirx_pkg.sv rtl/csirx_clock_gate.sv rtl/csirx_event_counter.sv rtl/csirx_port_status.sv rtl/csirx_core_regs.sv \
  tests/core_regs/core_regs_tb.sv > "$work/files.f"

tools/sim.sh verilator-build core_regs_tb "$work/files.f" "$work/obj" || exit 1
tools/sim.sh verilator-run core_regs_tb "$work/obj" "$@" | tee "$work/run.log"
grep -v '^- ' "$work/run.log" | grep -v '^\s*$' | tail -1 | grep -qx "BENCH PASS"
