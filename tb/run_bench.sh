#!/usr/bin/env bash
# usage: tb/run_bench.sh [test ...]
# With no test named, every run listed in design.json is made with its plusargs.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/bench"

cd "$root" || exit 1
mkdir -p "$build"

runs=()
if [ $# -eq 0 ]; then
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
  if [ ${#runs[@]} -eq 0 ]; then
    echo "run_bench: no runs found in design.json"
    exit 1
  fi
else
  for test in "$@"; do
    runs+=("+test=$test")
  done
fi

for tool in verilator python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_bench: $tool not found"
    exit 1
  fi
done

# the committed cases must be what the model writes
python3 model/ebr_cases.py || { echo "run_bench: case generation failed"; exit 1; }
if git rev-parse --is-inside-work-tree > /dev/null 2>&1 && ! git diff --quiet -- tests/cases; then
  echo "run_bench: note: tests/cases differs from the committed files"
fi

# these builds are RTL only, so they also check the root gates and the
# unicast latency from inside
jobs=${BENCH_JOBS:-3}
start=$(date +%s.%N)
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -DEBR_GATE_CHECKS -DEBR_GATE_INPUT_CHECKS -DEBR_LATENCY_CHECKS \
  --top-module ebr_tb -Itb -Mdir "$build/obj" -o ebr_tb \
  tb/ebr_tb.sv rtl/*.v tb/models/fakeram_models.v tb/models/asap7_icg.v \
  > "$build/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$build/obj/ebr_tb" ]; then
  tail -30 "$build/build.log"
  echo "run_bench: build failed, see $build/build.log"
  exit 1
fi
built=$(date +%s.%N)
printf 'build: %.1f s\n' "$(awk "BEGIN{print $built - $start}")"

failed=0
for run in "${runs[@]}"; do
  test=$(echo "$run" | sed -e 's/^+test=//' -e 's/ +/,/g' -e 's/[ =]/_/g')
  log="$build/run.$test.log"
  began=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/ebr_tb" $run +period_ns=1 > "$log" 2>&1
  code=$?
  ended=$(date +%s.%N)
  last=$(grep -v -E '^- |^FIGURE |^$' "$log" | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-22s %s %6.2f s  %s\n' "$test" "$verdict" "$(awk "BEGIN{print $ended - $began}")" \
    "$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
  if [ $verdict = FAIL ]; then
    grep -m 5 -E 'ERROR|BENCH FAIL|%Error|%Fatal' "$log" | sed 's/^/    /'
  fi
done

printf 'total: %.1f s of runs, %d of %d failed\n' "$(awk "BEGIN{print $(date +%s.%N) - $built}")" "$failed" "${#runs[@]}"
[ $failed -eq 0 ]
