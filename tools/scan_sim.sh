#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# scan_sim.sh: Poppy run of the scan shift testbench
# -----------------------------------------------------------------------------
# tools/scan_sim.sh FILE_LIST LOG TOP [-D NAME=VALUE | -G NAME=VALUE | +PLUSARG ..]
set -u

list=$1
log=$2
top=$3
shift 3

# Netlists run from X, with the cell models' timing checks off
poppy sim -f "$list" --top "$top" -nospecify --seed 1 --threads 4 "$@" > "$log" 2>&1
