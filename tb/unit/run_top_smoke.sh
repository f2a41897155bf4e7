#!/usr/bin/env bash
# smoke simulation of ebr_top with its partitions, on Icarus and Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/rtl_top"
mkdir -p "$build"
cd "$build"

for tool in iverilog vvp verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL run_top_smoke: $tool not found"
    exit 1
  fi
done

rtl=("$root"/rtl/ebr_*.v)
models=("$root/tb/models/fakeram_models.v" "$root/tb/models/asap7_icg.v")
bench="$root/tb/unit/ebr_top_smoke_tb.sv"
plusargs=("$@")

check() {
  local log=$1
  grep -E "^(latency|header|replica|ERROR|PASS|FAIL)" "$log" | head -40 || true
  if grep -q "^PASS ebr_top smoke" "$log" && ! grep -q "^ERROR" "$log"; then
    return 0
  fi
  echo "FAIL run_top_smoke: see $log"
  return 1
}

# lint of the whole top
# waived: reserved and unused descriptor and context bits, the gates' status
# outputs, and scan ports that the flow stitches
cat > lint.vlt <<VLT
\`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*/rtl/ebr_ingress.v" -match "*ing_data*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/ebr_classifier.v" -match "*ctx_data*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/ebr_repl.v" -match "*scan_*"
lint_off -rule PINCONNECTEMPTY -file "*/rtl/ebr_top.v" -match "*open*"
lint_off -rule PINCONNECTEMPTY -file "*/rtl/ebr_reorder.v" -match "*any*"
lint_off -rule DECLFILENAME -file "*/tb/models/*"
lint_off -rule LATCH -file "*/tb/models/asap7_icg.v"
VLT
verilator --lint-only -Wall --top-module ebr_top lint.vlt "${rtl[@]}" "${models[@]}" > lint.log 2>&1 || {
  cat lint.log
  echo "FAIL run_top_smoke: lint"
  exit 1
}
echo "lint clean"

status=0

# Icarus, four-state
iverilog -g2012 -o top_smoke.vvp -s ebr_top_smoke_tb "$bench" "${rtl[@]}" "${models[@]}" > icarus_build.log 2>&1 || {
  cat icarus_build.log
  echo "FAIL run_top_smoke: Icarus build"
  exit 1
}
timeout 900 vvp -n top_smoke.vvp "${plusargs[@]/#/+}" > icarus.log 2>&1 || true
echo "icarus:"
check icarus.log || status=1

# Verilator
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module ebr_top_smoke_tb \
  -Mdir verilator_obj -o top_smoke "$bench" "${rtl[@]}" "${models[@]}" > verilator_build.log 2>&1 || {
  tail -40 verilator_build.log
  echo "FAIL run_top_smoke: Verilator build"
  exit 1
}
timeout 900 ./verilator_obj/top_smoke "${plusargs[@]/#/+}" > verilator.log 2>&1 || true
echo "verilator:"
check verilator.log || status=1

exit $status
