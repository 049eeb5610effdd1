set ::clock_tree_built 1
set block [ord::get_db_block]

# leaf buffers of each group tree
set leaves {}
foreach entry $::sram_clock_pins {
  set root [lindex $entry 2]
  if {[dict exists $leaves $root]} {
    continue
  }
  set found {}
  set nets [list [$block findNet $root]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set registers 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getMaster] ne "NULL" && [[[$load getInst] getMaster] isSequential]} {
          incr registers
        }
      }
      if {$registers} {
        lappend found $inst
      } else {
        lappend nets $output
      }
    }
  }
  dict set leaves $root $found
}

# SRAM clock pins onto the register trees
# Each SRAM takes a buffer of its nearest leaf's size, fed from that leaf's
# input net, so that it is clocked with the flops next to it.
set sram_buffers {}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry name pin root
  set sram [$block findInst $name]
  if {[dict exists $sram_buffers $name]} {
    [$sram findITerm $pin] connect [dict get $sram_buffers $name]
    continue
  }
  lassign [[$sram findITerm $pin] getAvgXY] ok x y
  set nearest ""
  set best 0
  foreach leaf [dict get $leaves $root] {
    lassign [[$leaf findITerm A] getAvgXY] ok lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 930 "no leaf buffer on $root for $name"
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] clock_sram_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block clock_sram_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  [$sram findITerm $pin] connect $net
  dict set sram_buffers $name $net
  incr index
}
utl::info FLW 931 "$index SRAMs joined to their register trees"

# MAC port hold
# At the fast corner the MAC data reach their pads as early as the
# forwarded clock reaches its own, so each output pad gets a delay cell.
set core [$block getCoreArea]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set ports {mac_valid mac_sop}
for {set bit 0} {$bit < 21} {incr bit} {
  lappend ports mac_data_$bit
}
foreach port $ports {
  set pin [[$block findInst u_pad_$port] findITerm c2p]
  set net [$pin getNet]
  lassign [$pin getAvgXY] ok x y
  set cell [odb::dbInst_create $block $delay_cell mac_hold_$port]
  $cell setLocation [expr {[$core xMax] - 10000}] $y
  $cell setPlacementStatus PLACED
  set pad_net [odb::dbNet_create $block mac_hold_${port}_net]
  $pin disconnect
  $pin connect $pad_net
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $pad_net
}
global_connect
detailed_placement

# formatter hold
# mac_div reaches the formatter some 1.5 ns after core_clk reaches the output
# FIFO, and repair can't judge that crossing with both corners loaded (see
# below), so every formatter data input takes two delay cells.
foreach cell [get_cells u_core/u_formatter/*] {
  set inst [sta::sta_to_db_inst $cell]
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set pin [$inst findITerm D]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  lassign [$pin getAvgXY] ok x y
  $pin disconnect
  for {set stage 0} {$stage < 2} {incr stage} {
    set cell [odb::dbInst_create $block $delay_cell formatter_hold_${index}_$stage]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block formatter_hold_${index}_net_$stage]
    [$cell findITerm X] connect $net
  }
  $pin connect $net
  incr index
}

# constraints again, with the tree in place
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

# mac_div hold is judged one corner at a time
# With both corners loaded, the divided clock keeps the slow corner's latency
# up to its divider at the fast one, so its flops and the forwarded mac_clk
# read 3 to 7 ns of false hold, which repair would pad without end.  Hold on
# mac_div and the MAC ports is checked in single-corner sessions instead.
set_false_path -hold -to [get_clocks mac_div]
set_false_path -hold -to [get_ports {mac_data[*] mac_valid mac_sop}]
estimate_parasitics -placement

# root flops at the sinks' median insertion
# The phase counter and scan state sit on the ungated root, some 2 ns ahead
# of every other sink, so they are clocked through delay cells.
set root_iterms {}
foreach iterm [[$block findNet clock_root_flops_net] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_iterms $iterm
  }
}
set root_pins {}
set arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  if {[lsearch -exact $root_iterms [sta::sta_to_db_pin $pin]] >= 0} {
    lappend root_pins $pin
  } else {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set target [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set feed [$block findNet clock_root_flops_net]
lassign [[$block findInst clock_root_flops] getLocation] x y
for {set stage 0} {$stage < 8} {incr stage} {
  set arrival [get_property [lindex $root_pins 0] arrival_max_rise]
  if {$target - $arrival < 0.4} {
    break
  }
  set cell [odb::dbInst_create $block $delay_cell clock_root_delay_$stage]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_root_delay_net_$stage]
  $net setSigType CLOCK
  foreach iterm [$feed getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$cell findITerm A] connect $feed
  [$cell findITerm X] connect $net
  set feed $net
  estimate_parasitics -placement
}
utl::info FLW 932 "root flops at [format %.2f $arrival] ns against a median of [format %.2f $target] ns, after $stage delay cells"
global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
