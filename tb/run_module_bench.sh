#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_module_bench.sh: build the partition testbench and run every test
# -----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${MODULE_BENCH_BUILD:-build/module_bench}
tests=${MODULE_BENCH_TESTS:-"registers transmit lanes receive overflow resets clocks scan"}
period=${BENCH_PERIOD:-0.88889}
rtl=${MODULE_BENCH_RTL:-rtl}
cells=${FLOW_HOME:?FLOW_HOME must name the OpenROAD flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# Sources, package first
files=("$rtl/common/d2d_pkg.sv")
for file in "$rtl"/common/*.sv "$rtl"/module/*.sv; do
  [ "$file" != "$rtl/common/d2d_pkg.sv" ] && files+=("$file")
done
files+=("$cells"/asap7sc7p5t_AO_RVT_TT_*.v "$cells"/asap7sc7p5t_INVBUF_RVT_TT_*.v
        "$cells"/asap7sc7p5t_SEQ_RVT_TT_*.v tb/module_tb.sv)

# Build
if ! timeout 900 verilator --binary --timing -j 3 --top-module module_tb -Wno-fatal -Wno-lint -Wno-style \
     --Mdir "$build/obj" -o module_tb "${files[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "build failed"
  exit 1
fi

# Runs
passed=0
failed=0
for test in $tests; do
  start=$(date +%s.%N)
  timeout 60 "$build/obj/module_tb" +test="$test" +period_ns="$period" > "$build/$test.log" 2>&1
  finish=$(date +%s.%N)
  last=$(grep -v "^- " "$build/$test.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$build/$test.log"; then
    passed=$((passed + 1))
    result=PASS
  else
    failed=$((failed + 1))
    result=FAIL
  fi
  printf '%-10s %s  %5.1f s  %s\n' "$test" "$result" "$(echo "$finish - $start" | bc)" \
    "$(grep -h '^test ' "$build/$test.log")"
  [ "$result" = FAIL ] && grep -h -m 4 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$build/$test.log" | sed 's/^/    /'
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
