#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_reset_x.sh: four-state reset simulation, and its fault run
# -----------------------------------------------------------------------------
# With --fault, one control register loses its reset in a copy of the RTL,
# and the simulation must fail.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/sim/reset_x
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$(ls "$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,SEQ}_RVT_TT_*.v)
rtl=(rtl/common/d2d_pkg.sv $(ls rtl/common/*.sv | grep -v d2d_pkg.sv) rtl/module/*.sv rtl/adapter/*.sv)

if [ "${1:-}" = "--fault" ]; then
  build=$build/fault
  mkdir -p "$build"
  sed -e 's/fdi_phase <= full_reset_n \&\& !fdi_phase;/fdi_phase <= !fdi_phase;/' rtl/adapter/d2d_clock_reset.sv > "$build/d2d_clock_reset.sv"
  if cmp -s rtl/adapter/d2d_clock_reset.sv "$build/d2d_clock_reset.sv"; then
    echo "fault not planted: phase statement not found"
    exit 1
  fi
  rtl=("${rtl[@]/rtl\/adapter\/d2d_clock_reset.sv/$build/d2d_clock_reset.sv}")
fi
mkdir -p "$build"

printf '%s\n' "${rtl[@]}" $cells tb/models/fakeram_256x128.sv sim/reset_x_tb.sv > "$build/files.f"
tools/four_state_sim.sh "$build/files.f" "$build/run.log" reset_x_tb
status=$?
grep -E "FIGURE|ERROR|PASS|FAIL" "$build/run.log" | head -10
if [ "${1:-}" = "--fault" ]; then
  if grep -q "^RESET X PASS" "$build/run.log"; then
    echo "four-state reset simulation: the planted fault was not caught"
    exit 1
  fi
  echo "four-state reset simulation: the planted fault was caught"
  exit 0
fi
[ $status -eq 0 ] && grep -q "^RESET X PASS" "$build/run.log"
