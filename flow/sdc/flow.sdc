# core_clk
create_clock -name core_clk -period 9.765625 [get_ports core_clk]

# mac_div and mac_clk
# The divider is created on the test mux output, a gate after its register,
# where its sinks' branch starts in every mode.  (A clock on the register's own
# output also stopped the flow's tree builder, which the clock distribution
# script now stands in for.)
create_generated_clock -name mac_div -divide_by 2 -source [get_ports core_clk] \
  [get_pins u_core/u_clock_reset/u_mux_mac/u_cell/X]
# forwarded on its own pad, so the MAC bus is timed against the pin
create_generated_clock -name mac_clk -divide_by 1 -source [get_pins u_core/u_clock_reset/u_mux_mac/u_cell/X] \
  [get_ports mac_clk]

# dmd_clk
create_clock -name dmd_clk -period 39.0625 [get_ports dmd_clk]

# spi_sclk
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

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

# demodulator bus, both dmd_clk edges at the pin
# dmd_valid is sampled at the rising edge only, but it changes in the window of
# the falling edge before it as well
set dmd_inputs [get_ports {dmd_data[*] dmd_valid}]
set_input_delay -clock dmd_clk -max 8.0 $dmd_inputs
set_input_delay -clock dmd_clk -min 0.0 $dmd_inputs
set_input_delay -clock dmd_clk -clock_fall -max 8.0 -add_delay $dmd_inputs
set_input_delay -clock dmd_clk -clock_fall -min 0.0 -add_delay $dmd_inputs

# MAC bus, against the forwarded clock
set mac_outputs [get_ports {mac_data[*] mac_valid mac_sop}]
set_output_delay -clock mac_clk -max 9.0 $mac_outputs
set_output_delay -clock mac_clk -min 0.0 $mac_outputs

# SPI, mode 0
set_input_delay -clock spi_sclk -max 45.0 [get_ports {spi_mosi spi_csn}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_csn}]
set_output_delay -clock spi_sclk -max 50.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# reset, interrupt and test pins on core_clk
# at the pads these pins are timed against the core_clk pin edge
set core_arrival [list -clock core_clk]
set_input_delay {*}$core_arrival -max 1.0 [get_ports {rst_n test_mode}]
set_input_delay {*}$core_arrival -max 4.0 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {rst_n test_mode scan_en}]
# irq is a level that the host samples through its own synchronizer, so its
# budget only keeps the pad's delay into the board load inside one core period
set_output_delay {*}$core_arrival -max 1.0 [get_ports irq]
set_output_delay {*}$core_arrival -min 0.0 [get_ports irq]

# asynchronous crossings
# dmd_clk and spi_sclk have no phase relation to core_clk.  Every path between
# them passes a two-flop synchronizer or a Gray-coded pointer, so setup is
# bounded to one core period for the pointer skew and hold is not checked.
foreach other {dmd_clk spi_sclk} {
  set_max_delay 9.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $other]
  set_false_path -hold -from [get_clocks $other] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $other]
}
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks dmd_clk] -to [get_clocks core_clk]
# From spi_sclk only a request toggle crosses, with the command words that it
# qualifies, and no pointer.  The registers take the words two core edges after
# the toggle reaches the first synchronizer stage, so two core periods bound
# them.  The words' paths also carry the hold delay that capture mode needs,
# where the SPI flops are clocked through their test mux.
set_max_delay 19.0 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]

# functional pins in the test modes, for the flow's repair
# With test_mode free, the demodulator and SPI flops also see core_clk through
# their test muxes, and dmd_data[7:0] also reach the chain heads.  The tester
# drives these pins on core_clk in the test modes (tester.sdc), where hold at
# the group clocks' insertion is the binding check.  The flow times them
# against core_clk as well, so that repair sees that hold; their setup
# window in the test modes is not one core period, so -max is 0 here and
# shift.sdc and capture.sdc time it.  Their functional clocks never reach a
# core_clk flop, and core_clk data never reach spi_miso against spi_sclk.
if {![info exists test_pins_held] || !$test_pins_held} {
  set tester_inputs [get_ports {dmd_data[*] dmd_valid spi_mosi spi_csn}]
  set_input_delay -clock core_clk -max 0.0 -add_delay $tester_inputs
  set_input_delay -clock core_clk -min 0.0 -add_delay $tester_inputs
  set_false_path -from [get_clocks {dmd_clk spi_sclk}] \
    -through [get_pins {u_pad_dmd_data_*/p2c u_pad_dmd_valid/p2c u_pad_spi_mosi/p2c u_pad_spi_csn/p2c}] \
    -to [get_clocks core_clk]
  set_false_path -from [get_clocks core_clk] -to [get_ports spi_miso]
}

# reset bypass
# With test_mode free, rst_n also reaches every register through the bypass
# muxes of the reset synchronizers.  That path exists only in the test modes,
# where rst_n is held high (shift.sdc, capture.sdc), so the flow leaves it
# untimed and puts no delay cells on the pin.
if {![info exists test_pins_held] || !$test_pins_held} {
  set_false_path -from [get_ports rst_n] -through [get_pins {u_core/u_clock_reset/u_reset_*/u_cell/A1}]
}

# scan paths that only the test modes use
# The chains enter the SPI flops from dmd_data and leave through the scan-out
# muxes.  spi_sclk is replaced by scan_g0 in the test modes, and test_mode is
# static, so neither path exists while these clocks run; shift.sdc times both.
if {![info exists test_pins_held] || !$test_pins_held} {
  set_false_path -from [get_ports {dmd_data[*]}] -to [get_clocks spi_sclk]
  set_false_path -from [get_ports test_mode] -to [get_ports {mac_data[*]}]
  # core_clk data reach mac_data[7:0] only as the chain ends behind the scan-out
  # muxes; the functional bus is launched by mac_div
  set_false_path -from [get_clocks core_clk] -to [get_ports {mac_data[*]}]
}

# reset synchronizers
# rst_n is asynchronous at the board.  It clears both stages of a synchronizer
# at once, and stage2 samples stage1, which is still low at an edge that a
# release may straddle, so the synchronized reset leaves one edge later at
# most.  The pin is therefore bounded to one core period into the stages, with
# no recovery or removal check at an edge.
set reset_stages [get_pins {u_core/u_clock_reset/u_reset_*/stage*/RESET_B}]
set_max_delay 9.0 -ignore_clock_latency -from [get_ports rst_n] -to $reset_stages
set_false_path -hold -from [get_ports rst_n] -to $reset_stages

# shift-phase and scan-state registers
# In func they load their reset values as data while test_mode is low, so the
# pin has the same bound there.  In the test modes the tester releases rst_n
# on core_clk and counts its cycles from that release, so the flow times
# recovery and removal at these registers, as shift.sdc and capture.sdc do.
set test_sequencers [get_pins {u_core/u_clock_reset/phase*/RESET_B
  u_core/u_clock_reset/scan_state*/RESET_B}]
if {[info exists test_pins_held] && $test_pins_held} {
  set_max_delay 9.0 -ignore_clock_latency -from [get_ports rst_n] -to $test_sequencers
  set_false_path -hold -from [get_ports rst_n] -to $test_sequencers
}
