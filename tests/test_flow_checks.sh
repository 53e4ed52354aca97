#!/bin/bash
# The checks on the routed layout, on a small hand-placed design that breaks each of them.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=$PWD/tests/cases/flow_checks
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
router=$(make --no-print-directory -s -f tools/tools.mk --eval 'router: ; @echo $(PNR_EXE)' router)
wiring_check=$PWD/$(make --no-print-directory -s -f tools/tools.mk --eval 'wiring: ; @echo $(WIRING_CHECK_TCL)' wiring)
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
status=0

# DESIGN
export PLATFORM_DIR=$platform CASE_DIR=$cases CASE_ODB=$work/case.odb TRACKS_TCL=$PWD/flow/scripts/tracks.tcl
export SRAM_LEF=$sram/lef/RM_IHPSG13_2P_64x32_c2.lef SRAM_LIB=$sram/lib/RM_IHPSG13_2P_64x32_c2_slow_1p08V_125C.lib
if ! "$router" -exit -no_init -threads 2 "$cases/build.tcl" > "$work/build.log" 2>&1; then
  tail -5 "$work/build.log"
  echo "FAIL flow_checks: the case design was not built"
  exit 1
fi

# $1 name, $2 pending file, $3 DRC report, $4 expected exit (0 or 1), then lines that the output must hold
run_case() {
  local name=$1 pending=$2 report=$3 expected=$4
  shift 4
  DESIGN_NAME=csirx_port CORNERS="slow fast" \
    SLOW_LIB_FILES="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram/lib/RM_IHPSG13_2P_64x32_c2_slow_1p08V_125C.lib ${SLOW_VIEW:-}" \
    FAST_LIB_FILES="$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram/lib/RM_IHPSG13_2P_64x32_c2_fast_1p32V_m55C.lib ${FAST_VIEW:-}" \
    CHECK_ODB=${CASE_LAYOUT:-$work/case.odb} CHECK_SPEF=$cases/case.spef CHECK_FINAL_SDC=$cases/func.sdc \
    CHECK_FUNC_SDC=$cases/func.sdc CHECK_SHIFT_SDC=$cases/shift.sdc CHECK_DRC_REPORT=$report CHECK_PENDING=$pending \
    CHECK_WIRING_TCL=$wiring_check DONT_USE_CELLS="${DONT_USE:-sg13g2_lgcp_1}" \
    SPARE_GROUPS=${SPARE_GROUPS:-0} SPARE_GROUP_CELLS="${SPARE_GROUP_CELLS:-sg13g2_nand2_2 1}" \
    "$router" -exit -no_init -threads 2 flow/scripts/flow_checks.tcl > "$work/$name.log" 2>&1
  local code=$?
  local result=pass
  if { [ "$expected" = 0 ] && [ $code -ne 0 ]; } || { [ "$expected" = 1 ] && [ $code -ne 1 ]; }; then
    echo "  exit $code, not $expected"
    result=FAIL
  fi
  for line in "$@"; do
    if ! grep -qE "$line" "$work/$name.log"; then
      echo "  no line matching: $line"
      result=FAIL
    fi
  done
  if [ $result = FAIL ]; then
    grep -E '^(ok  |open|FAIL|Error|\[ERROR)' "$work/$name.log" | sed 's/^/  | /'
    status=1
  fi
  echo "$result flow_checks $name"
}

# EVERY CHECK FAILS
: > "$work/pending.empty"
DONT_USE=sg13g2_inv_1 run_case misses "$work/pending.empty" "$cases/route_drc.rpt" 1 \
  '^FAIL csirx_port macros: 1 macros, [4-9] faults .*is R90, not MX.*off the pin grid' \
  '^FAIL csirx_port dont-use cells: [1-9][0-9]* cells of 1 dont-use masters .*sg13g2_inv_1' \
  '^FAIL csirx_port macros: .*leaves the core' \
  '^FAIL csirx_port placement: [1-9][0-9]* faults' \
  '^FAIL csirx_port supplies: .* [1-9][0-9]* off their nets' \
  '^FAIL csirx_port unrouted nets: [1-9][0-9]* of [0-9]+ signal nets without wire.*, [1-9][0-9]* wiring faults' \
  '^FAIL csirx_port router DRC: 1 violations' \
  '^FAIL csirx_port func constraints match: [1-9][0-9]* warnings .*no_such_register' \
  '^FAIL csirx_port func endpoints constrained: [1-9][0-9]* unconstrained endpoints \(data_out' \
  '^FAIL csirx_port func slow setup slack: -'

# SPARE CELLS
# The case design has no spare cells, so a plan of two groups fails. A copy with one spare gate,
# one of whose inputs no tie cell holds, fails too.
SPARE_GROUPS=2 SPARE_GROUP_CELLS="sg13g2_nand2_2 1 sg13g2_sdfrbpq_1 1" run_case no_spares "$work/pending.empty" "$cases/route_drc.rpt" 1 \
  '^FAIL csirx_port spare cells: 0 of 4 planned spare cells \(0 sg13g2_nand2_2 for 2; 0 sg13g2_sdfrbpq_1 for 2\)'
cat > "$work/spare.tcl" << 'EOF'
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] spare_tie_0_0]
set net [odb::dbNet_create $block spare_low_0_0]
[$tie findITerm L_LO] connect $net
set spare [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_nand2_2] spare_0_0]
[$spare findITerm A] connect $net
write_db $::env(SPARE_ODB)
EOF
if ! SPARE_ODB=$work/spare.odb "$router" -exit -no_init -threads 2 "$work/spare.tcl" > "$work/spare.log" 2>&1; then
  tail -5 "$work/spare.log"
  echo "FAIL flow_checks: the copy with a spare cell was not built"
  status=1
fi
CASE_LAYOUT=$work/spare.odb SPARE_GROUPS=1 run_case untied_spare "$work/pending.empty" "$cases/route_drc.rpt" 1 \
  '^FAIL csirx_port spare cells: 1 of 1 planned spare cells, 0 taken by an ECO, 1 inputs of free spares not tied \(spare_0_0/B\)'

# SHIFT VIEWS
# Where a partition view is among the libraries, the shift session reads the shift view beside it
# and fails without one.
mkdir -p "$work/views"
for corner in slow fast; do
  printf 'library (%s) {\n  time_unit : "1ns";\n}\n' csirx_port_$corner > "$work/views/csirx_port_$corner.lib"
done
SLOW_VIEW=$work/views/csirx_port_slow.lib FAST_VIEW=$work/views/csirx_port_fast.lib \
  run_case no_shift_view "$work/pending.empty" "$cases/route_drc.rpt" 1 \
  '^FAIL csirx_port shift session: the session failed.*no shift view .*csirx_port_shift_slow.lib'
for corner in slow fast; do
  printf 'library (%s) {\n  time_unit : "1ns";\n}\n' csirx_port_shift_$corner > "$work/views/csirx_port_shift_$corner.lib"
done
SLOW_VIEW=$work/views/csirx_port_slow.lib FAST_VIEW=$work/views/csirx_port_fast.lib \
  run_case shift_view "$work/pending.empty" "$cases/route_drc.rpt" 1 \
  '^ok   csirx_port shift constraints match' '^ok   csirx_port shift fast hold slack'

# A MISSING REPORT FAILS
# Even where the pending list names its check.
echo "flow_checks/csirx_port/router_drc    listed by the test" > "$work/pending.drc"
run_case no_report "$work/pending.drc" "$work/none.rpt" 1 '^FAIL csirx_port router DRC: no report'

# PENDING ROWS
# Listed misses pass, and a row under which nothing fails must go.
for key in macros placement supplies unrouted router_drc unmatched unconstrained; do
  echo "flow_checks/csirx_port/$key    listed by the test" >> "$work/pending.all"
done
echo "csirx_port:slack    listed by the test" >> "$work/pending.all"
run_case listed "$work/pending.all" "$cases/route_drc.rpt" 0 '^open csirx_port macros' '^open csirx_port func slow setup slack'
: > "$work/empty.rpt"
run_case stale_row "$work/pending.all" "$work/empty.rpt" 1 \
  '^FAIL csirx_port router_drc: nothing fails, so the pending row flow_checks/csirx_port/router_drc must go'

exit $status
