# func: group gates open, functional clocks through the test muxes
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set test_pins_held 1

source flow/sdc/flow.sdc
