set work [expr {[info exists ::env(ORFS_WORK)] ? $::env(ORFS_WORK) : "build/orfs"}]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$work/results/ihp-sg13g2/gavdos_dfr/eco/6_final.odb"}]
if {![file exists $database]} {
  puts "spare_map: FAIL, no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  global failures
  incr failures
  if {$failures <= 20} {
    puts "spare_map: $message"
  }
}

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_tie {inst} {
  string match sg13g2_tie* [[$inst getMaster] getName]
}

proc is_logic_cell {master} {
  expr {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"
        && ![string match *decap* [$master getName]] && ![string match sg13g2_antenna* [$master getName]]}
}

# spares that a metal fix has put to use, and gate outputs that it has left open,
# from the report of eco/spares.tcl
set fix_used [dict create]
set fix_open {}
if {[info exists ::env(SPARE_FIX_MAP)]} {
  if {![file exists $::env(SPARE_FIX_MAP)]} {
    puts "spare_map: FAIL, no fix report $::env(SPARE_FIX_MAP)"
    exit 1
  }
  set stream [open $::env(SPARE_FIX_MAP)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+) (\S+) on (spare_\S+) \((\S+), .*: (.*)$} $line -> gate function spare spare_master pins]} {
      dict set fix_used $spare [list $gate $function [split [string map {", " \x1f} $pins] \x1f]]
    } elseif {[regexp {output (\S+)/\S+ left open$} $line -> inst]} {
      lappend fix_open $inst
    }
  }
  close $stream
  if {[dict size $fix_used] == 0} {
    puts "spare_map: FAIL, the fix report $::env(SPARE_FIX_MAP) names no spare"
    exit 1
  }
}
set used_total 0
set used_rows {}

# clusters and the tree cells they must keep clear of
set clusters [dict create]
set tree_points {}
set logic_gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_logic_cell $master]} {
    continue
  }
  set name [plain_name $inst]
  if {[regexp {^spare_(.+)_(tie_\d+|[a-z0-9]+_[0-9]+_\d+)$} $name -> cluster member]} {
    dict lappend clusters $cluster $inst
    continue
  }
  if {[string match spare_* $name]} {
    fail "$name is named as a spare but belongs to no cluster"
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend tree_points [center $inst]
      break
    }
  }
}
if {[dict size $clusters] == 0} {
  puts "spare_map: FAIL, no spare cells in $database"
  exit 1
}

# each spare: every input held by a tie of its own cluster, no output loaded, off the chains
set spare_total 0
set tie_total 0
set area_total 0.0
set rows {}
set boxes {}
dict for {cluster members} $clusters {
  set kinds [dict create]
  set area 0.0
  set spares 0
  set used_here 0
  set ties 0
  set sx 0
  set sy 0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / ($micron * $micron)}]
    lassign [center $inst] x y
    incr sx $x
    incr sy $y
    if {[is_tie $inst]} {
      incr ties
      set outside {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal] && [lsearch -exact $members [$load getInst]] < 0} {
            lappend outside [plain_name [$load getInst]]
          }
        }
      }
      if {[llength $outside] > 0 && ![dict exists $fix_used [plain_name $inst]]} {
        fail "tie [plain_name $inst] of cluster $cluster holds [join $outside {, }], outside its cluster"
      } elseif {[llength $outside] == 0 && [dict exists $fix_used [plain_name $inst]]} {
        fail "the fix names tie [plain_name $inst], which holds nothing outside its cluster"
      }
      continue
    }
    dict incr kinds [regsub {^sg13g2_} [$master getName] ""]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      fail "[plain_name $inst] is not placed"
    }

    # a spare in use drives a load, has every input on a net, and is named by the fix
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
        set used 1
      }
    }
    if {$used} {
      incr used_here
      incr used_total
      if {![dict exists $fix_used [plain_name $inst]]} {
        fail "[plain_name $inst] drives a load but no fix names it"
      }
      # every signal pin on the net that the fix gives it, or on its cluster's tie
      set wanted [dict create]
      if {[dict exists $fix_used [plain_name $inst]]} {
        foreach pin [lindex [dict get $fix_used [plain_name $inst]] 2] {
          set value [join [lrange [split $pin " "] 1 end] " "]
          dict set wanted [lindex [split $pin " "] 0] $value
        }
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net eq "NULL"} {
          fail "[plain_name $inst]/$pin is in use and open"
          continue
        }
        if {![dict exists $wanted $pin]} {
          if {[dict exists $fix_used [plain_name $inst]]} {
            fail "[plain_name $inst]/$pin is not in the fix's report"
          }
          continue
        }
        set value [dict get $wanted $pin]
        if {$value eq "tied low"} {
          set source [driver $net]
          if {$source eq "" || ![is_tie [$source getInst]] || [lsearch -exact $members [$source getInst]] < 0} {
            fail "[plain_name $inst]/$pin is not on a tie of cluster $cluster, as the fix's report gives"
          }
        } elseif {$net eq "NULL" || [plain_name $net] ne $value} {
          fail "[plain_name $inst]/$pin is on [expr {$net eq "NULL" ? "no net" : [plain_name $net]}], not $value as the fix's report gives"
        }
      }
      lassign [center $inst] x y
      set purpose [expr {[dict exists $fix_used [plain_name $inst]] ? [dict get $fix_used [plain_name $inst]] : {none none}}]
      lappend used_rows [list [plain_name $inst] [$master getName] $cluster {*}$purpose]
      lappend boxes [list used [expr {[um $x] - 8}] [expr {[um $y] - 8}] [expr {[um $x] + 8}] [expr {[um $y] + 8}]]
      continue
    }
    incr spares
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set source [expr {$net eq "NULL" ? "" : [driver $net]}]
        if {$source eq "" || ![is_tie [$source getInst]]
            || [lsearch -exact $members [$source getInst]] < 0} {
          fail "[plain_name $inst]/[[$iterm getMTerm] getName] is not held by a tie of cluster $cluster"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [loads $net] > 0} {
        fail "[plain_name $inst]/[[$iterm getMTerm] getName] drives [plain_name $net]"
      }
    }
    if {[string match sg13g2_sdf* [$master getName]]} {
      fail "[plain_name $inst] is a scan flop"
    }
  }
  set count [llength $members]
  set cx [expr {$sx / $count}]
  set cy [expr {$sy / $count}]
  set clearance inf
  foreach point $tree_points {
    set d [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
    if {$d < $clearance} {
      set clearance $d
    }
  }
  set contents [join [lmap {kind number} $kinds {expr {$number > 1 ? "$number $kind" : $kind}}] ", "]
  lappend rows [list $cluster $contents $spares $used_here $ties $area [um $cx] [um $cy] [um $clearance]]
  lappend boxes [list spare [expr {[um $cx] - 12}] [expr {[um $cy] - 12}] [expr {[um $cx] + 12}] [expr {[um $cy] + 12}]]
  incr spare_total $spares
  incr tie_total $ties
  set area_total [expr {$area_total + $area}]
}

# no other cell has every input tied or no output read
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_logic_cell $master] || [string match spare_* [plain_name $inst]] || [is_tie $inst]
      || [plain_name $inst] in $fix_open} {
    continue
  }
  set inputs 0
  set tied 0
  set outputs 0
  set read 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
      set source [driver $net]
      if {$source ne "" && [is_tie [$source getInst]]} {
        incr tied
      }
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
      if {[loads $net] > 0} {
        incr read
      }
    }
  }
  if {$inputs > 0 && $tied == $inputs} {
    fail "[plain_name $inst] has every input tied"
  }
  if {$read == 0} {
    fail "[plain_name $inst] has no output read"
  }
}

# logic cells as scripts/utilization.tcl counts them, less its antenna diodes
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain_name $inst]
  set leaf [lindex [split $name /] end]
  if {![is_logic_cell $master] || [string match sg13g2_dlygate* [$master getName]]
      || [string match hold* $leaf] || [string match dly* $leaf] || [string match *_hold_* $leaf]} {
    continue
  }
  if {[string match spare_* $name] && ([is_tie $inst] || [lsearch -exact -index 0 $used_rows $name] < 0)} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} {
    incr logic_gates
  }
}

puts "database $database"
puts [format "%-22s %-78s %6s %4s %5s %8s %8s %8s %9s" cluster contents spares used ties area_um2 x_um y_um tree_um]
foreach row $rows {
  puts [format "%-22s %-78s %6d %4d %5d %8.1f %8.1f %8.1f %9.1f" {*}$row]
}
foreach row $used_rows {
  lassign $row spare master cluster gate function
  puts "used $spare ($master, cluster $cluster) for $gate ($function)"
}
foreach spare [dict keys $fix_used] {
  if {[lsearch -exact -index 0 $used_rows $spare] < 0 && ![string match *_tie_* $spare]} {
    fail "the fix names $spare, which is not in use"
  }
}
puts [format "spare cells: %d clusters, %d unused spares, %d in use and %d ties, %.0f um2, %.2f%% of the %d placed logic cells unused" \
  [dict size $clusters] $spare_total $used_total $tie_total $area_total [expr {100.0 * $spare_total / $logic_gates}] $logic_gates]

# tables for the specification, and boxes for the map
if {[info exists ::env(SPARE_TABLE)]} {
  set lines [list ".. Generated by scripts/spare_map.tcl (make spare-map). Do not edit." ""]
  set mixes [lsort -unique [lmap row $rows {lindex $row 1}]]
  lappend lines ".. list-table:: Spare cell clusters"
  lappend lines "   :header-rows: 1"
  lappend lines "   :widths: 24 [expr {[llength $mixes] > 1 ? "36 " : ""}]8 6 6 9 9 8"
  lappend lines ""
  lappend lines "   * - Cluster"
  if {[llength $mixes] > 1} {
    lappend lines "     - Spares"
  }
  lappend lines "     - Unused" "     - Used" "     - Ties" "     - Area (um2)" "     - Centre (um)" "     - Nearest tree cell (um)"
  foreach row $rows {
    lassign $row cluster contents spares used ties area x y clearance
    lappend lines "   * - ``spare_$cluster``"
    if {[llength $mixes] > 1} {
      lappend lines "     - $contents"
    }
    lappend lines "     - $spares" "     - $used" "     - $ties" [format "     - %.0f" $area] [format "     - %.0f, %.0f" $x $y] \
      [format "     - %.0f" $clearance]
  }
  lappend lines ""
  if {[llength $mixes] == 1} {
    lappend lines "Every cluster holds [lindex $mixes 0] (kit cells ``sg13g2_*``)."
  }
  lappend lines [format "The %d clusters hold %d unused spares, %d spares in use and %d ties, %.0f um2 in all, and\
    the unused spares come to %.2f%% of the %d logic cells of the layout." [dict size $clusters] $spare_total \
    $used_total $tie_total $area_total [expr {100.0 * $spare_total / $logic_gates}] $logic_gates]
  set stream [open $::env(SPARE_TABLE).partial w]
  puts $stream [join $lines "\n"]
  close $stream
  file rename -force $::env(SPARE_TABLE).partial $::env(SPARE_TABLE)
}
if {[info exists ::env(SPARE_BOXES)]} {
  set stream [open $::env(SPARE_BOXES) w]
  set die [$block getDieArea]
  puts $stream "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
  set core [$block getCoreArea]
  puts $stream "core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $stream "macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
  foreach point $tree_points {
    lassign $point x y
    puts $stream "tree [expr {[um $x] - 4}] [expr {[um $y] - 4}] [expr {[um $x] + 4}] [expr {[um $y] + 4}]"
  }
  foreach box $boxes {
    puts $stream [join $box " "]
  }
  close $stream
}

if {$failures > 0} {
  puts "spare_map: FAIL, $failures findings"
  exit 1
}
puts "spare_map: PASS"
