#!/usr/bin/env bash
# The bench's check that the table engine holds its request until the
# request crossbar takes it must fail when the engine drops tfdb_valid one
# cycle after raising it, whatever tfdb_ready says. The broken copy goes
# through tb/run_bench.sh, so that the bench build of make bench and CI is
# the one shown to carry the check.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

# a copy of what the bench script reads
work=$root/build/bench_bad/table_hold
rm -rf "$work"
mkdir -p "$work/tests"
cp -r design.json model rtl tb "$work/"
cp -r tests/cases "$work/tests/"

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

bash "$work/tb/run_bench.sh" fdb > "$work/bench.log" 2>&1
status=$?
cat "$work/bench.log"
log=$work/build/bench/run.fdb.log
if [ ! -x "$work/build/bench/obj/ebr_tb" ] || [ ! -f "$log" ]; then
  echo "FAIL: the bench did not build or run"
  exit 1
fi
if [ $status -eq 0 ] || grep -q "^BENCH PASS" "$log"; then
  echo "FAIL: the bench passes with the table request dropped early"
  exit 1
fi
if ! grep -q "request crossbar holds a table request that the table engine no longer presents" "$log"; then
  echo "FAIL: the bench fails for another reason"
  exit 1
fi
echo "1 passed, 0 failed"
