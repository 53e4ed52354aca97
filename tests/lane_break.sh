#!/bin/bash
# A lane burst that breaks near the end of a chirp for an LP gap or for 2 to 4 byte clocks, swept
# at 900 and 450 Mb/s, and four byte times of skew at 80 Mb/s. The rest of a lane burst broken in a
# chirp's last bytes is also run with the next chirp at the shortest LP gap, at 80 to 95 Mb/s and
# with rx_valid low before every fall at 900, 450, 160 and 80 Mb/s, and a lane that breaks right
# after its share with a long rest while another lane holds rx_valid low. Chirps and long packets of
# every N mod 4 with rx_valid low before every fall, no lane broken, at 160 and 80 Mb/s. Extra
# arguments go to the bench (+test=, +phase_sets=, +seed=).
#   tests/lane_break.sh [--rtl DIR] [PLUSARGS...]
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=rtl
if [ "${1:-}" = "--rtl" ]; then
  rtl=${2%/}
  shift 2
fi
[ -f "$rtl/evreux_csirx.sv" ] || { echo "no RTL in $rtl"; exit 1; }

work=build/tb/lane_break
obj=$work/obj_$(echo "$rtl" | tr / _)
mkdir -p "$obj"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
{
  echo "$rtl/csirx_pkg.sv"
  ls "$rtl"/*.sv | grep -v "/csirx_pkg.sv$"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_64x32_c2 \
               RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal \
               RM_IHPSG13_2P_core_behavioral_ideal; do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
  echo tb/csirx_tb_pkg.sv
  echo tests/lane_break/lane_break_tb.sv
} > "$obj/files.f"

tools/sim.sh verilator-build lane_break_tb "$obj/files.f" "$obj" || exit 1
tools/sim.sh verilator-run lane_break_tb "$obj" "$@" | tee "$obj/run.log"
grep -v '^- ' "$obj/run.log" | grep -v '^\s*$' | tail -1 | grep -qx "BENCH PASS"
