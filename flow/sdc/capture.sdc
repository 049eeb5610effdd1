# capture: every group pulses at core edge 4n
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the shift-state register leaves its shift state before the capture pulse, so
# the scan enable is 0 at capture
set_case_analysis 0 [get_pins u_core/u_clock_reset/u_scan_enable/u_cell/X]

create_clock -name core_clk -period 9.765625 [get_ports core_clk]

# scan groups
# All four gates pass the same core period, one in four.
for {set group 0} {$group < 4} {incr group} {
  create_generated_clock -name scan_g$group -source [get_ports core_clk] -edges {1 2 9} \
    [get_pins u_core/u_clock_reset/u_gate_$group/u_cell/GCLK]
}

source flow/sdc/tester.sdc
