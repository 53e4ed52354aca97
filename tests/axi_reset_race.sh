#!/bin/bash
# The AXI slave across a core reset or an AXI reset that falls just before an axi_clk edge, with the
# master seeing the slave 1.0 ns late and each assignment of the slave delayed by 0.3 ns in turn.
#   tests/axi_reset_race.sh [--rtl DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=${2:?--rtl takes a folder}; rtl=${rtl%/}; shift 2 ;;
    *) echo "tests/axi_reset_race.sh: unknown argument $1 (takes --rtl DIR)" >&2; exit 2 ;;
  esac
done
for module in csirx_pkg csirx_axi_regs evreux_csirx; do
  if [ ! -f "$rtl/$module.sv" ]; then
    echo "FAIL no $module.sv in $rtl"
    exit 1
  fi
done

work=build/tb/axi_reset_race
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# DELAYED COPY OF THE AXI SLAVE
# Every continuous assignment of csirx_axi_regs gets a 0.3 ns variant that the bench selects
# at run time. The copy must hold aw_fire, w_fire and issue, the terms whose skew against the
# AXI reset the bench reproduces.
python3 tests/axi_reset_race/delay_copy.py "$rtl/csirx_axi_regs.sv" "$work/csirx_axi_regs.sv" \
  "$work/axi_reset_race_assigns.sv" 0.3 || { echo "FAIL no delayed copy of csirx_axi_regs"; exit 1; }

# FILE LIST
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
{
  echo "$rtl/csirx_pkg.sv"
  ls "$rtl"/*.sv | grep -v -e '/csirx_pkg\.sv$' -e '/csirx_axi_regs\.sv$'
  echo "$work/csirx_axi_regs.sv"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_64x32_c2 \
               RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
               RM_IHPSG13_2P_core_behavioral_ideal; do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
  echo tb/csirx_tb_pkg.sv
  echo "$work/axi_reset_race_assigns.sv"
  echo tests/axi_reset_race/axi_reset_race_tb.sv
} > "$work/files.f"

# BUILD
tools/sim.sh verilator-build axi_reset_race_tb "$work/files.f" "$work/obj" || { echo "FAIL build"; exit 1; }
echo "build: $((SECONDS - start)) s"

# RUNS
# The core reset cases and the AXI reset cases run side by side, one thread each.
start=$SECONDS
for run in core axi; do
  tools/sim.sh verilator-run axi_reset_race_tb "$work/obj" +run=$run > "$work/$run.log" 2>&1 &
done
wait
echo "runs: $((SECONDS - start)) s"

result=0
for run in core axi; do
  log=$work/$run.log
  grep -E '^- .*: FAIL$' "$log" | head -40
  grep -E '^(core reset at|AXI reset)' "$log"
  verdict=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  echo "$run: ${verdict:-no verdict} ($log)"
  [ "$verdict" = "BENCH PASS" ] || result=1
done
if [ $result -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $result
