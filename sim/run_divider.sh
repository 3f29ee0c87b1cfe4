#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_divider.sh: divider alignment simulation, and its fault run
# -----------------------------------------------------------------------------
# With --fault, the top's clk_mgmt divider is replaced by an up-counter's
# second bit in a copy of the RTL, and the simulation must fail.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/sim/divider
mkdir -p "$build"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$(ls "$flow_home"/platforms/asap7/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,SEQ}_RVT_TT_*.v)

rtl=(rtl/common/d2d_pkg.sv $(ls rtl/common/*.sv | grep -v d2d_pkg.sv) rtl/module/*.sv rtl/adapter/*.sv)
if [ "${1:-}" = "--fault" ]; then
  build=$build/fault
  mkdir -p "$build"
  sed -e 's/mgmt_q       <= mgmt_q ^ !flit_q;/mgmt_q       <= mgmt_q ^ flit_q;/' rtl/adapter/d2d_clock_reset.sv > "$build/d2d_clock_reset.sv"
  if cmp -s rtl/adapter/d2d_clock_reset.sv "$build/d2d_clock_reset.sv"; then
    echo "fault not planted: divider statement not found"
    exit 1
  fi
  rtl=("${rtl[@]/rtl\/adapter\/d2d_clock_reset.sv/$build/d2d_clock_reset.sv}")
fi

if ! verilator --binary --timing -j 4 --top-module divider_tb -Wno-fatal -Wno-lint -Wno-style \
     --Mdir "$build/obj" -o divider_tb "${rtl[@]}" $cells tb/models/fakeram_256x128.sv sim/divider_tb.sv \
     > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "divider simulation: build failed"
  exit 1
fi
"$build/obj/divider_tb" > "$build/run.log" 2>&1
grep -E "FIGURE|ERROR|Error|PASS|FAIL" "$build/run.log" | head -20
if [ "${1:-}" = "--fault" ]; then
  if grep -q "DIVIDER PASS" "$build/run.log"; then
    echo "divider simulation: the planted fault was not caught"
    exit 1
  fi
  echo "divider simulation: the planted fault was caught"
  exit 0
fi
grep -q "^DIVIDER PASS" "$build/run.log"
