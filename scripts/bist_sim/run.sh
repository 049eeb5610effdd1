#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
work=${1:-$project/build/measure/bist_sim}
mkdir -p "$work"
work=$(cd "$work" && pwd)
odb=${BIST_ODB:-$project/build/orfs/results/ihp-sg13g2/gavdos_dfr/eco/6_final.odb}
cd "$project"

fail() {
  echo "BIST_SIM FAILED: $1"
  exit 1
}

for tool in openroad verilator iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
for file in "$odb" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [ -f "$file" ] || fail "$file not found"
done
echo "bist_sim: netlist from $odb"

# expected signature
# Icarus cannot elaborate the classes of the reference model, so its bist_signature runs in a small Verilator build
verilator --binary -j 2 -Wno-fatal -Wno-lint -Wno-style --Mdir "$work/expected" --top-module bist_expected \
  model/dfr_model_pkg.sv scripts/bist_sim/bist_expected.sv > "$work/expected.log" 2>&1 || {
  tail -20 "$work/expected.log"; fail "reference model build"; }
expected=$("$work/expected/Vbist_expected" | grep -E '^[0-9a-f]{16}$') || fail "no signature from the reference model"
echo "bist_sim: expected signature $expected"

SCAN_ODB=$odb NETLIST=$work/gavdos_dfr.v openroad -no_init -threads 2 -exit scripts/shift_sim/write_netlist.tcl \
  > "$work/netlist.log" 2>&1 || { tail -20 "$work/netlist.log"; fail "no netlist"; }

# cell models as in the shift simulation
# The specify blocks and delayed_* nets go because Icarus refuses them.  Flop and latch
# outputs get 0.1 ns so that a register behind a deeper clock branch samples the old value.
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' -e 's/delayed_//g' \
  -e 's/^\([[:space:]]*\)\(buf\|not\) (\(Q\|Q_N\), \(int_fwire_IQN\?\));/\1\2 #0.1 (\3, \4);/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
  "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$work/sg13g2_io.v"

start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -o "$work/bist_bench.vvp" -s bist_bench \
  scripts/bist_sim/bist_bench.sv "$work/gavdos_dfr.v" "$work/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$work/sg13g2_io.v" "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compile"; }
compiled=$(date +%s)

# BIST_FLIP_BIT inverts one bit of the expected signature, to see the check fail
flip=()
[ -z "${BIST_FLIP_BIT:-}" ] || flip=(+flip_bit="$BIST_FLIP_BIT")
status=0
timeout "${BIST_TIMEOUT:-3600}" vvp -n "$work/bist_bench.vvp" +expected="$expected" "${flip[@]}" \
  > "$work/bist.log" 2>&1 || status=$?
finished=$(date +%s)

grep -E '^(BIST_SIM ERROR|bist_sim)' "$work/bist.log" | head -40 || true
echo "bist_sim: compile $((compiled - start)) s, run $((finished - compiled)) s"
[ $status -ne 124 ] || fail "time-out after ${BIST_TIMEOUT:-3600} s"
[ $status -eq 0 ] || fail "vvp exit status $status"
result=$(grep -E '^BIST_SIM (PASSED|FAILED)' "$work/bist.log" | tail -1 || true)
case $result in
  "BIST_SIM PASSED")
    echo "$result"
    exit 0
    ;;
  "BIST_SIM FAILED"*)
    echo "$result"
    exit 1
    ;;
esac
fail "no verdict in $work/bist.log"
