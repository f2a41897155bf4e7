#!/bin/bash
# steps of the continuous integration run; every step runs, the summary counts them
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.status

# Independent steps run side by side, so each signoff run gets a share of
# the cores instead of its default of all of them. The flow's OpenROAD
# stages keep the make default (NUM_CORES), so that CI builds the same
# databases as a developer's make.
cores=${CI_CORES:-$(nproc)}
share() {
  local count=$((cores * $1 / $2))
  echo $((count > 0 ? count : 1))
}

# A step that never reports back keeps the status "started" and counts as
# failed.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  local verdict=pass
  echo started > build/ci/$name.status
  "$@" >"$log" 2>&1 || verdict=FAIL
  echo $verdict > build/ci/$name.status
  {
    flock 9
    echo "$verdict  $name ($((SECONDS - start)) s)"
    [ $verdict = pass ] || tail -n 30 "$log"
    tail -n 1 "$log" | sed 's/^/      /'
  } 9>>build/ci/report.lock
}

# function checks at every level, mutants and coverage included
step function_ebr_top signoff run signoff/ebr_top.toml --only lock,design,bench,mutants,coverage \
  -j "$(share 1 2)" --out build/ci/function_ebr_top &
{
  for level in ebr_bank ebr_repl; do
    step "function_$level" signoff run signoff/$level.toml --only lock,design,bench,mutants,coverage \
      -j "$(share 1 5)" --out build/ci/function_$level
  done
} &

# four-state reset simulation, the bench on the RTL and the bad-input tests
# reset_x empties build/reset_x, where its bad-input test works, so the two
# run in turn.
{
  step reset_x scripts/reset_x.sh
  step reset_x_bad_input bash tests/reset_x/reset_removed.sh

  # The gate input and table-hold checks read RTL names that the netlists of
  # the gatesim and mutant runs lack, so signoff's benches leave them out and
  # make bench runs them on the RTL.
  export BENCH_JOBS=$(share 1 5)
  step bench_rtl make bench
  step unit make unit
  step table_hold_bad_input bash tests/bench/table_hold_bad.sh

  # the ECO revision's configuration, and its cell count check on bad input
  step eco_config signoff validate signoff/ebr_top_eco.toml
  step eco_cells_bad_input sh tests/checks/eco_cells_bad.sh
} &

# bank through global placement, held to its floorplan and scan targets
step flow_bank make ci-flow &
bank=$!

# the replication partition on its netlist, then placed for the top's views
{
  step synth_ebr_repl make repl-synth
  step early_ebr_repl signoff run signoff/ebr_repl.toml --early build/ebr_repl/1_synth.v \
    -j "$(share 1 5)" --out build/ci/early_ebr_repl &
  step place_ebr_repl make -j "$(share 1 5)" repl-place-views
  wait
} &
repl=$!

# the top's netlist, which needs no partition view until it is linked
step netlist_ebr_top make top-netlist &
netlist=$!

# Two makes must never build the same files, so the top's synthesis waits
# for every make above.
wait $bank $repl $netlist

# the bank's early checks, beside the top's synthesis
{
  step early_ebr_bank signoff run signoff/ebr_bank.toml --early build/ebr_bank/3_1_global_place.odb \
    -j "$(share 1 5)" --out build/ci/early_ebr_bank
  step floorplan_bad_input sh tests/flow/check_floorplan_bad.sh build/ebr_bank/3_1_global_place.odb
} &

# the top on its synthesized netlist and the placed partitions' views
step synth_ebr_top make -j "$(share 1 5)" top-synth early-views
step early_ebr_top signoff run signoff/ebr_top.toml --early build/ebr_top/1_synth.v -D partition_views=build/views/place \
  -j "$(share 1 2)" --out build/ci/early_ebr_top

wait

# summary
passed=$(grep -l -x pass build/ci/*.status | wc -l)
failures=$(grep -L -x pass build/ci/*.status | xargs -r -n 1 basename -s .status)
failed=$(echo -n "$failures" | grep -c .)
[ "$failed" -eq 0 ] || echo "failed:" $failures
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
