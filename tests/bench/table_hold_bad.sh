#!/usr/bin/env bash
# The bench's check that the table engine holds its request until the
# request crossbar takes it must fail when the engine drops tfdb_valid one
# cycle after raising it, whatever tfdb_ready says.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

work=$root/build/bench_bad/table_hold
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.v "$work/rtl/"
python3 - "$work/rtl/ebr_table_engine.v" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
old = """          if (tfdb_ready) begin
            tfdb_valid <= 1'b0;"""
if text.count(old) != 1:
    sys.exit("the table engine's request hold was not found")
open(path, "w").write(text.replace(old, """          begin
            tfdb_valid <= 1'b0;"""))
PY
[ $? -eq 0 ] || { echo "FAIL: the bad input was not made"; exit 1; }

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -DEBR_GATE_CHECKS -DEBR_GATE_INPUT_CHECKS \
  --top-module ebr_tb -Itb -Mdir "$work/obj" -o ebr_tb \
  tb/ebr_tb.sv "$work"/rtl/*.v tb/models/fakeram_models.v tb/models/asap7_icg.v > "$work/build.log" 2>&1
if [ ! -x "$work/obj/ebr_tb" ]; then
  tail -20 "$work/build.log"
  echo "FAIL: the bench did not build"
  exit 1
fi
timeout 120 "$work/obj/ebr_tb" +test=fdb +period_ns=1 > "$work/run.log" 2>&1
grep -E "ERROR|BENCH" "$work/run.log" | head -5
if grep -q "^BENCH PASS" "$work/run.log"; then
  echo "FAIL: the bench passes with the table request dropped early"
  exit 1
fi
if ! grep -q "request crossbar holds a table request that the table engine no longer presents" "$work/run.log"; then
  echo "FAIL: the bench fails for another reason"
  exit 1
fi
echo "1 passed, 0 failed"
