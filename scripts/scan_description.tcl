# a description is written only for chains that pass the check
source [file join [file dirname [info script]] check_chains.tcl]

set output [expr {[info exists ::env(SCAN_DESCRIPTION)] ? $::env(SCAN_DESCRIPTION) : "$work/scan/gavdos_dfr.scan.json"}]
file mkdir [file dirname $output]
set out [open $output w]

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

puts $out "\{"
puts $out "  \"design\": \"gavdos_dfr\","
puts $out "  \"database\": [quoted $database],"
puts $out "  \"scan_flops\": $total,"

# test pins
puts $out "  \"test_pins\": \{"
puts $out "    \"clock\": \"core_clk\","
puts $out "    \"reset\": \"rst_n\","
puts $out "    \"test_mode\": 1,"
puts $out "    \"scan_enable\": \"scan_en\","
puts $out "    \"scan_inputs\": \[[join [lmap chain {0 1 2 3 4 5 6 7} {quoted "dmd_data\[$chain\]"}] {, }]\],"
puts $out "    \"scan_outputs\": \[[join [lmap chain {0 1 2 3 4 5 6 7} {quoted "mac_data\[$chain\]"}] {, }]\],"
puts $out "    \"held_inputs\": \{\"dmd_clk\": 0, \"dmd_valid\": 0, \"dmd_data\[11:8\]\": 0, \"spi_sclk\": 0, \"spi_csn\": 1, \"spi_mosi\": 0\}"
puts $out "  \},"

# clocking protocol
# Cycle edges count the rising core_clk edges of one tester cycle, 1 to 4.
# The cycle starts at the edge that sets the phase counter to 3, which is the
# third edge after rst_n rises with test_mode high, and scan_en is sampled at
# its fourth edge.
puts $out "  \"protocol\": \{"
puts $out "    \"core_period_ns\": 9.765625,"
puts $out "    \"core_periods_per_cycle\": 4,"
puts $out "    \"first_cycle_edge_after_reset\": 3,"
puts $out "    \"input_change_ns\": 2.0,"
puts $out "    \"output_strobe_ns\": 7.0,"
puts $out "    \"shift_edge\": \{\"scan_g0\": 1, \"scan_g1\": 2, \"scan_g2\": 3, \"scan_g3\": 4\},"
puts $out "    \"capture_edge\": 1,"
puts $out "    \"scan_en_sampled_at_edge\": 4,"
puts $out "    \"load\": \"scan_en high in cycle k; shift j in cycle k+j for j = 1 to N, N the longest chain; position p then holds the bit applied in shift N+1-p\","
puts $out "    \"capture\": \"scan_en falls after edge 3 of cycle k+N and stays low to cycle k+N+2; cycle k+N+1 idle; every group pulses at edge 1 of cycle k+N+2; cycle k+N+3 idle\","
puts $out "    \"unload\": \"scan_en high from cycle k+N+3; the strobe of cycle k+N+3+j shows position L+1-j of a chain of length L\","
puts $out "    \"reset\": \"rst_n low resets every scan flop to 0, the phase counter and the scan-enable state\","
puts $out "    \"restriction\": \"SCE follows scan_en directly, so group 3 captures at edge 4 of cycle k+N in place of its last shift\""
puts $out "  \},"

# chains
puts $out "  \"chains\": \["
for {set chain 0} {$chain < 8} {incr chain} {
  set length [llength [lsearch -all -not -glob [lmap inst $elements($chain) {[$inst getMaster] getName}] sg13g2_dllrq*]]
  puts $out "    \{"
  puts $out "      \"name\": \"chain$chain\","
  puts $out "      \"scan_in\": \"dmd_data\[$chain\]\","
  puts $out "      \"scan_out\": \"mac_data\[$scan_out($chain)\]\","
  puts $out "      \"group\": $chain_group($chain),"
  puts $out "      \"clock\": \"scan_g$chain_group($chain)\","
  puts $out "      \"length\": $length,"
  puts $out "      \"lockup_latches\": $chain_latches($chain),"
  puts $out "      \"subtrees\": \[[join [lmap subtree $chain_subtrees($chain) {quoted $subtree}] {, }]\],"
  puts $out "      \"cells\": \["
  set position 0
  set lines {}
  foreach inst $elements($chain) {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_dllrq* $master]} {
      lappend lines "        \{\"kind\": \"lockup\", \"instance\": [quoted [plain_name $inst]], \"cell\": \"$master\"\}"
    } else {
      incr position
      lappend lines "        \{\"kind\": \"flop\", \"position\": $position, \"instance\": [quoted [plain_name $inst]], \"cell\": \"$master\", \"subtree\": \"$subtree_of($inst)\"\}"
    }
  }
  puts $out [join $lines ",\n"]
  puts $out "      \]"
  puts $out "    \}[expr {$chain < 7 ? "," : ""}]"
}
puts $out "  \]"
puts $out "\}"
close $out
puts "scan description: $output"
