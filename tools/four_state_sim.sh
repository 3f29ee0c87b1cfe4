#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# four_state_sim.sh: Poppy run of an RTL testbench in four states
# -----------------------------------------------------------------------------
# tools/four_state_sim.sh FILE_LIST LOG TOP
set -u

list=$1
log=$2
top=$3

poppy sim -f "$list" --top "$top" --seed 1 > "$log" 2>&1
