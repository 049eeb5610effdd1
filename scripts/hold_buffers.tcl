set work [expr {[info exists ::env(ORFS_WORK)] ? $::env(ORFS_WORK) : "build/orfs"}]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$work/results/ihp-sg13g2/gavdos_dfr/eco/6_final.odb"}]

if {![file exists $database]} {
  puts "hold_buffers: FAIL, no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# hold cells by name
# the resizer names each buffer that hold repair inserts hold<n>, the flow's own delay cells are
# dly<n>, and the clock repair's hold cells at the MAC pads and formatter are *_hold_*.
# delay-cell masters under other names are listed apart, so a change of naming shows
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set hold_masters [dict create]
set other_delay_count 0
set other_delay_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" \
      || [string match *decap* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] / $micron * [$master getHeight] / $micron}]
  set cell_area [expr {$cell_area + $area}]
  set leaf [lindex [split [$inst getName] /] end]
  if {[string match hold* $leaf] || [string match dly* $leaf] || [string match *_hold_* $leaf]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  } elseif {[string match sg13g2_dlygate* [$master getName]]} {
    incr other_delay_count
    set other_delay_area [expr {$other_delay_area + $area}]
  }
}

if {$cell_area <= 0.0} {
  puts "hold_buffers: FAIL, no standard cells in $database"
  exit 1
}
if {$hold_count == 0} {
  puts "hold_buffers: FAIL, no hold or dly cell in $database (not a repaired database, or the naming changed)"
  exit 1
}

set percent [expr {100.0 * $hold_area / $cell_area}]
puts "database $database"
puts [format "%-28s %8s %12s" item count area_um2]
dict for {name count} $hold_masters {
  puts [format "%-28s %8d" $name $count]
}
puts [format "%-28s %8d %12.0f" "hold and delay cells" $hold_count $hold_area]
puts [format "%-28s %8d %12.0f" "other delay cells" $other_delay_count $other_delay_area]
puts [format "%-28s %8s %12.0f" "standard cells" "" $cell_area]
puts [format "hold cells %.2f%% of cell area (limit 10%%)" $percent]

if {$percent >= 10.0} {
  puts "hold_buffers: FAIL, not under 10%"
  exit 1
}
puts "hold_buffers: PASS"
