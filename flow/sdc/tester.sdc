# margins
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

source /opt/signoff/sdc.tcl

# tester pins on core_clk
# In test modes the tester drives and strobes every pin on core_clk, scan data
# on dmd_data[7:0] and mac_data[7:0] included.
set tester_inputs [get_ports {dmd_clk dmd_valid dmd_data[*] spi_sclk spi_csn spi_mosi scan_en rst_n}]
# at the pads these pins are timed against the core_clk pin edge
set core_arrival [list -clock core_clk]
set_input_delay {*}$core_arrival -max 4.0 $tester_inputs
set_input_delay {*}$core_arrival -min 0.0 $tester_inputs
set_output_delay {*}$core_arrival -max 4.0 [all_outputs]
set_output_delay {*}$core_arrival -min 0.0 [all_outputs]

# scan_en and rst_n
# The scan-state register samples scan_en, and rst_n clears it and the shift
# phase counter, on the ungated core_clk, at the edge that starts a tester
# cycle.  Both pins therefore have the window above against that edge: hold and
# removal at the edge itself, setup and recovery at the next one.
# Every other load of rst_n is held at 1.  The protocol keeps rst_n high from
# its release to after the last unload, and the shift simulation checks it at
# every core edge.  The group gates stay closed until the scan-state register
# enters shift, at least three core edges after the release, so no group clock
# edge meets the release at the synchronizers or behind their test bypass.
set_case_analysis 1 [get_pins {u_core/u_clock_reset/u_reset_*/stage*/RESET_B
  u_core/u_clock_reset/u_reset_*/u_cell/X}]

# strobes
# In the test modes each group pulses once in four core periods, at edge
# 4n + g in shift and at 4n in capture, so a value that a group launches holds
# until that group's next pulse.  The tester strobes each output in the core
# period before the next pulse of the group that drives it (scan description,
# Protocol): setup is judged four core periods after the launch, and hold at
# the launching edge.  The shift simulation checks in every cycle that no
# group pulses out of turn.
set_multicycle_path -setup 4 -from [get_clocks {scan_g0 scan_g1 scan_g2 scan_g3}] -to [all_outputs]
set_multicycle_path -hold 3 -from [get_clocks {scan_g0 scan_g1 scan_g2 scan_g3}] -to [all_outputs]
