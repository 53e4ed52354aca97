#!/bin/bash
# Formal proofs of the surviving mutants that cannot change the ports, and searches that must fail.
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/formal
mkdir -p "$work"

# PROOFS AND CONTROLS
# A proof passes only when the solver proves every assertion, by induction or by a proof engine.
# A control runs a caught mutant, or a variant that must show at the outputs, through the harness
# of a survivor as a bounded search of the given depth and engine, and passes only when the
# search finds a counterexample. A search that ends without one fails, so a harness that its
# assumptions make empty cannot pass. The harness of survivor 28 checks only the stage-2 words,
# where its search must find the stale words that differ.
# The chirp buffer's search stays on smtbmc, because ABC's bit-level model of its two 256-word
# RAMs with the shared-start checks grew past 18 GB.
proofs="port_13 port_109 top_1 chirp_buffer_ports"
controls="read_in_step:port_109:40:abc port_90:top_1:20:smtbmc shared_free_0:port_13:600:abc port_28:port_28:40:abc"

# One proof file with the mutant NAME in it, as a bounded search when a depth is given
run_proof() {
  local mutant=$1 proof=$2 depth=${3:-} engine=${4:-abc} folder=$work/$1
  mkdir -p "$folder"
  if [ -f "tests/formal/$proof.sby" ] && grep -q "build/formal/$proof/mutant.sv" "tests/formal/$proof.sby"; then
    python3 tests/formal/mutate.py "$mutant" "$folder/mutant.sv" || return 2
  fi
  sed "s#build/formal/$proof/mutant.sv#$folder/mutant.sv#" "tests/formal/$proof.sby" > "$folder/proof.sby"
  if [ -n "$depth" ]; then
    sed -i -e "s/^mode prove$/mode bmc/" -e "/^depth /d" -e "s/^mode bmc$/mode bmc\ndepth $depth/" "$folder/proof.sby"
    if [ "$engine" = abc ]; then
      sed -i -e "s/^smtbmc .*/abc bmc3/" -e "s/^abc pdr$/abc bmc3/" "$folder/proof.sby"
    fi
  fi
  sby -f "$folder/proof.sby" -d "$folder/sby" > "$folder/sby.log" 2>&1
  grep -E "DONE \(" "$folder/sby.log" | tail -1
}

passed=0
failed=0

for proof in $proofs; do
  start=$SECONDS
  result=$(run_proof "$proof" "$proof")
  if [[ $result == *"DONE (PASS, rc=0)"* ]]; then
    echo "proved $proof in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "FAIL $proof not proved: ${result:-no verdict} ($work/$proof/sby.log)"
    failed=$((failed + 1))
  fi
done

for control in $controls; do
  IFS=: read -r mutant proof depth engine <<< "$control"
  start=$SECONDS
  result=$(run_proof "$mutant" "$proof" "$depth" "$engine")
  if [[ $result == *"DONE (FAIL, rc=2)"* ]] && grep -q "counterexample trace" "$work/$mutant/sby.log"; then
    echo "counterexample for $mutant in the harness of $proof in $((SECONDS - start)) s, as required"
    passed=$((passed + 1))
  else
    echo "FAIL no counterexample for $mutant in the harness of $proof: ${result:-no verdict} ($work/$mutant/sby.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
