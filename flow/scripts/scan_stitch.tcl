# the flow sources this hook inside a proc, and the helpers below read these arrays
global location surplus

set block [ord::get_db_block]
set tech_db [ord::get_db]

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# group gate and test mux above a clock pin, through buffers
proc clock_origin {net} {
  set subtree core
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set name [plain_name $inst]
    if {[regexp {u_clock_reset/u_gate_(\d)/u_cell$} $name -> group]} {
      return [list $group $subtree]
    }
    if {[regexp {u_clock_reset/u_mux_(\w+)/u_cell$} $name -> mux]} {
      set subtree $mux
      set net [[$inst findITerm A1] getNet]
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list none none]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# greedy nearest-neighbour walk from a point
proc walk {flops start} {
  global location
  set order {}
  set here $start
  while {[llength $flops] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach flop $flops {
      set d [distance $here $location($flop)]
      if {$d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    set here $location($flop)
    set flops [lreplace $flops $best $best]
  }
  return $order
}

proc pad_net {block pad pin} {
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} {
    utl::error FLW 920 "pad $pad not found"
  }
  list $inst [$inst findITerm $pin]
}

proc place_near {inst point} {
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
}

# scan flops by group and subtree
set gate_nets {}
for {set group 0} {$group < 4} {incr group} {
  set gate [$block findInst "u_core\\/u_clock_reset\\/u_gate_$group\\/u_cell"]
  lappend gate_nets [[$gate findITerm GCLK] getNet]
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_origin [[$inst findITerm CLK] getNet]] group subtree
  if {$group eq "none"} {
    utl::error FLW 921 "scan flop [plain_name $inst] has no group clock"
  }
  lappend flops $inst
  set group_of($inst) $group
  set subtree_of($inst) $subtree
  set location($inst) [center $inst]
}
set total [llength $flops]

# group balance
# Only the shared core flops move, and only out of a group above its quarter.
# All four gates are open in functional mode, so a flop keeps its function on
# any of them.
for {set group 0} {$group < 4} {incr group} {
  set count($group) 0
  set sum_x($group) 0
  set sum_y($group) 0
}
foreach flop $flops {
  set group $group_of($flop)
  incr count($group)
  incr sum_x($group) [lindex $location($flop) 0]
  incr sum_y($group) [lindex $location($flop) 1]
}
for {set group 0} {$group < 4} {incr group} {
  set target($group) [expr {$total / 4 + ($group < $total % 4 ? 1 : 0)}]
  set surplus($group) [expr {$count($group) - $target($group)}]
  set centroid($group) [list [expr {$sum_x($group) / $count($group)}] [expr {$sum_y($group) / $count($group)}]]
}

set movable {}
foreach flop $flops {
  set name [plain_name $flop]
  if {$subtree_of($flop) eq "core" && $surplus($group_of($flop)) > 0
      && ![string match u_core/u_channel_* $name] && ![string match u_core/u_clock_reset/* $name]} {
    lappend movable $flop
  }
}

set moved 0
foreach receiver [lsort -command {apply {{a b} {expr {$::surplus($a) - $::surplus($b)}}}} {0 1 2 3}] {
  if {$surplus($receiver) >= 0} {
    continue
  }
  set scored {}
  foreach flop $movable {
    set donor $group_of($flop)
    if {$donor == $receiver || $surplus($donor) <= 0} {
      continue
    }
    set gain [expr {[distance $location($flop) $centroid($receiver)] - [distance $location($flop) $centroid($donor)]}]
    lappend scored [list $gain $flop]
  }
  foreach entry [lsort -real -index 0 $scored] {
    if {$surplus($receiver) >= 0} {
      break
    }
    set flop [lindex $entry 1]
    set donor $group_of($flop)
    if {$surplus($donor) <= 0} {
      continue
    }
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [lindex $gate_nets $receiver]
    set group_of($flop) $receiver
    incr surplus($donor) -1
    incr surplus($receiver)
    incr moved
  }
}
utl::info FLW 922 "$moved shared flops moved between scan groups"

# scan enable and test mode
# SCE follows the registered shift state in dfr_clock_reset, not the scan_en pin, so
# that group 3's last shift pulse, which is also the edge that samples scan_en, still shifts
set enable_cell NULL
foreach inst [$block getInsts] {
  if {[plain_name $inst] eq "u_core/u_clock_reset/u_scan_enable/u_cell"} {
    set enable_cell $inst
  }
}
if {$enable_cell eq "NULL"} {
  utl::error FLW 927 "no scan enable buffer u_core/u_clock_reset/u_scan_enable/u_cell"
}
set scan_enable_pin [$enable_cell findITerm X]
set scan_enable_net [$scan_enable_pin getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_enable]
  $scan_enable_pin connect $scan_enable_net
}
lassign [pad_net $block u_pad_test_mode p2c] test_mode_pad test_mode_pin
set test_mode_net [$test_mode_pin getNet]

# capture registers behind the SRAMs
# In the test modes the macros are disabled and A_DOUT is unknown.  These
# registers take test_mode as their scan enable, so that the capture pulse
# shifts them once more and they capture their chain neighbour's known bit,
# with nothing added to the read path from A_DOUT.
set capture_enable [odb::dbInst_create $block [$tech_db findMaster sg13g2_buf_8] u_capture_scan_enable]
set capture_enable_net [odb::dbNet_create $block capture_scan_enable]
[$capture_enable findITerm A] connect $test_mode_net
[$capture_enable findITerm X] connect $capture_enable_net
place_near $capture_enable [center $test_mode_pad]
set capture_count 0
foreach flop $flops {
  if {[string match {u_core/u_channel_[0-3]/u_bank_[0-2]/capture\[*} [plain_name $flop]]} {
    [$flop findITerm SCE] connect $capture_enable_net
    incr capture_count
  } else {
    [$flop findITerm SCE] connect $scan_enable_net
  }
}
if {$capture_count != 768} {
  utl::error FLW 926 "$capture_count SRAM capture registers found, 768 expected"
}
utl::info FLW 925 "$capture_count SRAM capture registers take test_mode as scan enable"

# chains
# Each group gives two chains, 2g and 2g + 1.  The test-mux subtrees come first,
# near the input pads, and the group's core flops are split at their median x,
# so that chain 2g takes the west part and ends its walk at its own output pad.
set latch_master [$tech_db findMaster sg13g2_dllrq_1]
set tie_master [$tech_db findMaster sg13g2_tiehi]
set mux_master [$tech_db findMaster sg13g2_mux2_1]
set latch_count 0

for {set group 0} {$group < 4} {incr group} {
  set parts [dict create]
  foreach flop $flops {
    if {$group_of($flop) == $group} {
      dict lappend parts $subtree_of($flop) $flop
    }
  }
  set size [expr {[llength [concat {*}[dict values $parts]]]}]
  set core_flops [lsort -command {apply {{a b} {
    expr {[lindex $::location($a) 0] - [lindex $::location($b) 0]}
  }}} [dict get $parts core]]

  # side subtrees go to the first chain, except spi, which starts the second
  set head(0) {}
  set head(1) {}
  foreach subtree [lsort [dict keys $parts]] {
    if {$subtree ne "core"} {
      lappend head([expr {$subtree eq "spi" ? 1 : 0}]) $subtree
    }
  }

  set split [expr {($size + 1) / 2}]
  foreach subtree $head(0) {
    incr split -[llength [dict get $parts $subtree]]
  }
  set core_part(0) [lrange $core_flops 0 [expr {$split - 1}]]
  set core_part(1) [lrange $core_flops $split end]

  for {set half 0} {$half < 2} {incr half} {
    set chain [expr {2 * $group + $half}]
    lassign [pad_net $block u_pad_dmd_data_$chain p2c] in_pad in_pin
    lassign [pad_net $block u_pad_mac_data_$chain c2p] out_pad out_pin

    set here [center $in_pad]
    set segments {}
    foreach subtree $head($half) {
      set part [walk [dict get $parts $subtree] $here]
      lappend segments $part
      set here $location([lindex $part end])
    }
    set out_point [center $out_pad]
    set core_area [$block getCoreArea]
    set mux_point [list [expr {[$core_area xMax] - 20000}] [lindex $out_point 1]]
    lappend segments [lreverse [walk $core_part($half) $mux_point]]

    # stitch, with a lockup latch between subtrees
    set previous_net [$in_pin getNet]
    set previous_flop ""
    set position 0
    foreach part $segments {
      if {$previous_flop ne ""} {
        set latch [odb::dbInst_create $block $latch_master "u_scan_lockup_${chain}_$position"]
        set tie [odb::dbInst_create $block $tie_master "u_scan_lockup_tie_${chain}_$position"]
        set tie_net [odb::dbNet_create $block "scan_lockup_tie_${chain}_$position"]
        set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_$position"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm Q] connect $latch_net
        place_near $latch $location($previous_flop)
        place_near $tie $location($previous_flop)
        set previous_net $latch_net
        incr latch_count
      }
      foreach flop $part {
        [$flop findITerm SCD] connect $previous_net
        set previous_net [[$flop findITerm Q] getNet]
        set previous_flop $flop
        incr position
      }
    }

    # scan out mux ahead of the output pad
    set function_net [$out_pin getNet]
    set mux [odb::dbInst_create $block $mux_master "u_scan_out_$chain"]
    set mux_net [odb::dbNet_create $block "scan_out_$chain"]
    $out_pin disconnect
    [$mux findITerm A0] connect $function_net
    [$mux findITerm A1] connect $previous_net
    [$mux findITerm S] connect $test_mode_net
    [$mux findITerm X] connect $mux_net
    $out_pin connect $mux_net
    place_near $mux $mux_point
    utl::info FLW 923 "chain $chain: group $group, $position flops, [llength $segments] subtrees"
  }
}
utl::info FLW 924 "$total scan flops on 8 chains with $latch_count lockup latches"

global_connect
