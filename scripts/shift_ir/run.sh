#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/shift_ir}
database=${CHECK_ODB:-build/orfs/results/ihp-sg13g2/gavdos_dfr/eco/6_final.odb}
threads=${MEASURE_THREADS:-3}
lib=$FLOW_HOME/platforms/ihp-sg13g2/lib
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"
rm -f "$out"/period_*.vcd "$out"/*.voltage.csv

# netlist
CHECK_ODB=$database NETLIST=$out/gavdos_dfr.v openroad -no_init -exit -log "$out/netlist.log" \
  scripts/shift_ir/netlist.tcl

# cell models from Liberty
# the kit's models update Q at once, so in Icarus a flop on a deeper clock branch takes its
# neighbour's new value. models written from Liberty update Q nonblocking
yosys -q -p "read_liberty -ignore_miss_func $lib/sg13g2_stdcell_slow_1p08V_125C.lib; write_verilog -noattr $out/cells.v"

# random-fill shift
iverilog -g2012 -DFUNCTIONAL -s shift_ir_tb -o "$out/shift_ir.vvp" \
  scripts/shift_ir/shift_ir_tb.sv "$out/gavdos_dfr.v" "$out/cells.v" scripts/shift_ir/clock_gate.v \
  $kit/sg13g2_io/verilog/sg13g2_io.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  2> >(grep -v "sorry: ifnone" >&2)
vvp -n "$out/shift_ir.vvp" +vcd="$out/shift.vcd" | tee "$out/simulation.log"
grep -qx "SHIFT-IR SIMULATION PASS" "$out/simulation.log"

# one activity file per core period
read -r start period count < <(awk '$1 == "window" {print $2, $3, $4}' "$out/simulation.log")
tclsh scripts/shift_ir/slice_vcd.tcl "$out/shift.vcd" "$start" "$period" "$count" "$out"

# power of the worst period and static drop
CHECK_ODB=$database SHIFT_IR_DIR=$out openroad -no_init -threads "$threads" -exit -log "$out/power_grid.log" \
  scripts/shift_ir/power_grid.tcl
