# func: group gates open, functional clocks through the test muxes
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the shift-state register holds its idle state while test_mode is low, so the
# scan enable it drives is 0 and no scan data path is live
set_case_analysis 0 [get_pins u_core/u_clock_reset/u_scan_enable/u_cell/X]
set test_pins_held 1

source flow/sdc/flow.sdc
