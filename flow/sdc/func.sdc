# func: group gates open, functional clocks through the test muxes
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the shift-state register holds its idle state while test_mode is low, so the
# scan enable it drives is 0 and no scan data path is live
set_case_analysis 0 [get_pins u_core/u_clock_reset/u_scan_enable/u_cell/X]
set test_pins_held 1

source flow/sdc/flow.sdc

# scan inputs
# dmd_data[7:0] also feed the SCD pins of the chain heads, which func never
# samples, since SCE is held at 0 above.  These wires carry tester data only
# in the test modes, where shift.sdc and capture.sdc time them, and they take
# the hold delay that those modes need.  Here they keep a bound of one
# dmd_clk period, in place of the crossing bound from dmd_clk, and no hold.
set scan_inputs [get_ports {dmd_data[0] dmd_data[1] dmd_data[2] dmd_data[3] dmd_data[4] dmd_data[5] dmd_data[6] dmd_data[7]}]
set_max_delay 39.0625 -ignore_clock_latency -from $scan_inputs -to [get_clocks {core_clk spi_sclk mac_div}]
set_false_path -hold -from $scan_inputs -to [get_clocks {spi_sclk mac_div}]
