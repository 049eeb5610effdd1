# the router's checker over the nets that eco/spares.tcl routed, on the restored database
# The edit routes with the other nets held as special wires, so a rule that the router
# applies only between its own wires is checked here, in a session of its own.  A held net
# named in a marker with a routed net is written to ECO_CROSSED for the next try.
read_db $::env(ECO_OUT)
set block [ord::get_db_block]
set margin [expr {5 * [$block getDbUnitsPerMicron]}]

set routed {}
set stream [open $::env(ECO_ROUTED)]
while {[gets $stream name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_check: no net $name"
  }
  lappend routed [string map {\\ ""} $name]
}
close $stream

# the routed wires' bounding box, with a margin
set box ""
foreach net [$block getNets] {
  if {[lsearch -exact $routed [string map {\\ ""} [$net getName]]] < 0} {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "route_check: net $name has no wire"
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set bounds [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$box eq ""} {
        set box $bounds
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $bounds 0])}] [expr {min([lindex $box 1], [lindex $bounds 1])}] \
          [expr {max([lindex $box 2], [lindex $bounds 2])}] [expr {max([lindex $box 3], [lindex $bounds 3])}]]
      }
    }
  }
  $paths -delete
  $path -delete
  $path_shape -delete
}
lassign $box x1 y1 x2 y2
set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
file delete -force $::env(ECO_CHECK)
drt::check_drc -box $box -output_file $::env(ECO_CHECK)

# markers that name a routed net
set crossed {}
set own {}
set stream [open $::env(ECO_CHECK)]
while {[gets $stream line] >= 0} {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  set names {}
  foreach source [regexp -all -inline {net:\S+} $sources] {
    lappend names [string map {\\ ""} [string range $source 4 end]]
  }
  set mine [lmap name $names {expr {[lsearch -exact $routed $name] >= 0 ? $name : [continue]}}]
  if {[llength $mine] == 0} {
    continue
  }
  set others [lmap name $names {expr {[lsearch -exact $routed $name] < 0 ? $name : [continue]}}]
  if {[llength $others] == 0} {
    lappend own [join $mine " and "]
  }
  lappend crossed {*}$others
}
close $stream
set crossed [lsort -unique $crossed]
if {[llength $crossed] > 0} {
  set stream [open $::env(ECO_CROSSED) w]
  foreach net [$block getNets] {
    if {[lsearch -exact $crossed [string map {\\ ""} [$net getName]]] >= 0} {
      puts $stream [$net getName]
    }
  }
  close $stream
  error "route_check: held nets [join $crossed {, }] break a rule with routed nets, written to $::env(ECO_CROSSED)"
}
if {[llength $own] > 0} {
  error "route_check: markers on routed nets alone: [join [lsort -unique $own] {, }]"
}
utl::info FLW 985 "route_check: no marker on the [llength $routed] routed nets"
