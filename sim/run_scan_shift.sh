#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_scan_shift.sh: scan shift simulation of a stitched netlist
# -----------------------------------------------------------------------------
# sim/run_scan_shift.sh [--fault] LEVEL STITCH_LOG NETLIST [PARTITION_STITCH_LOG PARTITION_NETLIST]
#
# With --fault, one scan flop's SI is left open in a copy of the netlist, and
# the simulation must fail.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
fault=0
if [ "${1:-}" = "--fault" ]; then
  fault=1
  shift
fi
level=$1
stitch_log=$2
netlist=$3
partition_log=${4:-}
partition_netlist=${5:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}

build=build/sim/scan/$level
[ $fault -eq 1 ] && build=$build/fault
rm -rf "$build"
mkdir -p "$build"

fail() {
  echo "scan shift simulation of $level: $*"
  exit 1
}

for file in "$netlist" "$stitch_log" ${partition_netlist:+"$partition_netlist" "$partition_log"}; do
  [ -s "$file" ] || fail "missing $file"
done

# =============================================================================
# Chain lengths from stitching
# =============================================================================

chain_lengths() {
  sed -n 's/^Scan chain \([0-9]*\): \([0-9]*\) flops.*/\1 \2/p' "$1"
}

scan_cells() {
  grep -cE '^ *SDFH[A-Za-z0-9_]* ' "$1"
}

plusargs=()
if [ "$level" = d2d_module ]; then
  chains=8
  scan_flops=$(scan_cells "$netlist")
  while read -r chain length; do
    plusargs+=("+length$chain=$length")
  done < <(chain_lengths "$stitch_log")
else
  # Top chains 8m+k run through partition m's chain k; chains 32 to 39 are
  # the top's own, numbered from 0 or 32 in its stitching report.
  chains=40
  partitions=$(grep -cE '^ *d2d_module ' "$netlist")
  [ "$partitions" -eq 4 ] || fail "$partitions partitions in $netlist, expected 4"
  scan_flops=$(( $(scan_cells "$netlist") + partitions * $(scan_cells "$partition_netlist") ))
  while read -r chain length; do
    for module in 0 1 2 3; do
      plusargs+=("+length$((8 * module + chain))=$length")
    done
  done < <(chain_lengths "$partition_log")
  while read -r chain length; do
    [ "$chain" -lt 32 ] && chain=$((chain + 32))
    plusargs+=("+length$chain=$length")
  done < <(chain_lengths "$stitch_log")
fi
[ ${#plusargs[@]} -eq $chains ] || fail "stitching reports ${#plusargs[@]} chain lengths, expected $chains"
[ "$scan_flops" -gt 0 ] || fail "no scan flops in $netlist"

# =============================================================================
# Netlist copies
# =============================================================================

# The kit's cell models are RVT only. LVT and SLVT cells have the same
# function, so the copies take the RVT names.
copy_netlist() {
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$1" > "$2"
}

copy_netlist "$netlist" "$build/$level.v"
files=("$build/$level.v")
if [ -n "$partition_netlist" ]; then
  copy_netlist "$partition_netlist" "$build/d2d_module.v"
  files+=("$build/d2d_module.v")
fi

if [ $fault -eq 1 ]; then
  victim=$(grep -m 100 -E '^ *SDFH[A-Za-z0-9_]* ' "${files[0]}" | tail -1 | awk '{print $2}')
  python3 - "${files[0]}" "$victim" <<'PYTHON' || fail "fault not planted"
import re, sys
path, victim = sys.argv[1], sys.argv[2]
text = open(path).read()
start = text.index(" " + victim + " ")
end = text.index(");", start)
cell = text[start:end]
opened = re.sub(r"\.SI\([^()]*\)", ".SI()", cell, count=1)
if opened == cell:
    sys.exit(1)
open(path, "w").write(text[:start] + opened + text[end:])
print("fault: SI of", victim, "left open")
PYTHON
fi

# =============================================================================
# Simulation
# =============================================================================

cells=$(ls "$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
printf '%s\n' "${files[@]}" $cells > "$build/files.f"
[ "$level" = d2d_adapter ] && echo tb/models/fakeram_256x128.sv >> "$build/files.f"
echo sim/scan_shift_tb.sv >> "$build/files.f"

start=$(date +%s)
tools/scan_sim.sh "$build/files.f" "$build/run.log" scan_shift_tb \
  -D SCAN_DUT="$level" -G CHAINS=$chains +scan_flops="$scan_flops" "${plusargs[@]}"
status=$?
echo "scan shift simulation of $level: $(( $(date +%s) - start )) s"
grep -E '^(chain|FIGURE|SCAN SHIFT)|rror' "$build/run.log" | head -60

passed=0
[ $status -eq 0 ] && grep -q '^SCAN SHIFT PASS' "$build/run.log" && passed=1
if [ $fault -eq 1 ]; then
  [ $passed -eq 1 ] && fail "the open scan input was not caught"
  echo "scan shift simulation of $level: the open scan input was caught"
  exit 0
fi
[ $passed -eq 1 ]
