set final $::env(REPORTS_FINAL)
set routed $::env(REPORTS_ROUTED)
set out [open $::env(REPORTS_OUT)/hold_cells.tsv w]

# databases in the order the repair rounds wrote them
# round 1 reads the routed database, each later round the one before it
set databases [list 0_routed {} {} {} $routed]
set stream [open scripts/eco.sh]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*"(\d+_\w+) (\S+) (\S+) (\S+) } $line -> name sdc corners steps]} {
    lappend databases $name $sdc $corners $steps $final/eco_rounds/$name.odb
  }
}
close $stream
lappend databases final {} {} {} $final/6_final.odb

# hold cells by the names of scripts/hold_buffers.tcl
foreach {label sdc corners steps path} $databases {
  if {![file exists $path]} {
    puts $out [join [list missing $label $path] \t]
    continue
  }
  puts $out [join [list database $label [file rootname [file tail $sdc]] $corners $steps $path] \t]
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" \
        || [string match *decap* [$master getName]]} {
      continue
    }
    set leaf [lindex [split [$inst getName] /] end]
    if {[string match hold* $leaf] || [string match dly* $leaf] || [string match *_hold_* $leaf]} {
      set area [expr {[$master getWidth] / $micron * [$master getHeight] / $micron}]
      puts $out [join [list cell $label [$inst getName] [$master getName] [format %.4f $area]] \t]
    }
  }
  odb::dbDatabase_destroy $db
}
puts $out end
close $out
