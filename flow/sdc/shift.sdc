# shift: group g pulses at core edge 4n + g
set_case_analysis 1 [get_ports test_mode]
# the shift-state register holds its shift state through every shift pulse, so
# only the scan data paths are live
set_case_analysis 1 [get_pins u_core/u_clock_reset/u_scan_enable/u_cell/X]

create_clock -name core_clk -period 9.765625 [get_ports core_clk]

# scan groups
# Each group clock is defined at its gate output.  Group g takes the high
# phase of every fourth core period, starting g periods after the first.
for {set group 0} {$group < 4} {incr group} {
  create_generated_clock -name scan_g$group -source [get_ports core_clk] \
    -edges [list [expr {2 * $group + 1}] [expr {2 * $group + 2}] [expr {2 * $group + 9}]] \
    [get_pins u_core/u_clock_reset/u_gate_$group/u_cell/GCLK]
}

source flow/sdc/tester.sdc
