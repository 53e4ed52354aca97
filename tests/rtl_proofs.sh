#!/bin/bash
# Formal proofs that the banked delay lines and the gated core registers match release 1.2 at their ports, the core
# registers with the release 1.4 interrupt rule.
set -uo pipefail
cd "$(dirname "$0")/.."

work=${RTL_PROOFS_WORK:-build/rtl_proofs}
mkdir -p "$work"

# A run that passes its time limit gives no verdict, so it fails.
limit=${RTL_PROOFS_LIMIT:-600}

# PROOFS, SEARCHES AND CONTROLS
# A proof passes only when every assertion is proved by induction. A search is a cover that
# must reach every target, so that the delay lines' precondition is not empty and a word held
# across a reset is seen to differ. A control puts a variant of one RTL file in place of the
# file, runs a harness as a bounded search of the given depth, and passes only when the search
# finds a counterexample, on the named assertion where one is given.
proofs="delay_line_ports:prove_32 delay_line_ports:prove_16 delay_line_ports:prove_8 delay_line_ports:prove_4
  delay_line_ports:prove_2 delay_line_ports:prove_1 core_regs_ports:"
searches="delay_line_ports:cover_32 delay_line_ports:cover_16 delay_line_ports:cover_8 delay_line_ports:cover_4
  delay_line_ports:cover_2 delay_line_ports:cover_1 delay_line_ports:held_8 delay_line_ports:held_4"
controls="line_next_bank_output:csirx_delay_line:delay_line_ports:ports_16:40:same_dout
  line_next_bank_gate:csirx_delay_line:delay_line_ports:ports_8:24:same_dout
  error_gate_no_clear:csirx_port_status:core_regs_ports::12:
  counter_gate_no_clear:csirx_event_counter:core_regs_ports::12:"

# RELEASE 1.4 RULE
# Since release 1.4 ERROR_FLAGS bit 0 raises no interrupt. The core registers are compared with
# release 1.2's under that rule, so the harness reads a copy of release 1.2's port status with its
# one line changed, and the item fails if that line is not found exactly once.
release_rule() {
  local folder=$1 source=tests/formal/csirx_port_status_release.sv
  [ "$(grep -c '^  assign any_error = |error_q;$' "$source")" = 1 ] ||
    { echo "the interrupt line of $source is not found once"; return 1; }
  sed -e 's/^  assign any_error = |error_q;$/  assign any_error = |error_q[11:1];/' "$source" > "$folder/csirx_port_status_release.sv"
  sed -i -e "s#^tests/formal/csirx_port_status_release.sv\$#$folder/csirx_port_status_release.sv#" "$folder/proof.sby"
  grep -q "^$folder/csirx_port_status_release.sv\$" "$folder/proof.sby"
}

# One harness in its own folder, with a variant and a depth for a control
run_harness() {
  local name=$1 harness=$2 task=$3 variant=${4:-} file=${5:-} depth=${6:-} folder=$work/$1
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "tests/formal/$harness.sby" "$folder/proof.sby"
  if grep -q "^tests/formal/csirx_port_status_release.sv\$" "$folder/proof.sby"; then
    release_rule "$folder" || return 2
  fi
  if [ -n "$variant" ]; then
    python3 tests/formal/mutate.py "$variant" "$folder/$file.sv" --same-name || return 2
    sed -i -e "s#^rtl/$file.sv\$#$folder/$file.sv#" "$folder/proof.sby"
    grep -q "^$folder/$file.sv\$" "$folder/proof.sby" || return 2
    sed -i -e "s/^\(.*\)mode prove\$/\1mode bmc/" -e "/depth /d" "$folder/proof.sby"
    sed -i -e "s/^\[options\]\$/[options]\ndepth $depth/" "$folder/proof.sby"
  fi
  timeout "$limit" sby -f "$folder/proof.sby" $task -d "$folder/sby" > "$folder/sby.log" 2>&1
  grep -E "DONE \(" "$folder/sby.log" | tail -1
}

passed=0
failed=0

for item in $proofs; do
  IFS=: read -r harness task <<< "$item"
  name=${task:-$harness}
  start=$SECONDS
  result=$(run_harness "$name" "$harness" "$task")
  if [[ $result == *"DONE (PASS, rc=0)"* ]] && grep -q "successful proof" "$work/$name/sby.log"; then
    echo "proved $name in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "FAIL $name not proved: ${result:-no verdict} ($work/$name/sby.log)"
    failed=$((failed + 1))
  fi
done

for item in $searches; do
  IFS=: read -r harness task <<< "$item"
  start=$SECONDS
  result=$(run_harness "$task" "$harness" "$task")
  if [[ $result == *"DONE (PASS, rc=0)"* ]] && grep -q "reached cover statement" "$work/$task/sby.log"; then
    echo "reached $task in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "FAIL $task not reached: ${result:-no verdict} ($work/$task/sby.log)"
    failed=$((failed + 1))
  fi
done

for item in $controls; do
  IFS=: read -r variant file harness task depth assertion <<< "$item"
  start=$SECONDS
  result=$(run_harness "$variant" "$harness" "$task" "$variant" "$file" "$depth")
  if [[ $result == *"DONE (FAIL, rc=2)"* ]] && grep -q "counterexample trace" "$work/$variant/sby.log" &&
    { [ -z "$assertion" ] || grep -qE "failed assertion [^ ]*\.$assertion at " "$work/$variant/sby.log"; }; then
    echo "counterexample for $variant in $((SECONDS - start)) s, as required"
    passed=$((passed + 1))
  else
    echo "FAIL no counterexample for $variant: ${result:-no verdict} ($work/$variant/sby.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
