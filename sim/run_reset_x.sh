#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_reset_x.sh: four-state reset simulation, and its fault run
# -----------------------------------------------------------------------------
# With --fault, each planted fault takes part of the reset from a phase output
# in a copy of the RTL, and the simulation must fail on every one.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/sim/reset_x
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$(ls "$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,SEQ}_RVT_TT_*.v)
rtl=(rtl/common/d2d_pkg.sv $(ls rtl/common/*.sv | grep -v d2d_pkg.sv) rtl/module/*.sv rtl/adapter/*.sv)

# One simulation, with the given copy of d2d_clock_reset.sv
simulate() {
  mkdir -p "$1"
  printf '%s\n' "${rtl[@]/rtl\/adapter\/d2d_clock_reset.sv/$2}" $cells tb/models/fakeram_256x128.sv sim/reset_x_tb.sv \
    > "$1/files.f"
  tools/four_state_sim.sh "$1/files.f" "$1/run.log" reset_x_tb
  status=$?
  grep -E "FIGURE|ERROR|PASS|FAIL" "$1/run.log" | head -10
}

if [ "${1:-}" = "--fault" ]; then
  # fdi_phase without its reset, and reg_phase taking reg_ack before the
  # register block has seen a clk_mgmt edge
  names=(fdi_phase reg_phase)
  edits=('s/fdi_phase <= full_reset_n \&\& !fdi_phase;/fdi_phase <= !fdi_phase;/'
         's/(reg_ack \&\& mgmt_live)/reg_ack/')
  for index in "${!names[@]}"; do
    fault=$build/fault/${names[index]}
    mkdir -p "$fault"
    sed -e "${edits[index]}" rtl/adapter/d2d_clock_reset.sv > "$fault/d2d_clock_reset.sv"
    if cmp -s rtl/adapter/d2d_clock_reset.sv "$fault/d2d_clock_reset.sv"; then
      echo "fault not planted: ${names[index]} statement not found"
      exit 1
    fi
  done

  missed=0
  for name in "${names[@]}"; do
    fault=$build/fault/$name
    simulate "$fault" "$fault/d2d_clock_reset.sv"
    if grep -q "^RESET X PASS" "$fault/run.log"; then
      echo "four-state reset simulation: the planted $name fault was not caught"
      missed=1
    else
      echo "four-state reset simulation: the planted $name fault was caught"
    fi
  done
  exit $missed
fi

simulate "$build" rtl/adapter/d2d_clock_reset.sv
[ $status -eq 0 ] && grep -q "^RESET X PASS" "$build/run.log"
