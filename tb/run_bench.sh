#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_bench.sh: build the testbench once and run every test
# -----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
tests=${BENCH_TESTS:-"workload latency crc_errors rx_ready lanes window module_stop skew resets partner_reset retry_model lane_errors"}
period=${BENCH_PERIOD:-0.88889}
mkdir -p "$build"

# File list, in compile order, without repeats
files=()
while read -r pattern; do
  [ -z "$pattern" ] && continue
  for file in $(eval echo "$pattern"); do
    case " ${files[*]:-} " in
      *" $file "*) ;;
      *) files+=("$file") ;;
    esac
  done
done < "${BENCH_LIST:-tb/bench.f}"

# Build
if ! verilator --binary --timing -j 4 ${BENCH_FLAGS:-} --top-module d2d_tb -Wno-fatal -Wno-lint -Wno-style \
     --Mdir "$build/obj" -o d2d_tb "${files[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "build failed"
  exit 1
fi

# Runs
passed=0
failed=0
for test in $tests; do
  start=$(date +%s.%N)
  timeout 120 "$build/obj/d2d_tb" +test="$test" +period_ns="$period" > "$build/$test.log" 2>&1
  finish=$(date +%s.%N)
  last=$(grep -v "^- " "$build/$test.log" | tail -n 1)
  seconds=$(echo "$finish - $start" | bc)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$build/$test.log"; then
    passed=$((passed + 1))
    result=PASS
  else
    failed=$((failed + 1))
    result=FAIL
  fi
  printf '%-14s %s  %6.1f s  %s\n' "$test" "$result" "$seconds" \
    "$(grep -h '^FIGURE' "$build/$test.log" | tr '\n' ' ')"
  [ "$result" = FAIL ] && grep -h -m 3 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$build/$test.log" | sed 's/^/    /'
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
