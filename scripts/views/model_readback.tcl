read_liberty $::env(VIEWS_MODEL)
set label "[file tail $::env(VIEWS_MODEL)]"
set cell [sta::find_liberty_cell gavdos_dfr]
if {$cell eq "NULL" || $cell eq ""} {
  error "$label holds no cell gavdos_dfr"
}

# arcs by role
set roles [dict create]
foreach arcs [$cell timing_arc_sets] {
  dict incr roles [$arcs role]
}
set counts {}
dict for {role count} $roles {
  lappend counts "$role $count"
}
puts "readback: $label: [llength [$cell timing_arc_sets]] arc sets ([join [lsort $counts] {, }])"

# wrapper
set library [get_name [$cell liberty_library]]
set pins [get_lib_pins $library/gavdos_dfr/*]
set directions [dict create]
set widths [dict create]
foreach pin $pins {
  set name [get_name $pin]
  if {[regexp {^([^\[]+)\[} $name -> bus]} {
    dict incr widths $bus
  } else {
    dict set directions $name [get_property $pin direction]
    dict incr widths $name 0
  }
}
set declarations {}
set connections {}
dict for {name direction} $directions {
  set width [dict get $widths $name]
  lappend declarations "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
  lappend connections ".$name\($name\)"
}
set stream [open $::env(VIEWS_WRAPPER) w]
puts $stream "module gavdos_dfr_wrapper ([join [dict keys $directions] {, }]);"
puts $stream [join $declarations \n]
puts $stream "  gavdos_dfr u_chip ([join $connections {, }]);"
puts $stream "endmodule"
close $stream

read_verilog $::env(VIEWS_WRAPPER)
link_design gavdos_dfr_wrapper

# board clocks and loads
create_clock -name core_clk -period 9.765625 [get_ports core_clk]
create_clock -name dmd_clk -period 39.0625 [get_ports dmd_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group core_clk -group dmd_clk -group spi_sclk
set_load 10.0 [all_outputs]
set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {_clk$|_sclk$}]
foreach clock {core_clk dmd_clk spi_sclk} {
  set_input_delay 0.0 -clock $clock -add_delay [get_ports $inputs]
  set_output_delay 0.0 -clock $clock -add_delay [all_outputs]
}

report_checks -path_delay min_max -format end
report_checks -to [get_ports irq] -path_delay min_max

set paths [find_timing_paths -to [get_ports irq] -path_delay min_max]
if {[llength $paths] != 2} {
  error "$label has no clock-to-output arc at irq"
}
set arrivals [lsort -real [lmap path $paths { format %.3f [expr {[$path data_arrival_time] * 1e9}] }]]
puts "readback: $label: irq from core_clk at 10 pF, [join $arrivals { to }] ns"
puts [format "readback: %s: setup %.3f ns, hold %.3f ns against zero input and output delays"\
  $label [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts "readback: $label: passed"
