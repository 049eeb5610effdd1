# spare cells for metal-only fixes
# Each cluster holds the gates that a fix in this design has needed, with its
# own tie cells holding every input low, and its outputs left unloaded.  The
# clusters are placed after the clock tree, whose cells are fixed by then, so
# that no spare takes a tree buffer's site, and before the repair and
# legalization that follow in this stage.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set spare_masters {
  nand2_1 nand2_1 nor2_1 nor2_1 inv_1 inv_4 and2_1 xor2_1 xnor2_1
  nand4_1 nor4_1 a21oi_1 mux2_1 buf_2 dfrbp_1
}
set tie_fanout 7

proc spare_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_centroid {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [spare_center $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}

# k groups of near-equal count, split across the longer side
proc spare_bisect {insts k} {
  if {$k <= 1} {
    return [list $insts]
  }
  set points [lmap inst $insts {concat [spare_center $inst] [list $inst]}]
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap p [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points] {lindex $p 2}]
  set first [expr {$k / 2}]
  set cut [expr {round([llength $sorted] * double($first) / $k)}]
  concat [spare_bisect [lrange $sorted 0 $cut-1] $first] \
         [spare_bisect [lrange $sorted $cut end] [expr {$k - $first}]]
}

# the group's own cell nearest its centroid, so that a cluster never lands on a macro
proc spare_anchor {insts} {
  lassign [spare_centroid $insts] cx cy
  set best ""
  set best_distance inf
  foreach inst $insts {
    lassign [spare_center $inst] x y
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  spare_center $best
}

proc spare_name {inst} {
  string map {\\ ""} [$inst getName]
}

# logic that the clusters serve
# Each unit is found by its registers.  The bank schedulers are combinational,
# and their outputs are registered at the SRAM input registers of their channel.
set placed_logic {}
set unit_flops [dict create]
set unit_patterns [dict create \
  regs {u_core/u_regs/*} \
  formatter {u_core/u_formatter/*}]
for {set channel 0} {$channel < 4} {incr channel} {
  dict set unit_patterns frame_state_$channel "u_core/u_channel_$channel/u_frame_state/*"
  dict set unit_patterns scheduler_$channel \
    "u_core/u_channel_$channel/u_bank_\[0-2\]/\[mwr\]en_q* u_core/u_channel_$channel/u_bank_\[0-2\]/addr_q*"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller] || [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  set name [spare_name $inst]
  if {[string match clock_* $name] || [string match sg13g2_antenna* [$master getName]]} {
    continue
  }
  lappend placed_logic $inst
  if {![string match sg13g2_sdf* [$master getName]]} {
    continue
  }
  dict for {unit patterns} $unit_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict lappend unit_flops $unit $inst
        break
      }
    }
  }
}

# two clusters beside each unit, one in each half of its registers
set clusters {}
dict for {unit patterns} $unit_patterns {
  if {![dict exists $unit_flops $unit] || [llength [dict get $unit_flops $unit]] < 2} {
    utl::error FLW 970 "spare cells: no registers found for $unit ($patterns)"
  }
  set index 0
  foreach half [spare_bisect [dict get $unit_flops $unit] 2] {
    lappend clusters [list ${unit}_$index [spare_anchor $half]]
    incr index
  }
}

# the rest spread with the logic, a cluster to each of 26 equal shares of it, so that
# the spares come to about 2% of the placed logic cells
set index 0
foreach part [spare_bisect $placed_logic 26] {
  lappend clusters [list logic_$index [spare_anchor $part]]
  incr index
}

# clusters in two rows of cells about the anchor, ties first
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set tie_master [$db findMaster sg13g2_tielo]
set spare_count 0
set tie_count 0
set spare_area 0.0
foreach cluster $clusters {
  lassign $cluster label anchor
  lassign $anchor ax ay
  set prefix spare_$label
  set cells {}
  set inputs {}
  set index 0
  foreach kind $spare_masters {
    set master [$db findMaster sg13g2_$kind]
    if {$master eq "NULL"} {
      utl::error FLW 971 "spare cells: no master sg13g2_$kind"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
    lappend cells $inst
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        lappend inputs [$inst findITerm [$mterm getName]]
      }
    }
    incr index
    incr spare_count
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  }

  # each tie holds at most seven inputs, inside the kit's fanout limit of 8
  set ties {}
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set tie_index [llength $ties]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie_index]
    set net [odb::dbNet_create $block ${prefix}_low_$tie_index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ties $tie
    incr tie_count
  }

  set members [concat $ties $cells]
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set row_start [expr {round($ax - $width / 4)}]
  set x $row_start
  set y [expr {round($ay - $row_height / 2)}]
  set placed 0
  set second_row 0
  foreach inst $members {
    if {!$second_row && $placed >= $width / 2} {
      set x $row_start
      set y [expr {$y + $row_height}]
      set second_row 1
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set step [[$inst getMaster] getWidth]
    incr x $step
    incr placed $step
  }
  utl::info FLW 972 [format "%s: %d spares, %d ties at (%.1f, %.1f) um" $prefix [llength $cells] \
    [llength $ties] [expr {$ax / double($micron)}] [expr {$ay / double($micron)}]]
}

# supplies, then held, so that no repair sizes, buffers or removes a spare
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [spare_name $inst]]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 973 [format "spare cells: %d clusters, %d spares of %.0f um2, %d ties" \
  [llength $clusters] $spare_count $spare_area $tie_count]
