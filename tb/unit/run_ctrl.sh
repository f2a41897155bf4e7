#!/bin/bash
# unit test of the top level's control units: lint, synthesis check and simulation
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_ctrl}
seed=${SEED:-1}
mkdir -p "$build"

control="ebr_clock_reset ebr_clock_gate ebr_sync ebr_root_gate ebr_age_timer ebr_regs ebr_regs_response_buffer ebr_table_engine"
code="ebr_secded39_enc ebr_secded39_dec"

sources=""
for module in $control $code; do
  if [ ! -f "$root/rtl/$module.v" ]; then
    echo "FAIL run_ctrl: rtl/$module.v missing"
    exit 1
  fi
  sources="$sources $root/rtl/$module.v"
done
icg_model=$root/tb/models/asap7_icg.v

for tool in verilator iverilog vvp yosys; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL run_ctrl: $tool not installed"
    exit 1
  fi
done

# lint
lint_failed=0
for top in ebr_clock_reset ebr_root_gate ebr_age_timer ebr_regs ebr_table_engine; do
  if ! verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-LATCH --top-module $top $sources $icg_model > "$build/lint_$top.log" 2>&1; then
    echo "lint failed: $top"
    cat "$build/lint_$top.log"
    lint_failed=1
  fi
done
if [ $lint_failed -ne 0 ]; then
  echo "FAIL run_ctrl: lint"
  exit 1
fi

# synthesis check
# The kit's clock gate is a black box here, so no latch may appear anywhere else.
for top in ebr_clock_reset ebr_root_gate ebr_age_timer ebr_regs ebr_table_engine; do
  if ! yosys -q -l "$build/synth_$top.log" -p "read_verilog -sv $sources; read_verilog -lib $icg_model; hierarchy -check -top $top; proc; check -assert; select -assert-none t:\$dlatch t:\$adlatch t:\$sr t:\$adff t:\$dffsr t:\$aldff" > /dev/null 2>&1; then
    echo "FAIL run_ctrl: synthesis check of $top, see $build/synth_$top.log"
    exit 1
  fi
done

# simulation
if ! iverilog -g2012 -o "$build/ctrl.vvp" -s ebr_ctrl_unit_tb "$root/tb/unit/ebr_ctrl_unit_tb.sv" $sources $icg_model > "$build/compile.log" 2>&1; then
  cat "$build/compile.log"
  echo "FAIL run_ctrl: compile"
  exit 1
fi
timeout 900 vvp -n "$build/ctrl.vvp" +seed=$seed > "$build/sim.log" 2>&1
grep -E "ERROR|FAIL|served" "$build/sim.log" | head -20
if ! grep -q "^PASS ebr_ctrl_unit_tb" "$build/sim.log" || grep -q "ERROR" "$build/sim.log"; then
  echo "FAIL run_ctrl: simulation, see $build/sim.log"
  exit 1
fi
echo "PASS run_ctrl"
