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
puts $out "  \"test_mode_enabled_flops\": $test_mode_enabled,"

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
puts $out "    \"capture\": \"scan_en low at edge 4 of cycle k+N; cycle k+N+1 idle; every group pulses at edge 1 of cycle k+N+2; cycle k+N+3 idle; scan_en is ignored at edge 4 of cycles k+N+1 and k+N+2\","
puts $out "    \"capture_by_enable\": \{\"scan_enable\": \"the flop captures D\", \"test_mode\": \"the flop shifts once more and takes the pre-capture bit of the flop before it in the chain, through a lockup latch where there is one, or at position 1 the scan input as driven in the capture cycle\"\},"
puts $out "    \"unload\": \"scan_en high from cycle k+N+3; the strobe of cycle k+N+3+j shows position L+1-j of a chain of length L\","
puts $out "    \"reset\": \"rst_n low resets every scan flop to 0, the phase counter and the scan-enable state; rst_n is held high from before the first shift to after the last unload\","
puts $out "    \"sce\": \"with enable scan_enable, SCE follows the registered shift state, which changes at edge 4 after group 3 has shifted; with enable test_mode, SCE is test_mode and stays high\","
puts $out "    \"sram_enables_low\": \[\"A_MEN\", \"A_BIST_EN\", \"A_BIST_MEN\"\]"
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
      lappend lines "        \{\"kind\": \"flop\", \"position\": $position, \"instance\": [quoted [plain_name $inst]], \"cell\": \"$master\", \"subtree\": \"$subtree_of($inst)\", \"enable\": \"$enable_of($inst)\"\}"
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

# chain list for doc/scan.rst
proc thousands {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

proc row {cells} {
  set lines [list "   * - [lindex $cells 0]"]
  foreach cell [lrange $cells 1 end] {
    lappend lines "     - $cell"
  }
  join $lines "\n"
}

if {[info exists ::env(SCAN_CHAINS)]} {
  set source [file join [file tail [file dirname $database]] [file tail $database]]
  set run [expr {[info exists ::env(SCAN_RUN)] && $::env(SCAN_RUN) ne "" ? " of $::env(SCAN_RUN)" : ""}]
  set lines {}
  lappend lines ".. Generated by scripts/scan_description.tcl (make scan_chains). Do not edit."
  lappend lines ""
  lappend lines "These tables are generated from ``$source``$run, which holds [thousands $total] scan flops."
  lappend lines ""

  lappend lines ".. list-table:: Chains"
  lappend lines "   :header-rows: 1"
  lappend lines "   :widths: 8 8 15 15 8 10 12 24"
  lappend lines ""
  lappend lines [row {Chain Group "Scan in" "Scan out" Flops "Lockup latches" "SCE from test_mode" "Subtrees in shift order"}]
  for {set chain 0} {$chain < 8} {incr chain} {
    set chain_flops($chain) {}
    foreach inst $elements($chain) {
      if {![string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
        lappend chain_flops($chain) $inst
      }
    }
    lappend lines [row [list $chain $chain_group($chain) "``dmd_data\[$chain\]``" "``mac_data\[$scan_out($chain)\]``" \
      [llength $chain_flops($chain)] $chain_latches($chain) $chain_test_mode($chain) [join $chain_subtrees($chain) ", "]]]
  }
  lappend lines ""

  lappend lines ".. list-table:: Chain ends"
  lappend lines "   :header-rows: 1"
  lappend lines "   :widths: 10 45 45"
  lappend lines ""
  lappend lines [row {Chain "Position 1, next to the scan input" "Last position, next to the scan output"}]
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend lines [row [list $chain "``[plain_name [lindex $chain_flops($chain) 0]]``" "``[plain_name [lindex $chain_flops($chain) end]]``"]]
  }
  lappend lines ""

  set latch_rows {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set position 0
    set previous ""
    set pending ""
    foreach inst $elements($chain) {
      if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
        set pending $inst
        continue
      }
      incr position
      if {$pending ne ""} {
        lappend latch_rows [row [list $chain "``[plain_name $pending]``" [expr {$position - 1}] \
          $subtree_of($previous) $subtree_of($inst)]]
        set pending ""
      }
      set previous $inst
    }
  }
  if {[llength $latch_rows] > 0} {
    lappend lines ".. list-table:: Lockup latches"
    lappend lines "   :header-rows: 1"
    lappend lines "   :widths: 10 30 16 22 22"
    lappend lines ""
    lappend lines [row {Chain Latch "After position" From To}]
    lappend lines {*}$latch_rows
  } else {
    lappend lines "No chain passes a lockup latch."
  }
  lappend lines ""

  lappend lines ".. list-table:: Scan flops by group"
  lappend lines "   :header-rows: 1"
  lappend lines "   :widths: 20 20 20"
  lappend lines ""
  lappend lines [row {Group "Scan flops" "Share of a quarter"}]
  for {set group 0} {$group < 4} {incr group} {
    lappend lines [row [list $group [thousands $group_count($group)] \
      [format "%+.2f%%" [expr {100.0 * ($group_count($group) / ($total / 4.0) - 1.0)}]]]]
  }

  # written whole or not at all, since the list is committed
  set partial $::env(SCAN_CHAINS).partial
  set list_file [open $partial w]
  puts $list_file [join $lines "\n"]
  close $list_file
  file rename -force $partial $::env(SCAN_CHAINS)
  puts "chain list: $::env(SCAN_CHAINS)"
}

# full shift order
if {[info exists ::env(SCAN_ORDER)]} {
  file mkdir [file dirname $::env(SCAN_ORDER)]
  set order [open $::env(SCAN_ORDER) w]
  puts $order "chain,position,kind,instance,cell,subtree,enable"
  for {set chain 0} {$chain < 8} {incr chain} {
    set position 0
    foreach inst $elements($chain) {
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_dllrq* $master]} {
        puts $order "$chain,,lockup,\"[plain_name $inst]\",$master,,"
      } else {
        incr position
        puts $order "$chain,$position,flop,\"[plain_name $inst]\",$master,$subtree_of($inst),$enable_of($inst)"
      }
    }
  }
  close $order
  puts "shift order: $::env(SCAN_ORDER)"
}
