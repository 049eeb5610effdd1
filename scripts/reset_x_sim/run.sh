#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:-build/reset_x}
rtl=${RTL_DIR:-rtl}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# Icarus rejects the enum assignments of dfr_clock_reset, so the slang front end elaborates the
# RTL as synthesis reads it, and it is written out as word-level Verilog without optimization
yosys -q -l "$out/elaborate.log" -p "
  read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
  read_slang --top gavdos_dfr $rtl/*.sv
  hierarchy -top gavdos_dfr
  bwmuxmap
  write_verilog -noattr $out/gavdos_dfr_rtl.v"

# kit models, SRAM in its functional view
iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$out/reset_x.vvp" \
  scripts/reset_x_sim/reset_x_tb.sv "$out/gavdos_dfr_rtl.v" \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_io/verilog/sg13g2_io.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  2> >(grep -v "sorry: ifnone" >&2)

vvp -n "$out/reset_x.vvp" | tee "$out/reset_x.log"
tail -n 1 "$out/reset_x.log" | grep -qx "RESET-X PASS"
