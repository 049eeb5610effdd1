set database $::env(CHECK_ODB)
set out_dir $::env(SHIFT_IR_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set supply 1.08
set scale 1.25
set limit_percent 2.0

set slices [lsort [glob -nocomplain $out_dir/period_*.vcd]]
if {![file exists $database] || [llength $slices] == 0} {
  puts "shift_ir: FAIL, no database $database or no period slices in $out_dir"
  exit 1
}

# slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $database
read_sdc flow/sdc/shift.sdc

# parasitics
set spef [file rootname $database].spef
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "SPEF $spef"
} elseif {$routed} {
  close [file tempfile extracted .spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $extracted
  read_spef $extracted
  set parasitics "extracted from the routed wires"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "database $database, parasitics $parasitics"

# worst core period
# design_power lists four figures for the design and then for each group, the pads last. total
# minus the pads' total is kept, because the pads draw from their own ring
set scene [sta::cmd_scene]
set worst_power 0.0
set worst_slice ""
puts [format "%-16s %10s" period core_mw]
foreach slice $slices {
  read_vcd -scope shift_ir_tb/dut $slice
  set power [sta::design_power $scene]
  set core_power [expr {[lindex $power 3] - [lindex $power 23]}]
  puts [format "%-16s %10.3f" [file tail $slice] [expr {1000 * $core_power}]]
  if {$core_power > $worst_power} {
    set worst_power $core_power
    set worst_slice $slice
  }
}
read_vcd -scope shift_ir_tb/dut $worst_slice
report_power

# activity coverage
# a pin that the simulation did not name falls back to a default activity
set pins 0
set annotated 0
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isPad] || [$master getType] eq "COVER"} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "vcd"} {
      incr annotated
    }
  }
}
set coverage [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "activity from the simulation on %d of %d pins (%.1f%%)" $annotated $pins $coverage]
if {$coverage < 95.0} {
  puts "shift_ir: FAIL, the simulation annotates under 95% of the pins"
  exit 1
}

# instance power at 1.25 times the worst period
# a cell whose supply pins are not on VDD and VSS draws nothing in the solver, so it is counted
set unconnected 0
set unconnected_power 0.0
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set power 0.0
  if {![[$db_inst getMaster] isPad]} {
    set power [expr {$scale * [lindex [sta::instance_power $inst $scene] 3]}]
    set supplies {}
    foreach iterm [$db_inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend supplies [[$iterm getNet] getName]
      }
    }
    if {$power > 0.0 && ("VDD" ni $supplies || "VSS" ni $supplies)} {
      incr unconnected
      set unconnected_power [expr {$unconnected_power + $power}]
    }
  }
  set_pdnsim_inst_power -inst [$db_inst getName] -power $power
}

# static drop, fed at the supply pads
# the VDD and VSS block pins stand only on the bond pads of the core supply pads
set failures {}
foreach {net target} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $target
  analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv
  set file [open $out_dir/$net.voltage.csv]
  gets $file
  set worst_drop 0.0
  set nodes 0
  while {[gets $file line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {abs($voltage - $target)}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
    }
    incr nodes
  }
  close $file
  if {$nodes == 0} {
    lappend failures "$net: no node in the solver's voltage file"
    continue
  }
  set percent [expr {100.0 * $worst_drop / $supply}]
  lappend figures [format "%-4s %8.2f mV %6.3f%% of %.2f V over %d nodes" $net [expr {1000 * $worst_drop}] \
    $percent $supply $nodes]
  if {$percent > $limit_percent} {
    lappend failures [format "%s: %.3f%% above %.1f%%" $net $percent $limit_percent]
  }
}

puts [format "worst period %s, %.3f mW, %.3f mW at %.2f times" [file tail $worst_slice] \
  [expr {1000 * $worst_power}] [expr {1000 * $scale * $worst_power}] $scale]
foreach figure $figures {
  puts $figure
}
if {$unconnected > 0} {
  lappend failures [format "%d cells (%.3f mW) have no VDD or VSS connection and are left out" \
    $unconnected [expr {1000 * $unconnected_power}]]
}
foreach failure $failures {
  puts "shift_ir: FAIL, $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "shift_ir: PASS"
