# the router's patches (RECT) of every net, as a dict of net name to {layer x1 y1 x2 y2}
# OpenROAD's wire path iterator skips them and its decoder gives no rectangle in Tcl, so
# they are read back from a DEF of the session's design.
proc wire_patches {} {
  close [file tempfile def .def]
  write_def $def
  set patches [dict create]
  set stream [open $def]
  set in_nets 0
  set net ""
  while {[gets $stream line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    regexp {^\s*- (\S+)} $line -> net
    foreach {- layer x y dx1 dy1 dx2 dy2} [regexp -all -inline \
        {(?:NEW|ROUTED) (\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line] {
      dict lappend patches $net [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  close $stream
  file delete $def
  return $patches
}
