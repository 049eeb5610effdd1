foreach lef $::env(VIEWS_KIT_LEFS) {
  read_lef $lef
}
read_lef $::env(VIEWS_LEF)
set label [file tail $::env(VIEWS_LEF)]
set db [ord::get_db]
set chip [$db findMaster gavdos_dfr]
if {$chip eq "NULL"} {
  error "$label holds no macro gavdos_dfr"
}
set micron [[$db getTech] getDbUnitsPerMicron]
set width [expr {[$chip getWidth] / double($micron)}]
set height [expr {[$chip getHeight] / double($micron)}]
puts "readback: $label: macro gavdos_dfr, class [$chip getType], $width x $height um"

# pad layer, the top layer of the bond pad's pin
set pad_layer ""
foreach pin [[$db findMaster bondpad_70x70] getMTerms] {
  foreach shape [$pin getMPins] {
    foreach box [$shape getGeometry] {
      set layer [$box getTechLayer]
      if {$pad_layer eq "" || [$layer getRoutingLevel] > [$pad_layer getRoutingLevel]} {
        set pad_layer $layer
      }
    }
  }
}
set pad_layer [$pad_layer getName]

# pins
set failures {}
set kinds [dict create]
foreach pin [$chip getMTerms] {
  set name [$pin getName]
  set kind "[$pin getSigType] [$pin getIoType]"
  dict incr kinds $kind
  set ports [$pin getMPins]
  if {![llength $ports]} {
    lappend failures "$name has no shape"
  }
  foreach port $ports {
    foreach box [$port getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne $pad_layer} {
        lappend failures "$name has a shape on $layer"
      }
      if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$chip getWidth] || [$box yMax] > [$chip getHeight]} {
        lappend failures "$name lies outside the outline"
      }
    }
  }
  if {[$pin getSigType] in {POWER GROUND}} {
    puts "readback: $label: supply pin $name, [$pin getSigType], [llength $ports] pads"
  }
}
set summary {}
dict for {kind count} $kinds {
  lappend summary "$kind $count"
}
puts "readback: $label: [llength [$chip getMTerms]] pins ([join [lsort $summary] {, }]), pad layer $pad_layer"
if {![dict exists $kinds "POWER INOUT"] && ![dict exists $kinds "POWER INPUT"]} {
  lappend failures "no supply pin"
}
if {![dict exists $kinds "GROUND INOUT"] && ![dict exists $kinds "GROUND INPUT"]} {
  lappend failures "no ground pin"
}

# obstructions
set obstructions [dict create]
foreach box [$chip getObstructions] {
  dict incr obstructions [[$box getTechLayer] getName]
}
set summary {}
dict for {layer count} $obstructions {
  lappend summary "$layer $count"
}
puts "readback: $label: obstructions [join $summary {, }]"
if {![dict size $obstructions]} {
  lappend failures "no obstruction"
}

if {[llength $failures]} {
  puts "readback: FAIL $label: [join [lrange $failures 0 9] {; }]"
  exit 1
}
puts "readback: $label: passed"
