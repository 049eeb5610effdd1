#!/bin/bash
# Rounds of repair on the routed database, one sign-off mode and corner set
# each (flow/scripts/eco.tcl), and a last round that routes what they changed.
# Every mode is repaired at one corner at a time: in a session that holds both
# corners, the generated clocks (mac_div, the scan group clocks) take the slow
# corner's latency up to their source pins at the fast corner too, and the
# fast corner then reads hold misses that sign-off does not see.
#   scripts/eco.sh IN.odb OUT.odb LOG_DIR
set -euo pipefail
in=$1
out=$2
logs=$3
threads=${ECO_THREADS:-8}
mkdir -p "$logs" "$(dirname "$out")"
work=$(dirname "$out")/eco_rounds
mkdir -p "$work"

# The first rounds judge the nets that an earlier round changed without their
# wires, which only the route round gives back; rounds 8 to 10 repair and
# route again once every net is routed.  Rounds 11 to 17 go through every mode
# once more on the routed result: the hold cells of the fast rounds, laid
# where the routed clock tree spreads its sinks by over a nanosecond, had cost
# func and test-mode setup (-0.59 and -1.54 ns on run 12 after round 10).
# Round 11 also buffers long nets over the slew limits (eco.tcl, step
# electrical).  Round 12 puts delay cells in front of the output pads whose hold
# misses at the fast corner (eco.tcl, step ports), which repair_timing cannot
# mend; the MAC bus's nets are routed again in rounds 7 and 10 and the
# test-mode rounds leave them alone, so they are judged once, in the last func
# round at the fast corner.
# Rounds 18 and 19 buffer, after the last routing, the nets that the routed
# extraction shows over the slew or capacitance limits, and route them: on trial
# run 18a the antenna diodes of round 17 took one buf_1's net to 304.5 fF of its
# 300 fF at sign-off, after round 11 had judged it under the limit.
# ECO_FROM=N starts at round N, with IN the database that round N-1 wrote.
# name  sdc  corners  steps  setup_margin  hold_margin
rounds=(
  "1_func_slow flow/sdc/func.sdc slow clock,design,setup,hold 0.2 0.05"
  "2_func_fast flow/sdc/func.sdc fast hold 0.0 0.05"
  "3_shift_slow flow/sdc/shift.sdc slow setup,hold 0.2 0.05"
  "4_shift_fast flow/sdc/shift.sdc fast hold 0.0 0.05"
  "5_capture_slow flow/sdc/capture.sdc slow setup,hold 0.2 0.05"
  "6_capture_fast flow/sdc/capture.sdc fast hold 0.0 0.05"
  "7_route flow/sdc/func.sdc slow route 0.0 0.0"
  "8_func_slow flow/sdc/func.sdc slow design,setup,hold 0.1 0.05"
  "9_func_fast flow/sdc/func.sdc fast hold 0.0 0.05"
  "10_route flow/sdc/func.sdc slow route 0.0 0.0"
  "11_func_slow flow/sdc/func.sdc slow design,electrical,setup,hold 0.1 0.05"
  "12_func_fast flow/sdc/func.sdc fast ports,hold 0.0 0.05"
  "13_shift_slow flow/sdc/shift.sdc slow setup,hold 0.1 0.05"
  "14_shift_fast flow/sdc/shift.sdc fast hold 0.0 0.05"
  "15_capture_slow flow/sdc/capture.sdc slow setup,hold 0.1 0.05"
  "16_capture_fast flow/sdc/capture.sdc fast hold 0.0 0.05"
  "17_route flow/sdc/func.sdc slow route 0.0 0.0"
  "18_func_slow flow/sdc/func.sdc slow electrical 0.0 0.0"
  "19_route flow/sdc/func.sdc slow route 0.0 0.0"
)

current=$in
from=${ECO_FROM:-1}
for round in "${rounds[@]}"; do
  read -r name sdc corners steps setup_margin hold_margin <<<"$round"
  if [ "${name%%_*}" -lt "$from" ]; then
    continue
  fi
  next=$work/$name.odb
  echo "eco: round $name"
  ECO_IN=$current ECO_OUT=$next ECO_SDC=$sdc ECO_CORNERS=${corners//,/ } ECO_STEPS=${steps//,/ } \
    ECO_SETUP_MARGIN=$setup_margin ECO_HOLD_MARGIN=$hold_margin ECO_THREADS=$threads \
    ECO_LIB_DIR=${ECO_LIB_DIR:?} ECO_SLEW_LIMIT=${ECO_SLEW_LIMIT:-1.8} ECO_MACRO_SLEW_LIMIT=${ECO_MACRO_SLEW_LIMIT:-0.45} ECO_CLOCK_SLEW=${ECO_CLOCK_SLEW:-0.18} \
    ECO_PORT_SETUP_KEEP=${ECO_PORT_SETUP_KEEP:-3.0} \
    openroad -no_init -threads "$threads" -exit -log "$logs/eco_$name.log" flow/scripts/eco.tcl >/dev/null
  grep -E 'FLW-09(4[0-9]|5[0-3])' "$logs/eco_$name.log"
  test -s "$next"
  current=$next
done
cp "$current" "$out"
