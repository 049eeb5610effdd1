set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set db [ord::get_db]
set ::strong_buffer [$db findMaster sg13g2_buf_16]
set ::leaf_buffer [$db findMaster sg13g2_buf_8]
set ::tree_cells {}
set ::branch_nets {}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc db_net {pin} {
  return [[sta::sta_to_db_pin [get_pins $pin]] getNet]
}

proc new_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend ::tree_cells $inst
  return $net
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  set n [llength $points]
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# k clusters of near-equal size by recursive bisection across the longer side
proc bisect {points k} {
  if {$k <= 1} {
    return [list $points]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set first [expr {$k / 2}]
  set cut [expr {round([llength $points] * double($first) / $k)}]
  return [concat [bisect [lrange $sorted 0 $cut-1] $first] \
                 [bisect [lrange $sorted $cut end] [expr {$k - $first}]]]
}

# two levels of buffers below a feed net, fanout 8 at most on each
# Every sink of the feed sees exactly one L2 and one L1 buffer, whatever the
# feed's size, so that the feeds of all bands have the same stage count.
proc build_leaf_tree {prefix feed sinks {anchor {}}} {
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    lappend points [list [um $x] [um $y] $iterm]
  }
  set leaves [bisect $points [expr {([llength $points] + 7) / 8}]]
  set level2 [bisect [lmap leaf $leaves {concat [centroid $leaf] [list $leaf]}] \
    [expr {([llength $leaves] + 7) / 8}]]
  if {[llength $level2] > 8} {
    utl::error FLW 962 "$prefix: [llength $points] sinks need more than two levels below the feed"
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  set index 0
  foreach group $level2 {
    lassign [expr {[llength $anchor] ? $anchor : [centroid $group]}] x y
    set net2 [new_buffer ${prefix}_l2_$index $::strong_buffer $x $y $feed]
    set leaf_index 0
    foreach leaf $group {
      lassign $leaf lx ly members
      set net1 [new_buffer ${prefix}_l1_${index}_$leaf_index $::leaf_buffer $lx $ly $net2]
      foreach member $members {
        [lindex $member 2] connect $net1
      }
      incr leaf_index
    }
    incr index
  }
  return [llength $points]
}

# repeaters along an L-shaped route, the last one at the route's end
proc build_branch {prefix driver_net x0 y0 x1 y1 stages master} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set net $driver_net
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set d [expr {$length * $stage / double($stages)}]
    set dx [expr {abs($x1 - $x0)}]
    if {$d <= $dx} {
      set x [expr {$x0 + ($x1 > $x0 ? $d : -$d)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($d - $dx)}]
    }
    set net [new_buffer ${prefix}_$stage $master $x $y $net]
    lappend ::branch_nets $net
  }
  return $net
}

# SRAM rows, channels and gaps
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [um [$box xMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {[dict size $rows] != 4} {
  utl::error FLW 963 "[dict size $rows] SRAM rows, the distribution needs four"
}
set row_spans {}
set row_gaps {}
foreach y [lsort -integer [dict keys $rows]] {
  set macros [lsort -real -index 0 [dict get $rows $y]]
  lappend row_spans [list [um $y] [lindex $macros 0 2]]
  set gaps {}
  foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
    lappend gaps [expr {([lindex $left 1] + [lindex $right 0]) / 2.0}]
  }
  lappend row_gaps $gaps
}
# bands between the rows, south to north: south channel, centre band, north channel
set ::bands [dict create]
foreach name {south centre north} lower [lrange $row_spans 0 2] upper [lrange $row_spans 1 3] \
    gaps [list [lindex $row_gaps 1] {} [lindex $row_gaps 2]] {
  dict set ::bands $name [list [lindex $lower 1] [lindex $upper 0] $gaps]
}
set core_x [um [$core xCenter]]
set core_y [um [$core yCenter]]

proc band_of {y} {
  set best ""
  set distance 0
  dict for {name band} $::bands {
    lassign $band low high
    set d [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0.0)}]
    if {$best eq "" || $d < $distance} {
      set best $name
      set distance $d
    }
  }
  return $best
}

# tree nets
# The synthesized names hold escaped hierarchy.
foreach {name pin} {
  clock_group_0 u_core/u_clock_reset/u_gate_0/u_cell/GCLK
  clock_group_1 u_core/u_clock_reset/u_gate_1/u_cell/GCLK
  clock_group_2 u_core/u_clock_reset/u_gate_2/u_cell/GCLK
  clock_group_3 u_core/u_clock_reset/u_gate_3/u_cell/GCLK
  clock_dmd u_core/u_clock_reset/u_mux_dmd/u_cell/X
  clock_dmd_fall u_core/u_clock_reset/u_mux_dmd_fall/u_cell/X
  clock_spi u_core/u_clock_reset/u_mux_spi/u_cell/X
  clock_mac u_core/u_clock_reset/u_mux_mac/u_cell/X
} {
  [db_net $pin] rename $name
}
set muxes [dict create \
  0 [list u_core/u_clock_reset/u_mux_dmd/u_cell u_core/u_clock_reset/u_mux_dmd_fall/u_cell \
          u_core/u_clock_reset/u_mux_spi/u_cell] \
  3 [list u_core/u_clock_reset/u_mux_mac/u_cell]]
set mux_nets {clock_dmd clock_dmd_fall clock_spi clock_mac}
set divider [sta::sta_to_db_inst [get_cells u_core/u_clock_reset/mac_div_q*]]

# root at the core centre: the four gates, and a buffer in place of a gate for
# the registers on the ungated clock (phase counter, scan state)
set core_net [db_net u_pad_core_clk/p2c]
set gates {}
set root_sinks {}
foreach iterm [clock_loads $core_net] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_lgcp_1"} {
    lappend gates [$iterm getInst]
  } else {
    lappend root_sinks $iterm
  }
}
if {[llength $gates] != 4} {
  utl::error FLW 960 "[llength $gates] group clock gates on the core_clk root"
}
set offset 0
foreach group {0 1 2 3} {
  set gate [sta::sta_to_db_inst [get_cells u_core/u_clock_reset/u_gate_$group/u_cell]]
  $gate setLocation [dbu [expr {$core_x + 4.0 + $offset}]] [dbu $core_y]
  $gate setPlacementStatus PLACED
  set offset [expr {$offset + [um [[$gate getMaster] getWidth]] + 1.0}]
}

# core_clk trunk
# It starts 20 um inside the core's north edge in the west margin, next to
# the pad, since the first SRAM of the north row lies under the pad, and runs
# down the margin to the centre band and east to the root, with buffers
# evenly spaced at 900 um at most.
proc build_chain {prefix net points spacing master} {
  set loads [clock_loads $net]
  foreach iterm $loads {
    $iterm disconnect
  }
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set step [expr {$length / $count}]
  set sites {}
  set carry 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set d $carry} {$d < $segment - 1.0} {set d [expr {$d + $step}]} {
      set t [expr {$d / $segment}]
      lappend sites [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]
    }
    set carry [expr {$d - $segment}]
  }
  lappend sites {*}[lrange $points end-1 end]
  set nets [list $net]
  set index 0
  foreach {x y} $sites {
    set net [new_buffer ${prefix}_$index $master $x $y $net]
    lappend nets $net
    incr index
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  return $nets
}
set top_y [expr {[um [$core yMax]] - 20.0}]
set west_x [expr {[um [$core xMin]] + 40.0}]
set trunk [build_chain clock_trunk $core_net \
  [list $west_x $top_y $west_x $core_y [expr {$core_x - 10.0}] $core_y] 900.0 $::strong_buffer]
set root_net [lindex $trunk end]

# group roots
# Each gate drives one strong buffer at the root, whose net takes the first
# repeater of every branch of its group.
set group_roots [dict create]
foreach group {0 1 2 3} {
  set gate [sta::sta_to_db_inst [get_cells u_core/u_clock_reset/u_gate_$group/u_cell]]
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set gate_net [odb::dbNet_create $block clock_gate_$group]
  $gate_net setSigType CLOCK
  $output disconnect
  $output connect $gate_net
  lassign [$gate getLocation] gx gy
  set buffer [odb::dbInst_create $block $::strong_buffer clock_gate_buffer_$group]
  $buffer setLocation $gx [expr {$gy + [[$gate getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  lappend ::tree_cells $buffer
  [$buffer findITerm A] connect $gate_net
  set loads [clock_loads $net]
  foreach iterm $loads {
    $iterm disconnect
  }
  [$buffer findITerm X] connect $net
  dict set group_roots $group [list $net $loads]
  lappend ::branch_nets $net
}
# The registers on the ungated clock have no gate and a branch of a few
# microns, so the cell in place of the gate stands in for both: a
# sg13g2_dlygate4sd2_1 brings them within 0.05 ns of the earliest feed at
# global routing (run 13).
set ungated [new_buffer clock_root_gate [$db findMaster sg13g2_dlygate4sd2_1] [expr {$core_x - 4.0}] $core_y $root_net]
set ungated_root [new_buffer clock_gate_buffer_root $::strong_buffer [expr {$core_x - 4.0}] \
  [expr {$core_y + 3.78}] $ungated]
foreach iterm $root_sinks {
  $iterm disconnect
}
dict set group_roots root [list $ungated_root $root_sinks]

# mac_div divider
# The divider is the source of a generated clock, so it is clocked at its
# gate's output, ahead of the group root and the branches.  It stands with
# its test mux beside the gate, so that its clock to output and the mux take
# the place of the group root and the first stages of a branch, and the mux
# drives the tree of the mac_div registers like a feed.
set mux [sta::sta_to_db_inst [get_cells u_core/u_clock_reset/u_mux_mac/u_cell]]
set divider_net [[$mux findITerm A0] getNet]
set gate_3 [sta::sta_to_db_inst [get_cells u_core/u_clock_reset/u_gate_3/u_cell]]
lassign [$gate_3 getLocation] x y
set y [expr {$y - 2 * [[$gate_3 getMaster] getHeight]}]
$mux setLocation $x $y
$mux setPlacementStatus PLACED
$divider setLocation [expr {$x - [[$divider getMaster] getWidth]}] $y
$divider setPlacementStatus PLACED
set tick_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] mac_div_loads]
$tick_buffer setLocation [expr {$x - [[$divider getMaster] getWidth]}] [expr {$y - [[$mux getMaster] getHeight]}]
$tick_buffer setPlacementStatus PLACED
set tick_net [odb::dbNet_create $block mac_div_loads_net]
foreach iterm [$divider_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $mux} {
    $iterm disconnect
    $iterm connect $tick_net
  }
}
[$tick_buffer findITerm A] connect $divider_net
[$tick_buffer findITerm X] connect $tick_net

# branches and feeds
# Sinks are sorted by band and by the half of the core they lie in.  A
# channel half is fed from its gap of the row between the channel and the
# centre band, a centre half from its sinks' centre.  Every branch has three
# repeaters, the last being the feed, so that all bands see the same stages.
set feeds 0
dict for {group root} $group_roots {
  lassign $root net loads
  set sinks [dict create]
  set specials {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[$inst getName] eq [$divider getName]} {
      $iterm connect [$block findNet clock_gate_$group]
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_mux2_2"} {
      lappend specials $iterm
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set band [band_of [um $y]]
    set half [expr {[um $x] < $core_x ? "west" : "east"}]
    dict lappend sinks "$band $half" $iterm
  }

  dict for {key members} $sinks {
    lassign $key band half
    lassign [dict get $::bands $band] low high gaps
    set count [llength $members]
    set parts [expr {($count + 511) / 512}]
    set points {}
    foreach iterm $members {
      lassign [$iterm getAvgXY] ok x y
      lappend points [list [um $x] [um $y] $iterm]
    }
    set part_index 0
    foreach part [bisect $points $parts] {
      lassign [centroid $part] fx fy
      set prefix clock_${group}_${band}_${half}_$part_index
      if {[llength $gaps] > 0} {
        # through the gap on this half of the row between the channel and the centre
        set gap [lindex $gaps [expr {$half eq "west" ? 0 : [llength $gaps] - 1}]]
        set fy [expr {($low + $high) / 2.0}]
        set feed [build_branch $prefix $net $core_x $core_y $gap $fy 3 $::strong_buffer]
      } else {
        set feed [build_branch $prefix $net $core_x $core_y $fx $fy 3 $::strong_buffer]
      }
      build_leaf_tree $prefix $feed [lmap p $part {lindex $p 2}]
      incr part_index
      incr feeds
    }
  }

  # test clock muxes: one repeater, then the mux in place of the last two stages
  if {[llength $specials]} {
    lassign [centroid [lmap iterm $specials {lrange [$iterm getAvgXY] 1 2}]] mx my
    set feed [build_branch clock_${group}_mux $net $core_x $core_y [um $mx] [um $my] 1 $::strong_buffer]
    foreach iterm $specials {
      $iterm connect $feed
    }
  }
}

# mac_clk pad
# The forwarded clock leaves the mux through repeaters of its own, so the
# mux drives the tree alone.
set mac_net [$block findNet clock_mac]
set pad_pin [[$block findInst u_pad_mac_clk] findITerm c2p]
$pad_pin disconnect
lassign [$mux getLocation] mx my
set pad_net [new_buffer clock_mac_pad $::strong_buffer [um $mx] [expr {[um $my] + 3.78}] $mac_net]
$pad_pin connect $pad_net
lassign [$pad_pin getAvgXY] ok px py
build_chain clock_mac_feed $pad_net [list [um $mx] [um $my] [expr {[um [$core xMax]] - 10.0}] [um $py]] \
  450.0 [$db findMaster sg13g2_buf_8]

# trees below the test clock muxes
# The mac_div mux stands at the root, away from its registers, so its L2
# buffers stand beside it and drive the long wires.
foreach name $mux_nets {
  set net [$block findNet $name]
  set sinks {}
  foreach iterm [clock_loads $net] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isPad] && [$inst getName] ne "clock_mac_pad"} {
      lappend sinks $iterm
    }
  }
  set anchor {}
  if {$name eq "clock_mac"} {
    lassign [$mux getLocation] mx my
    set anchor [list [um $mx] [expr {[um $my] - 3.78}]]
  }
  build_leaf_tree $name $net $sinks $anchor
  incr feeds
}

# dmd_clk and spi_sclk feeds
# Their pads lie over a millimetre from the test muxes, so the pad nets get
# repeaters too.  The spi_sclk feed starts at the west gap of the south rows,
# beside its pad, and climbs it, since no cell stands on the SRAMs between.
set dmd_pad [lrange [[sta::sta_to_db_pin [get_pins u_pad_dmd_clk/p2c]] getAvgXY] 1 2]
set dmd_mux [[sta::sta_to_db_inst [get_cells u_core/u_clock_reset/u_mux_dmd/u_cell]] getLocation]
set dmd_feed [build_chain clock_dmd_feed [db_net u_pad_dmd_clk/p2c] \
  [list [expr {[um [$core xMin]] + 10.0}] [um [lindex $dmd_pad 1]] \
        [um [lindex $dmd_mux 0]] [um [lindex $dmd_mux 1]]] 450.0 [$db findMaster sg13g2_buf_8]]

set spi_mux [[sta::sta_to_db_inst [get_cells u_core/u_clock_reset/u_mux_spi/u_cell]] getLocation]
set gap_x [lindex [lindex $row_gaps 0] 0]
set spi_feed [build_chain clock_spi_feed [db_net u_pad_spi_sclk/p2c] \
  [list $gap_x [expr {[um [$core yMin]] + 10.0}] \
        $gap_x [um [lindex $spi_mux 1]] \
        [um [lindex $spi_mux 0]] [um [lindex $spi_mux 1]]] 450.0 [$db findMaster sg13g2_buf_8]]

# trunk and branch rule, double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat [lrange $trunk 1 end] $::branch_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# no tree net over the kit's fanout limit of 8
foreach inst $::tree_cells {
  set loads [llength [clock_loads [[$inst findITerm X] getNet]]]
  if {$loads > 8} {
    utl::error FLW 965 "[$inst getName] drives $loads clock loads, over the limit of 8"
  }
}
foreach group {0 1 2 3} {
  set loads [llength [clock_loads [$block findNet clock_gate_$group]]]
  if {$loads > 8} {
    utl::error FLW 965 "gate $group drives $loads clock loads, over the limit of 8"
  }
}

# legal sites, then fixed, so that no later placement moves a tree cell
global_connect
detailed_placement
foreach inst [concat $::tree_cells [list $divider $mux $tick_buffer]] {
  $inst setPlacementStatus FIRM
}
foreach group {0 1 2 3} {
  [sta::sta_to_db_inst [get_cells u_core/u_clock_reset/u_gate_$group/u_cell]] setPlacementStatus FIRM
}
utl::info FLW 961 "clock distribution: trunk of [expr {[llength $trunk] - 1}] buffers, $feeds feeds,\
  [llength $::tree_cells] tree cells, root at $core_x $core_y um"

# The tree is complete, so the flow's tree builder is left nothing to do.
if {[info commands ::clock_tree_synthesis_flow] eq ""} {
  rename ::clock_tree_synthesis ::clock_tree_synthesis_flow
}
proc ::clock_tree_synthesis {args} {
  utl::info FLW 964 "clock tree built by flow/scripts/clock_distribution.tcl"
}
