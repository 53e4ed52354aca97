#!/bin/bash
# Simulator calls of the testbench scripts in tests/.
#   tools/sim.sh verilator-build TOP FILES.f DIR       Verilator binary DIR/VTOP
#   tools/sim.sh verilator-run TOP DIR PLUSARGS...     run that binary
#   tools/sim.sh four-state TOP FILES.f DIR PLUSARGS...   Poppy, compiled and run at once
#   tools/sim.sh four-state-random SEED MODULE TOP FILES.f DIR PLUSARGS...
#                                                      the same from a random state of MODULE
#   tools/sim.sh netlist TOP FILES.f DIR SDF PLUSARGS...   Poppy on a netlist of the kit's cells,
#                                                      delays from SDF, timing checks off
set -euo pipefail

THREADS=${SIM_THREADS:-2}
mode=$1
shift

case "$mode" in
  verilator-build)
    top=$1 files=$2 dir=$3
    mkdir -p "$dir"
    verilator --binary --timing -O2 -DFUNCTIONAL --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
      --build-jobs "$THREADS" --threads 1 \
      --top "$top" -Mdir "$dir" -f "$files" > "$dir/build.log" 2>&1 \
      || { tail -40 "$dir/build.log"; exit 1; }
    ;;
  verilator-run)
    top=$1 dir=$2
    shift 2
    "$dir/V$top" +verilator+error+limit+100 "$@"
    ;;
  four-state)
    top=$1 files=$2 dir=$3
    shift 3
    mkdir -p "$dir"
    poppy sim --threads "$THREADS" --build-threads "$THREADS" --cache "$dir" -DFUNCTIONAL --timescale 1ns/1ps \
      -f "$files" --top "$top" "$@"
    ;;
  four-state-random)
    seed=$1 module=$2 top=$3 files=$4 dir=$5
    shift 5
    mkdir -p "$dir"
    poppy sim --threads "$THREADS" --build-threads "$THREADS" --cache "$dir" -DFUNCTIONAL --timescale 1ns/1ps \
      --two-state="random:$seed" --two-state-module "$module" \
      -f "$files" --top "$top" "$@"
    ;;
  netlist)
    top=$1 files=$2 dir=$3 sdf=$4
    shift 4
    mkdir -p "$dir"
    poppy sim --threads "$THREADS" --build-threads "$THREADS" --cache "$dir" -DFUNCTIONAL --timescale 1ns/1ps \
      -sdf "$sdf" +notimingchecks -f "$files" --top "$top" "$@"
    ;;
  *)
    echo "tools/sim.sh: unknown mode $mode" >&2
    exit 2
    ;;
esac
