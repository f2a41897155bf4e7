#!/usr/bin/env bash
# unit test and trial synthesis of the replication partition
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/rtl_repl"
mkdir -p "$build"
cd "$build"

if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7/lib/NLDM" ]; then
  echo "FAIL run_repl: FLOW_HOME does not hold the ASAP7 libraries"
  exit 1
fi

for tool in verilator iverilog vvp yosys sta gzip; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL run_repl: $tool not found"
    exit 1
  fi
done

rtl=("$root/rtl/ebr_repl.v" "$root/rtl/ebr_repl_flood_queue.v" "$root/rtl/ebr_repl_head_reader.v"
     "$root/rtl/ebr_repl_walker.v" "$root/rtl/ebr_repl_replica_queue.v" "$root/rtl/ebr_repl_table.v"
     "$root/rtl/ebr_ram_head.v" "$root/rtl/ebr_ram_node.v")
models="$root/tb/models/fakeram_models.v"
bench="$root/tb/unit/ebr_repl_unit_tb.sv"

# lint
# the scan ports stay unconnected until the flow stitches the chains
cat > lint.vlt <<VLT
\`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*/rtl/ebr_repl.v" -match "*scan_*"
lint_off -rule DECLFILENAME -file "*/tb/models/fakeram_models.v"
VLT
verilator --lint-only -Wall --top-module ebr_repl lint.vlt "${rtl[@]}" "$models" > lint.log 2>&1 || {
  cat lint.log
  echo "FAIL run_repl: lint"
  exit 1
}
echo "lint clean"

# Icarus
iverilog -g2012 -o repl_icarus.vvp -s ebr_repl_unit_tb "$bench" "${rtl[@]}" "$models" 2>&1 | tee icarus_build.log
timeout 600 vvp -n repl_icarus.vvp > icarus.log 2>&1 || true
grep -E "^(rate|short|cases|ERROR|PASS|FAIL)" icarus.log || true
if ! grep -q "^PASS ebr_repl unit" icarus.log || grep -q "^ERROR" icarus.log; then
  echo "FAIL run_repl: Icarus"
  exit 1
fi

# Verilator
rm -rf obj_verilator
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module ebr_repl_unit_tb \
  -Mdir obj_verilator -o repl_verilator lint.vlt "$bench" "${rtl[@]}" "$models" > verilator_build.log 2>&1 || {
  tail -30 verilator_build.log
  echo "FAIL run_repl: Verilator build"
  exit 1
}
timeout 600 obj_verilator/repl_verilator > verilator.log 2>&1 || true
if ! grep -q "^PASS ebr_repl unit" verilator.log || grep -q "^ERROR" verilator.log; then
  grep -E "^(ERROR|FAIL)" verilator.log || tail -5 verilator.log
  echo "FAIL run_repl: Verilator"
  exit 1
fi
echo "Verilator pass"

# trial synthesis on the RVT SS libraries, SRAMs as black boxes
lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"
mkdir -p lib
libs=()
for group in AO INVBUF OA SIMPLE; do
  source_lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz | head -1)
  gzip -dc "$source_lib" > "lib/$(basename "$source_lib" .gz)"
  libs+=("lib/$(basename "$source_lib" .gz)")
done
sequential="$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
libs+=("$sequential")
macros=("$lib_dir/fakeram7_256x32.lib" "$lib_dir/fakeram_256x64.lib")

{
  for lib in "${macros[@]}"; do echo "read_liberty -lib $lib"; done
  for lib in "${libs[@]}"; do echo "read_liberty -lib $lib"; done
  echo "read_verilog -sv ${rtl[*]}"
  echo "synth -flatten -top ebr_repl"
  echo "dfflibmap -liberty $sequential -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*"
  echo "abc -D 1000 $(printf -- '-liberty %s ' "${libs[@]}") -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"
  echo "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L"
  echo "opt_clean -purge"
  echo "tee -o stat.txt stat $(printf -- '-liberty %s ' "${libs[@]}")"
  echo "write_verilog -noattr ebr_repl_netlist.v"
} > synth.ys
yosys -q -l yosys.log synth.ys > /dev/null || {
  tail -20 yosys.log
  echo "FAIL run_repl: synthesis"
  exit 1
}
cells=$(awk '/cells$/ {print $1; exit}' stat.txt)
if [ -z "$cells" ]; then
  echo "FAIL run_repl: no cell count in stat.txt"
  exit 1
fi
echo "cells $cells"

# walk loop at SS without wires: node SRAM output back to a node SRAM address
cat > loop.tcl <<TCL
foreach lib [list ${libs[*]} ${macros[*]}] { read_liberty \$lib }
read_verilog ebr_repl_netlist.v
link_design ebr_repl
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty 30 [get_clocks clk]
report_checks -from [get_pins u_ram_node*/rd_out*] -to [get_pins u_ram_node*/addr_in*] -digits 1
report_checks -from [get_pins u_ram_node*/rd_out*] -to [get_pins u_ram_node*/ce_in] -digits 1
report_checks -digits 1
TCL
sta -no_init -exit loop.tcl > loop.log 2>&1 || {
  tail -20 loop.log
  echo "FAIL run_repl: timing report"
  exit 1
}
depth=$(awk '/Startpoint: u_ram_node/ {n = 0; inside = 1} inside && /\/Y \(/ {n++} inside && /addr_in/ {print n; exit}' loop.log)
slack=$(awk '/slack/ {print $1; exit}' loop.log)
worst=$(awk '/slack/ {value = $1} END {print value}' loop.log)
if [ -z "$depth" ] || [ -z "$slack" ] || [ -z "$worst" ]; then
  echo "FAIL run_repl: walk loop not found in loop.log"
  exit 1
fi
echo "walk loop: $depth cells, slack $slack ps before placement; worst path slack $worst ps"
