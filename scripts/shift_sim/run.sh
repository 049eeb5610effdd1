#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
export ORFS_WORK=${ORFS_WORK:-$project/build/orfs}
export SCAN_ODB=${SCAN_ODB:-$ORFS_WORK/results/ihp-sg13g2/gavdos_dfr/base/3_place.odb}
work=${SHIFT_WORK:-$ORFS_WORK/shift_sim}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
cd "$project"

for tool in openroad iverilog vvp python3; do
  command -v $tool >/dev/null || { echo "SHIFT_SIM FAILED: $tool not found"; exit 1; }
done

# description and netlist from the same database
# SCAN_ENABLE_RULE=release1 admits a release 1 database, whose SRAM capture registers unload unknown bits
if [ -z "${SCAN_DESCRIPTION:-}" ]; then
  export SCAN_DESCRIPTION=$work/gavdos_dfr.scan.json
  openroad -no_init -exit scripts/scan_description.tcl > "$work/description.log" 2>&1 || {
    tail -20 "$work/description.log"; echo "SHIFT_SIM FAILED: no scan description"; exit 1; }
fi
NETLIST=$work/gavdos_dfr.v openroad -no_init -exit scripts/shift_sim/write_netlist.tcl > "$work/netlist.log" 2>&1 || {
  tail -20 "$work/netlist.log"; echo "SHIFT_SIM FAILED: no netlist"; exit 1; }

# cell models
# Icarus refuses the kit's specify blocks, and the timing checks drive the
# delayed_* nets, so both go.  Flop and latch outputs get 0.1 ns so that a
# register behind a deeper clock branch still samples the old value, as
# zero-delay models lose shifted bits otherwise.
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' -e 's/delayed_//g' \
  -e 's/^\([[:space:]]*\)\(buf\|not\) (\(Q\|Q_N\), \(int_fwire_IQN\?\));/\1\2 #0.1 (\3, \4);/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$work/sg13g2_io.v"

python3 scripts/shift_sim/gen_bench.py "$SCAN_DESCRIPTION" "$work/shift_bench.sv" || {
  echo "SHIFT_SIM FAILED: no bench"; exit 1; }

start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -o "$work/shift_bench.vvp" -s shift_bench \
  "$work/shift_bench.sv" "$work/gavdos_dfr.v" "$work/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$work/sg13g2_io.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/compile.log" 2>&1 || {
  tail -20 "$work/compile.log"; echo "SHIFT_SIM FAILED: compile"; exit 1; }
compiled=$(date +%s)
timeout ${SHIFT_TIMEOUT:-3600} vvp -n "$work/shift_bench.vvp" ${SHIFT_PLUSARGS:-} > "$work/shift.log" 2>&1 || true
finished=$(date +%s)

grep -E '^(ERROR|shift_sim)' "$work/shift.log" | head -40
echo "shift_sim: compile $((compiled - start)) s, run $((finished - compiled)) s"
grep -q '^SHIFT_SIM PASSED' "$work/shift.log" && { echo "SHIFT_SIM PASSED"; exit 0; }
echo "SHIFT_SIM FAILED"
exit 1
