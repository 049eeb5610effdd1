# every signal wire shape and patch of a database, one line a shape: layer, net, box
# Two such lists, sorted and compared, give the layers and nets that a fix has
# changed (make fix-masks).
source [file join [file dirname [info script]] patches.tcl]

read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set patches [wire_patches]
set stream [open $::env(ECO_WIRES) w]
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [string map {\\ ""} [$net getName]]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} {
            continue
          }
          lassign [$shape getViaXY] x y
          puts $stream "[$layer getName] $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]"
          incr shapes
        }
      } else {
        puts $stream "[[$shape getTechLayer] getName] $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        incr shapes
      }
    }
  }
  $paths -delete
  $path -delete
  $path_shape -delete
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      puts $stream "[lindex $patch 0] $name [lrange $patch 1 end]"
      incr shapes
    }
  }
}
close $stream
puts "wires: $shapes shapes of [$block getName] written to $::env(ECO_WIRES)"
