# capture: every group pulses at core edge 4n
set_case_analysis 1 [get_ports test_mode]

# scan enable tree
# The scan enable is left free here, so that its tree is timed from the
# scan-state register: into every SCE pin and group gate enable within one core
# period for its rise, and at the launching edge as hold for its fall, which
# meets group 3's last shift pulse.  The group clocks all pulse at edge 4n in
# this mode, so each check is made against every group.  With the enable free,
# the chains' shift paths are timed here as well, at capture's waveform.

create_clock -name core_clk -period 9.765625 [get_ports core_clk]

# scan groups
# All four gates pass the same core period, one in four.
for {set group 0} {$group < 4} {incr group} {
  create_generated_clock -name scan_g$group -source [get_ports core_clk] -edges {1 2 9} \
    [get_pins u_core/u_clock_reset/u_gate_$group/u_cell/GCLK]
}

source flow/sdc/tester.sdc
