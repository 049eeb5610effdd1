# writes the clock distribution for scripts/clock_picture.py: one line per macro and per
# driver-to-load connection of a clock net, kind x1 y1 x2 y2 in um
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_LINES) w]

set core [$block getCoreArea]
puts $out "core [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]"
  }
}

# net kinds by the names that flow/scripts/clock_distribution.tcl gives
set lines 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set name [$net getName]
  if {[string match *_l1_* $name]} {
    set kind leaf
  } elseif {[string match *_l2_* $name]} {
    set kind level2
  } elseif {[regexp {^clock_(trunk|gate)} $name]} {
    set kind trunk
  } elseif {[regexp {^clock_[0-9a-z]+_(north|south|centre)_(west|east)_[0-9]+_[0-9]_net$} $name]} {
    set kind branch
  } else {
    set kind other
  }
  lassign [$driver getAvgXY] ok dx dy
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok lx ly
    puts $out "$kind [expr {$dx / $dbu}] [expr {$dy / $dbu}] [expr {$lx / $dbu}] [expr {$ly / $dbu}]"
    incr lines
  }
}
close $out
if {$lines == 0} {
  puts "clock_picture: no clock net with a driver in $::env(PICTURE_ODB)"
  exit 1
}
