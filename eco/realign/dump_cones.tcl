# fan-in cones of the patched modules' registers in the resynthesized netlist,
# written as lines of Tcl lists for compare.tcl
#   REALIGN_NETLIST  the resynthesized netlist, as the flow's database of it
#   REALIGN_CONES    the file written
#   REALIGN_LIBS     Liberty files, standard cells, pads and SRAM
package require md5
source eco/realign/cones.tcl
source eco/realign/modules.tcl

foreach lib $::env(REALIGN_LIBS) {
  read_liberty $lib
}
read_db $::env(REALIGN_NETLIST)

set stream [open $::env(REALIGN_CONES) w]
set registers [cone_registers $realign_prefixes]
puts "dump_cones: [llength $registers] registers under $realign_prefixes"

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
