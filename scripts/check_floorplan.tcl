set work [expr {[info exists ::env(ORFS_WORK)] ? $::env(ORFS_WORK) : "build/orfs"}]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$work/results/ihp-sg13g2/gavdos_dfr/base/3_3_place_gp.odb"}]
set failures {}

if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [expr {$value / $::micron}]
}

proc fail {message} {
  lappend ::failures $message
}

# die and core
if {[$die dx] != [$die dy] || [$core dx] != [$core dy] && abs([$core dx] - [$core dy]) > 4 * $micron} {
  fail "die or core is not square"
}
if {[um [$core dx]] < 2720.0 || [um [$core dx]] > 2800.0} {
  fail "core width [um [$core dx]] um is outside 2720 to 2800 um"
}

# utilization, standard cells and SRAMs over the core
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $sram_area) / ([um [$core dx]] * [um [$core dy]])}]
puts [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2)" [expr {100 * $utilization}] $cell_area $sram_area]
if {$utilization < 0.45 || $utilization > 0.57} {
  fail [format "utilization %.1f%% is outside 45 to 57%%" [expr {100 * $utilization}]]
}

# pad sides
set sides {north {} south {} east {} west {}}
set pad_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_pad_* $name]} {
    continue
  }
  incr pad_count
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y > [$core yMax]} {
    dict lappend sides north [list $x $name]
  } elseif {$y < [$core yMin]} {
    dict lappend sides south [list $x $name]
  } elseif {$x > [$core xMax]} {
    dict lappend sides east [list $y $name]
  } else {
    dict lappend sides west [list $y $name]
  }
}
if {$pad_count != 75} {
  fail "$pad_count pads, not 75"
}
set expected {
  north {^u_pad_core_clk$ 1 vdd 2 vss 2 iovdd 2 iovss 2}
  west {^u_pad_dmd_ 14 vdd 2 vss 2 iovdd 2 iovss 2}
  east {^u_pad_mac_ 24 vdd 1 vss 1 iovdd 3 iovss 3}
  south {^u_pad_(rst_n|spi_|irq|test_mode|scan_en) 8 vdd 0 vss 0 iovdd 2 iovss 2}
}
dict for {side rule} $expected {
  set pads [lsort -integer -index 0 [dict get $sides $side]]
  set names [lmap pad $pads {lindex $pad 1}]
  lassign $rule pattern signals
  set found [llength [lsearch -all -regexp $names $pattern]]
  if {$found != $signals} {
    fail "$side side has $found of its $signals signal pads"
  }
  foreach {supply count} [lrange $rule 2 end] {
    set found [llength [lsearch -all -regexp $names "^u_pad_${supply}_${side}_\[0-9\]+$"]]
    if {$found != $count} {
      fail "$side side has $found $supply pads, not $count"
    }
  }
  set middle [expr {([llength $names] - 1) / 2.0}]
  foreach {clock where} {u_pad_dmd_clk west u_pad_mac_clk east} {
    if {$side eq $where && abs([lsearch $names $clock] - $middle) > 1} {
      fail "$clock is not in the middle of the $side side"
    }
  }
}
if {[lindex [lsort -integer -index 0 [dict get $sides north]] 0 1] ne "u_pad_core_clk"} {
  fail "u_pad_core_clk is not the first pad from the northwest corner"
}

# fillers between pads
foreach inst [$block getInsts] {
  if {[string match u_pad_* [$inst getName]]} {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      if {$other ne $inst && [string match u_pad_* [$other getName]]} {
        set next [$other getBBox]
        if {[$box xMax] == [$next xMin] && [$box yMin] == [$next yMin]
            || [$box yMax] == [$next yMin] && [$box xMin] == [$next xMin]} {
          fail "[$inst getName] abuts [$other getName] with no I/O filler"
        }
      }
    }
  }
}

# SRAM rows
# N1 and S1 sit on the core edges, N2 and S2 face them across the logic channels.
set rows {0 R0 top 1 MX below 2 R0 above 3 MX bottom}
set sram_boxes {}
foreach {channel orient place} $rows {
  set previous ""
  for {set bank 0} {$bank < 3} {incr bank} {
    set name "u_core/u_channel_$channel/u_bank_$bank/u_sram"
    set inst [$block findInst [string map {/ \\/} $name]]
    if {$inst eq "NULL"} {
      fail "$name not found"
      continue
    }
    set box [$inst getBBox]
    dict set sram_boxes $channel $bank $box
    if {[$inst getOrient] ne $orient} {
      fail "$name is [$inst getOrient], not $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
      fail "$name is off the manufacturing grid"
    }
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [$previous xMax]}]]
      if {$gap < 60.0} {
        fail "$name is $gap um from its western neighbour, under 60 um"
      }
    }
    set previous $box
  }
  if {![dict exists $sram_boxes $channel 0] || ![dict exists $sram_boxes $channel 2]} {
    continue
  }
  set west_margin [um [expr {[[dict get $sram_boxes $channel 0] xMin] - [$core xMin]}]]
  set east_margin [um [expr {[$core xMax] - [[dict get $sram_boxes $channel 2] xMax]}]]
  if {$west_margin < 100.0 || $east_margin < 100.0} {
    fail "row of channel $channel has end margins of $west_margin and $east_margin um, under 100 um"
  }
}
if {[dict size $sram_boxes] == 4} {
  set n1 [dict get $sram_boxes 0 0]
  set n2 [dict get $sram_boxes 1 0]
  set s2 [dict get $sram_boxes 2 0]
  set s1 [dict get $sram_boxes 3 0]
  if {[$n1 yMax] != [$core yMax] || [$s1 yMin] != [$core yMin]} {
    fail "rows N1 and S1 are not on the core edges"
  }
  set north_channel [um [expr {[$n1 yMin] - [$n2 yMax]}]]
  set south_channel [um [expr {[$s2 yMin] - [$s1 yMax]}]]
  if {$north_channel < 200.0 || $south_channel < 200.0} {
    fail "logic channels are $north_channel and $south_channel um, under 200 um"
  }
  if {[$n2 yMin] <= [$s2 yMax]} {
    fail "rows N2 and S2 leave no centre band"
  }
}

# keep-outs: no row under a macro or its halo, no row piece under 14 um
set halo [expr {round(4.0 * $micron)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < 14.0} {
    fail "row [$row getName] is [um [$box dx]] um long"
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] + $halo && [$macro xMin] - $halo < [$box xMax]
        && [$box yMin] < [$macro yMax] + $halo && [$macro yMin] - $halo < [$box yMax]} {
      fail "row [$row getName] reaches into the halo of [$inst getName]"
    }
  }
}

# routing layers
set config [open flow/config.mk]
set settings [read $config]
close $config
foreach {variable layer} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5} {
  if {![regexp "export $variable = $layer\\y" $settings]} {
    fail "flow/config.mk does not set $variable = $layer"
  }
}
set grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni $grid_layers} {
        fail "supply wire of [$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# scan replacement
# Only the shift sequencer and the synchronizers' first stages stay plain.
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_df} $master]} {
    set name [$inst getName]
    if {![regexp {u_clock_reset\\/(phase|scan_state)\\\[|\\/stage1(\\\[|\$)} $name]} {
      lappend plain $name
    }
  }
}
if {[llength $plain]} {
  fail "[llength $plain] plain flops outside the exceptions, such as [lindex $plain 0]"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures in $database"
  exit 1
}
puts "floorplan check: clean, $database"
