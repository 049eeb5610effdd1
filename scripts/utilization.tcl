set work [expr {[info exists ::env(ORFS_WORK)] ? $::env(ORFS_WORK) : "build/orfs"}]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$work/results/ihp-sg13g2/gavdos_dfr/base/3_place.odb"}]

if {![file exists $database]} {
  puts "utilization: FAIL, no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $micron * [$core dy] / $micron}]

# standard cells by kind, and SRAMs
# fill, decap and tap cells are left out, so the figure does not change once the rows are
# filled.  Tree cells drive a clock net, delay cells are the hold and delay cells that
# scripts/hold_buffers.tcl counts, and spares are the spare_* clusters with their ties.  A spare
# that a metal fix has put to use drives a net and counts as logic.
set kinds {logic spare delay tree}
foreach kind $kinds {
  set kind_count($kind) 0
  set kind_area($kind) 0.0
}
set cell_count 0
set cell_area 0.0
set sram_count 0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $micron * [$master getHeight] / $micron}]
  if {[$master isBlock]} {
    incr sram_count
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {![$master isCore] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" \
      || [string match *decap* [$master getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set leaf [lindex [split $name /] end]
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output_net [$iterm getNet]
    }
  }
  if {[string match spare_* $name] && ([string match sg13g2_tie* [$master getName]] || $output_net eq "NULL"
      || [llength [$output_net getITerms]] + [llength [$output_net getBTerms]] < 2)} {
    set kind spare
  } elseif {$output_net ne "NULL" && [$output_net getSigType] eq "CLOCK"} {
    set kind tree
  } elseif {[string match hold* $leaf] || [string match dly* $leaf] || [string match *_hold_* $leaf] \
      || [string match sg13g2_dlygate* [$master getName]]} {
    set kind delay
  } else {
    set kind logic
  }
  incr kind_count($kind)
  set kind_area($kind) [expr {$kind_area($kind) + $area}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
}

if {$core_area <= 0.0 || $cell_count == 0 || $sram_count == 0} {
  puts [format "utilization: FAIL, missing input (core %.0f um2, %d cells, %d SRAMs) in %s" \
    $core_area $cell_count $sram_count $database]
  exit 1
}

set percent [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
puts "database $database"
puts [format "%-16s %8s %14s" item count area_um2]
foreach kind $kinds {
  puts [format "%-16s %8d %14.0f" "  $kind cells" $kind_count($kind) $kind_area($kind)]
}
puts [format "%-16s %8d %14.0f" "standard cells" $cell_count $cell_area]
puts [format "%-16s %8d %14.0f" SRAMs $sram_count $sram_area]
puts [format "%-16s %8s %14.0f" core "" $core_area]
puts [format "utilization %.1f%% (plan 52%%, limit 60%%), %.1f%% without the spares" $percent \
  [expr {100.0 * ($cell_area - $kind_area(spare) + $sram_area) / $core_area}]]

if {$percent > 60.0} {
  puts "utilization: FAIL, above 60%"
  exit 1
}
puts "utilization: PASS"
