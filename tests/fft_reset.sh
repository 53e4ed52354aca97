#!/bin/bash
# Core resets in mid-chirp of the range FFT datapath, with its output word compared against the
# frozen RTL in every cycle after the first reset. The bench must pass on the RTL and fail on
# partition mutant 28 (stage2_address_q never reset).
#   tests/fft_reset.sh [SEED]
set -uo pipefail
cd "$(dirname "$0")/.."

seed=${1:-1}
work=build/fft_reset
rm -rf "$work"
mkdir -p "$work/rtl" "$work/mutant"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# FROZEN REFERENCE
sed 's/^module csirx_fft\b/module csirx_fft_reference/' rtl/csirx_fft.sv > "$work/csirx_fft_reference.sv"
if [ "$(grep -c '^module csirx_fft_reference\b' "$work/csirx_fft_reference.sv")" != 1 ]; then
  echo "FAIL no reference copy of csirx_fft"
  exit 1
fi

# FILE LISTS
# The design under test is csirx_fft from the RTL or from the mutant. It starts from a random
# state, because under four states the mutant's address would stay unknown.
file_list() {
  printf '%s\n' "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_ideal.v" "$sram/RM_IHPSG13_2P_64x32_c2.v" \
    rtl/csirx_clock_gate.sv rtl/csirx_delay_ram.sv rtl/csirx_delay_line.sv rtl/csirx_twiddle_rom.sv \
    rtl/csirx_butterfly.sv rtl/csirx_twiddle_multiplier.sv "$1" "$work/csirx_fft_reference.sv" \
    tests/fft_reset/fft_reset_tb.sv
}
file_list rtl/csirx_fft.sv > "$work/rtl/files.f"
python3 tests/formal/mutate.py port_28 "$work/mutant/csirx_fft.sv" --same-name || exit 1
file_list "$work/mutant/csirx_fft.sv" > "$work/mutant/files.f"

# RUNS
start=$SECONDS
for name in rtl mutant; do
  log=$work/$name/run.log
  tools/sim.sh four-state-random "$seed" csirx_fft fft_reset_tb "$work/$name/files.f" "$work/$name/cache" \
    > "$log" 2>&1
  echo $? > "$work/$name/status"
  echo "$name:"
  grep '^ERROR' "$log" | head -4
  grep 'reported bins' "$log"
done

rtl_last=$(grep -x 'BENCH PASS\|BENCH FAIL' "$work/rtl/run.log" | tail -1)
mutant_last=$(grep -x 'BENCH PASS\|BENCH FAIL' "$work/mutant/run.log" | tail -1)
echo "RTL: ${rtl_last:-no verdict}, mutant 28: ${mutant_last:-no verdict}, seed $seed, $((SECONDS - start)) s ($work)"
[ "$(cat "$work/rtl/status")" = 0 ] && [ "$rtl_last" = "BENCH PASS" ] && [ "$mutant_last" = "BENCH FAIL" ]
