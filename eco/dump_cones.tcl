# fan-in cones of the changed modules' registers in the resynthesized netlist,
# for compare.tcl
package require md5
source [file join [file dirname [info script]] cones.tcl]
source $::env(ECO_MODULES)

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_NETLIST)

set stream [open $::env(ECO_CONES) w]
set registers [cone_registers $eco_prefixes]
puts "dump_cones: [llength $registers] registers under $eco_prefixes"

# every net once, from the registers back to the leaves
set pending {}
foreach inst $registers {
  set net [[cone_data_pin $inst] getNet]
  puts $stream [list register [cone_name $inst] [$net getName]]
  lappend pending $net
}
array set seen {}
set gates 0
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set name [$net getName]
  if {[info exists seen($name)]} {
    continue
  }
  set seen($name) 1
  set source [cone_source $net]
  if {[lindex $source 0] eq "leaf"} {
    puts $stream [list leaf $name [lindex $source 1] [lindex $source 2]]
    continue
  }
  lassign $source kind inst pin
  set inputs {}
  foreach {input input_net} [cone_inputs $inst] {
    lappend inputs $input [$input_net getName]
    lappend pending $input_net
  }
  puts $stream [list gate [cone_name $inst] [[$inst getMaster] getName] $pin $name $inputs]
  incr gates
}
close $stream
puts "dump_cones: $gates gates, [array size seen] nets"
