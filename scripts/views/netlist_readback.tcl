# The kit's Liberty has no pg_pin groups, so the netlist with supplies gives
# a warning for every supply connection, and black boxes for the pad-ring
# fillers, corners and bond pads.  Both are counted below instead.
suppress_msg 198 201

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design gavdos_dfr
set label "[file tail $::env(VIEWS_NETLIST)] $::env(VIEWS_CORNER) $::env(VIEWS_MODE)"

# cells without a timing view
set cells [get_cells *]
set masters [dict create]
foreach cell $cells {
  dict incr masters [get_property $cell ref_name]
}
set untimed {}
dict for {master count} $masters {
  if {[get_lib_cells -quiet */$master] eq ""} {
    lappend untimed "$master $count"
  }
}
puts "readback: $label: [llength $cells] instances,\
  [dict size $masters] masters, without Liberty: [expr {[llength $untimed] ? [join $untimed {, }] : {none}}]"

read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)

report_checks -path_delay min_max -format end
report_tns
report_wns
report_worst_slack -min

# unannotated drivers
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no counts"
}
set ports 0
set pads 0
set open 0
set others {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    incr ports
  } elseif {[string match *IOPad* [get_property [get_cells -of_objects [get_pins $name]] ref_name]]} {
    incr pads
  } elseif {[[get_pins $name] net] eq "NULL"} {
    incr open
  } else {
    lappend others $name
  }
}
if {$ports + $pads + $open + [llength $others] != $unannotated + $partial} {
  error "listed [expr {$ports + $pads + $open + [llength $others]}] unannotated drivers, counted [expr {$unannotated + $partial}]"
}
puts "readback: $label: unannotated drivers $unannotated, partially $partial\
  (ports $ports, pad pins $pads, open outputs $open, others [llength $others])"

set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
puts [format "readback: %s: setup %.3f ns, tns %.3f ns, hold %.3f ns" $label $setup $tns $hold]

# Ports and pad pins sit on their bond pads with no wire between, and the
# tree's dummy loads drive nothing, so neither has parasitics.
if {[llength $others]} {
  puts "readback: FAIL $label: loaded nets without parasitics, first [lrange $others 0 9]"
  exit 1
}
puts "readback: $label: passed"
