# flops that stay off the chains
# The shift phase counter and the scan-enable state machine sequence the
# group gates, and a synchronizer's first stage must never end a chain.
set plain_flops [get_cells -quiet {u_core/u_clock_reset/phase* u_core/u_clock_reset/scan_state*}]
set plain_flops [concat $plain_flops [get_cells -quiet {u_core/*/stage1* u_core/*/*/stage1*}]]
if {[llength $plain_flops] == 0} {
  utl::error FLW 910 "no shift sequencer or synchronizer flops found"
}

# plain to scan flops, before the power grid, where scan_replace crashes
set_dont_touch $plain_flops
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
unset_dont_touch $plain_flops
utl::info FLW 911 "[llength $plain_flops] flops kept off the scan chains"
