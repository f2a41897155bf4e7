#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/rtl_bank"
mkdir -p "$build"

for tool in iverilog vvp verilator; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

sources="$root/rtl/ebr_bank.v $root/rtl/ebr_bank_queue.v $root/rtl/ebr_bank_pending.v $root/rtl/ebr_bank_decide.v $root/rtl/ebr_secded128_enc.v $root/rtl/ebr_secded128_dec.v $root/rtl/ebr_ram_way.v"
models="$root/tb/models/fakeram_models.v"

verilator --lint-only -Wall --top-module ebr_bank $sources "$models" -Wno-DECLFILENAME

status=0
for depth in ${DEPTHS:-4 8 16}; do
  image="$build/bank_unit_$depth.vvp"
  log="$build/bank_unit_$depth.log"
  iverilog -g2012 -Wall -Wno-timescale -P ebr_bank_unit_tb.DEPTH=$depth -s ebr_bank_unit_tb -o "$image" \
    "$root/tb/unit/ebr_bank_unit_tb.sv" $sources "$models"
  timeout 600 vvp -n "$image" > "$log" 2>&1 || true
  if grep -q "^PASS" "$log"; then
    grep "^PASS" "$log"
  else
    echo "FAIL: depth $depth, see $log"
    grep -E "ERROR|FAIL" "$log" | head -20 || true
    status=1
  fi
done
vdir="$build/verilator_unit"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module ebr_bank_unit_tb -Mdir "$vdir" \
  "$root/tb/unit/ebr_bank_unit_tb.sv" $sources "$models" > "$build/verilator_unit_build.log" 2>&1
timeout 600 "$vdir/Vebr_bank_unit_tb" > "$build/verilator_unit.log" 2>&1 || true
if grep -q "^PASS" "$build/verilator_unit.log"; then
  echo "verilator: $(grep '^PASS' "$build/verilator_unit.log")"
else
  echo "FAIL: verilator run, see $build/verilator_unit.log"
  status=1
fi

exit $status
