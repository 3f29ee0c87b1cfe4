#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run_bench.sh: build the testbench once and run every test
# -----------------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
period=${BENCH_PERIOD:-0.88889}
mkdir -p "$build"

# Runs: those of the design file (BENCH_DESIGN, the top's by default) unless
# BENCH_TESTS names tests, where one run may take several tests joined by
# commas (skew,deskew_overflow)
runs=()
if [ -n "${BENCH_TESTS:-}" ]; then
  for test in $BENCH_TESTS; do
    runs+=("+test=$test")
  done
else
  while IFS= read -r line; do
    runs+=("$line")
  done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
             "${BENCH_DESIGN:-designs/d2d_adapter.json}")
fi
if [ "${#runs[@]}" -eq 0 ]; then
  echo "no runs found"
  exit 1
fi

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
if ! verilator --binary --timing -j "${BENCH_JOBS:-4}" ${BENCH_FLAGS:-} --top-module d2d_tb -Wno-fatal -Wno-lint -Wno-style \
     --Mdir "$build/obj" -o d2d_tb "${files[@]}" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "build failed"
  exit 1
fi

# Runs, each named after its plusargs; BENCH_ARGS is added to every run, for
# example "+verilator+rand+reset+2 +verilator+seed+5" for a random start
passed=0
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/d2d_tb" $plusargs ${BENCH_ARGS:-} +period_ns="$period" > "$log" 2>&1
  finish=$(date +%s.%N)
  last=$(grep -v "^- " "$log" | tail -n 1)
  seconds=$(echo "$finish - $start" | bc)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
    passed=$((passed + 1))
    result=PASS
  else
    failed=$((failed + 1))
    result=FAIL
  fi
  printf '%-34s %s  %6.1f s  %s\n' "$name" "$result" "$seconds" \
    "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  [ "$result" = FAIL ] && grep -h -m 3 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/    /'
done
printf 'runs took %.1f s together\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
