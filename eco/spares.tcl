# compare.tcl's plan made from the start database's spare cells
# Each new gate takes a free spare in the cluster nearest its loads whose
# function, with some inputs left on the cluster's tie-low net or joined to a
# used input, is the gate's.  A constant 0 takes a cluster's tie cell.  Only
# metal changes: spare inputs leave their tie net for the gate's nets, the
# spare output drives the gate's loads, and the nets whose pins change are
# routed again while every other signal net is held as a fixed shape.
source [file join [file dirname [info script]] cones.tcl]
source [file join [file dirname [info script]] patches.tcl]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
set_thread_count $::env(ECO_THREADS)
set limit_um $::env(ECO_SPARE_DISTANCE)
set top_layer $::env(ECO_TOP_LAYER)

foreach inst [$block getInsts] {
  set routed([cone_name $inst]) $inst
}

# plan: new gates and moved pins; compare.tcl's filler places are not used
set gates {}
set connects {}
set stream [open $::env(ECO_PLAN)]
while {[gets $stream line] >= 0} {
  switch -- [lindex $line 0] {
    add {
      lassign $line - name master pin inputs
      lappend gates $name
      set gate_master($name) $master
      set gate_output($name) $pin
      set gate_inputs($name) $inputs
    }
    connect { lappend connects [lrange $line 1 3] }
    place - remove - fill { }
    default { error "spares: unknown plan step [lindex $line 0]" }
  }
}
close $stream

# truth tables over a gate's inputs in order, one bit a pattern
proc input_pattern {index count} {
  set value 0
  for {set row 0} {$row < (1 << $count)} {incr row} {
    if {($row >> $index) & 1} {
      set value [expr {$value | (1 << $row)}]
    }
  }
  return $value
}

proc truth_table {master pin assigned count} {
  set mask [expr {(1 << (1 << $count)) - 1}]
  lassign [cone_function $master $pin] kind expression
  if {$kind ne "logic"} {
    error "spares: $master/$pin is not combinational"
  }
  array set in $assigned
  return [expr $expression]
}

proc gate_table {name} {
  global gate_master gate_output gate_inputs
  set assigned {}
  set index 0
  set count [expr {[llength $gate_inputs($name)] / 2}]
  foreach {input reference} $gate_inputs($name) {
    lappend assigned $input [input_pattern $index $count]
    incr index
  }
  return [truth_table $gate_master($name) $gate_output($name) $assigned $count]
}

# spare inputs, each held at 0 on the tie net or given one of the gate's inputs
# The assignment that rewires fewest pins is taken, so that an unused input of
# a NOR stays tied and an unused NAND input is joined to a used one.
proc spare_inputs {master} {
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    }
  }
  return $inputs
}

proc spare_output {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "spares: [$master getName] has no output"
}

proc fit {spare_master name} {
  global fit_memo
  set key [$spare_master getName]/$name
  if {[info exists fit_memo($key)]} {
    return $fit_memo($key)
  }
  set count [expr {[llength $::gate_inputs($name)] / 2}]
  set wanted [gate_table $name]
  set pins [spare_inputs $spare_master]
  set output [spare_output $spare_master]
  set best ""
  set choices [expr {$count + 1}]
  set total [expr {int(pow($choices, [llength $pins]))}]
  for {set code 0} {$code < $total} {incr code} {
    set assigned {}
    set choice {}
    set rewired 0
    set rest $code
    foreach pin $pins {
      set source [expr {$rest % $choices}]
      set rest [expr {$rest / $choices}]
      if {$source == 0} {
        lappend assigned $pin 0
      } else {
        lappend assigned $pin [input_pattern [expr {$source - 1}] $count]
        incr rewired
      }
      lappend choice $pin $source
    }
    if {[truth_table [$spare_master getName] $output $assigned $count] != $wanted} {
      continue
    }
    if {$best eq "" || $rewired < [lindex $best 0]} {
      set best [list $rewired $choice]
    }
  }
  set fit_memo($key) $best
  return $best
}

# free spares and tie cells by cluster
# A spare is free while its output drives nothing and every input is on a tie
# net.  The spare flip-flops are left out, because their clocks are tied low.
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      return 1
    }
  }
  return 0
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

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set free {}
set ties {}
foreach inst [$block getInsts] {
  set name [cone_name $inst]
  set master [$inst getMaster]
  set kind [string range [$master getName] 7 end]
  if {$kind eq "tielo"} {
    if {[regexp {^(spare_.+)_tie_[0-9]+$} $name - cluster]} {
      set cluster_of($name) $cluster
      lappend ties $inst
    }
    continue
  }
  if {![regexp "^(spare_.+)_(${kind})_(\[0-9\]+)\$" $name - cluster]} {
    continue
  }
  set cluster_of($name) $cluster
  if {[string match sg13g2_df* [$master getName]]} {
    continue
  }
  set driven [[$inst findITerm [spare_output $master]] getNet]
  if {$driven ne "NULL" && [llength [$driven getITerms]] + [llength [$driven getBTerms]] > 1} {
    continue
  }
  set tied 1
  foreach pin [spare_inputs $master] {
    if {![tie_net [[$inst findITerm $pin] getNet]]} {
      set tied 0
    }
  }
  if {$tied} {
    lappend free $inst
  }
}
if {[llength $free] == 0} {
  error "spares: no free spare in the database"
}
utl::info FLW 980 "spares: [llength $free] free spares, [llength $ties] tie cells"

# gates in order, every gate after the new gates that it drives, so that its
# loads have places; constants last, when the tie nets' loads are known
proc drives {name other} {
  foreach {input reference} $::gate_inputs($other) {
    if {$reference eq [list new $name]} {
      return 1
    }
  }
  return 0
}
set order {}
set pending [lsort -dictionary $gates]
while {[llength $pending] > 0} {
  set progress 0
  foreach name $pending {
    set ready 1
    foreach other $pending {
      if {$other ne $name && [drives $name $other]} {
        set ready 0
      }
    }
    if {$ready} {
      lappend order $name
      set pending [lsearch -all -inline -not -exact $pending $name]
      set progress 1
      break
    }
  }
  if {!$progress} {
    error "spares: the plan's new gates form a loop"
  }
}
set constants {}
set logic {}
foreach name $order {
  if {[llength $gate_inputs($name)] == 0} {
    lappend constants $name
  } else {
    lappend logic $name
  }
}
set order [concat $logic $constants]

# load places: pins of routed cells, and the spares already chosen for new gates
proc load_points {name} {
  global connects routed gates chosen
  set points {}
  foreach step $connects {
    lassign $step inst pin reference
    if {$reference eq [list new $name]} {
      lappend points [center $routed($inst)]
    }
  }
  foreach other $gates {
    if {[drives $name $other]} {
      lappend points [center [lindex $chosen($other) 0]]
    }
  }
  return $points
}

# choice: the nearest cluster that has a fitting spare, and in it the spare with
# the fewest inputs, then the fewest rewired pins, then the smallest
array set taken {}
array set tie_load {}
proc tie_loads {net} {
  global tie_load
  if {![info exists tie_load([$net getName])]} {
    set tie_load([$net getName]) [loads $net]
  }
  return $tie_load([$net getName])
}
foreach name $order {
  set points [load_points $name]
  if {[llength $points] == 0} {
    error "spares: $name drives nothing"
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]

  set candidates {}
  foreach inst $free {
    if {[info exists taken([$inst getName])]} {
      continue
    }
    set match [fit [$inst getMaster] $name]
    if {$match eq ""} {
      continue
    }
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    set master [$inst getMaster]
    set rank [list [llength [spare_inputs $master]] [lindex $match 0] \
      [expr {[$master getWidth] * [$master getHeight]}] [cone_name $inst]]
    lappend candidates [list $distance $inst $match $rank]
  }
  if {[llength $gate_inputs($name)] == 0 && [gate_table $name] == 0} {
    foreach tie $ties {
      set net [[$tie findITerm L_LO] getNet]
      if {[tie_loads $net] + [llength $points] > 8} {
        continue
      }
      lassign [center $tie] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      lappend candidates [list $distance $tie {0 {}} [list 0 [tie_loads $net] 0 [cone_name $tie]]]
    }
  }
  if {[llength $candidates] == 0} {
    error "spares: no free spare fits $name ($gate_master($name))"
  }
  set nearest [lindex [lsort -real -index 0 $candidates] 0]
  set cluster $cluster_of([cone_name [lindex $nearest 1]])
  set in_cluster {}
  foreach candidate $candidates {
    if {$cluster_of([cone_name [lindex $candidate 1]]) eq $cluster} {
      lappend in_cluster $candidate
    }
  }
  set best [lindex [lsort -command {apply {{a b} {
    foreach u [lindex $a 3] v [lindex $b 3] {
      if {$u ne $v} {
        if {[string is double -strict $u] && [string is double -strict $v]} {
          return [expr {$u < $v ? -1 : 1}]
        }
        return [string compare $u $v]
      }
    }
    return 0
  }}} $in_cluster] 0]
  lassign $best distance inst match
  set distance_um [expr {$distance / double($micron)}]
  if {$distance_um > $limit_um} {
    error [format "spares: the nearest spare that fits %s (%s) is %s, %.1f um from its loads, over the limit of %.0f um" \
      $name $gate_master($name) [cone_name $inst] $distance_um $limit_um]
  }
  set chosen($name) [list $inst $match $distance_um]
  if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
    set net [[$inst findITerm L_LO] getNet]
    set tie_load([$net getName]) [expr {[tie_loads $net] + [llength $points]}]
  } else {
    set taken([$inst getName]) 1
    foreach {pin source} [lindex $match 1] {
      if {$source != 0} {
        set net [[$inst findITerm $pin] getNet]
        set tie_load([$net getName]) [expr {[tie_loads $net] - 1}]
      }
    }
  }
}

# edit
# Root references are read before any pin moves.
foreach step $connects {
  lassign $step inst pin reference
  set before($inst/$pin) [[$routed($inst) findITerm $pin] getNet]
}
foreach name $gates {
  foreach {input reference} $gate_inputs($name) {
    if {[lindex $reference 0] eq "root"} {
      lassign $reference - inst pin
      set before($inst/$pin) [[$routed($inst) findITerm $pin] getNet]
    }
  }
}

set changed {}
foreach name $gates {
  lassign $chosen($name) inst
  if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
    set output_net($name) [[$inst findITerm L_LO] getNet]
  } else {
    set output_net($name) [odb::dbNet_create $block ${name}_out]
  }
  lappend changed $output_net($name)
}

proc reference_net {reference} {
  global block before output_net
  switch -- [lindex $reference 0] {
    routed { set net [$block findNet [lindex $reference 1]] }
    new { set net $output_net([lindex $reference 1]) }
    root { set net $before([lindex $reference 1]/[lindex $reference 2]) }
  }
  if {$net eq "NULL"} {
    error "spares: no net for $reference"
  }
  return $net
}

proc move_pin {iterm net} {
  global changed
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend changed $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  lappend changed $net
}

set report {}
foreach name $gates {
  lassign $chosen($name) inst match distance
  set master [$inst getMaster]
  $inst setDoNotTouch 0
  if {[$master getName] ne "sg13g2_tielo"} {
    set inputs {}
    foreach {input reference} $gate_inputs($name) {
      lappend inputs $reference
    }
    set pins {}
    foreach {pin source} [lindex $match 1] {
      if {$source == 0} {
        lappend pins "$pin tied low"
      } else {
        set reference [lindex $inputs [expr {$source - 1}]]
        move_pin [$inst findITerm $pin] [reference_net $reference]
        lappend pins "$pin [cone_name [reference_net $reference]]"
      }
    }
    move_pin [$inst findITerm [spare_output $master]] $output_net($name)
    lappend pins "[spare_output $master] [cone_name $output_net($name)]"
  } else {
    set pins [list "L_LO [cone_name $output_net($name)]"]
  }
  lappend report [list $name $gate_master($name) [cone_name $inst] $cluster_of([cone_name $inst]) \
    [$master getName] $distance [join $pins {, }]]
}
foreach step $connects {
  lassign $step inst pin reference
  move_pin [$routed($inst) findITerm $pin] [reference_net $reference]
}

# the kit's fanout limit, and the spares held again
set changed [lsort -unique $changed]
foreach net $changed {
  if {[loads $net] > 8} {
    error "spares: net [$net getName] would drive [loads $net] loads, over the library's 8"
  }
  if {[string match spare_* [cone_name $net]]} {
    $net setDoNotTouch 1
  }
}
foreach name $gates {
  [lindex $chosen($name) 0] setDoNotTouch 1
}
utl::info FLW 981 "spares: [llength $gates] gates made, [llength $changed] nets to route"

foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# A changed net left with its driver alone, the output of a gate that the
# patch has cut from its load, is removed, and the gate's output left open as a
# spare's is.
set routed_nets {}
set opened {}
set opened_nets {}
foreach net $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    foreach iterm [$net getITerms] {
      lappend opened "[cone_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
      $iterm disconnect
    }
    lappend opened_nets [cone_name $net]
    odb::dbNet_destroy $net
  } else {
    lappend routed_nets $net
  }
}

# every other signal net held
# Its wires and the router's patches on them become special wires, which the
# routers take as fixed shapes, and its own wire is set aside and put back after
# routing, unchanged.
proc hold_nets {} {
  global block routed_nets
  set tech [ord::get_db_tech]
  set patches [wire_patches]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $routed_nets $net] >= 0} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] vx vy
          set tech_via [$shape getTechVia]
          if {$tech_via ne "NULL"} {
            odb::dbSBox_create $swire $tech_via $vx $vy NONE
          } else {
            odb::dbSBox_create $swire [$shape getVia] $vx $vy NONE
          }
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $paths -delete
    $path -delete
    $path_shape -delete
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      }
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  return $held
}

proc release_nets {held} {
  foreach item $held {
    lassign $item net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
}

# nets named in the router's remaining violations
proc violation_nets {report} {
  set names {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line - sources]} {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        lappend names [string range $source 4 end]
      }
    }
  }
  close $stream
  return [lsort -unique $names]
}

# routing
# A held wire that crosses the access of a spare pin, which had no net when the
# layout was routed, is a short that the router cannot mend.  Such held nets
# are written to ECO_CROSSED and the stage fails, and a second run routes them
# again with the changed nets (ECO_RELEASE).  The router keeps its design from
# one run to the next in a session, so each try is a session of its own.
set neighbours {}
if {[info exists ::env(ECO_RELEASE)] && [file exists $::env(ECO_RELEASE)]} {
  set stream [open $::env(ECO_RELEASE)]
  while {[gets $stream name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "spares: no net $name to release"
    }
    if {[lsearch -exact $routed_nets $net] < 0} {
      utl::info FLW 984 "spares: held net [cone_name $net] crossed a changed net and is routed again"
      lappend routed_nets $net
      lappend neighbours $net
    }
  }
  close $stream
}
foreach net $routed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}
set held [hold_nets]
utl::info FLW 982 "spares: [llength $routed_nets] nets to route, [llength $held] held"

# The start database's access points are dropped, because the router's
# write-back of new ones fails on them with held nets in the design.
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
set_routing_layers -signal Metal2-$top_layer
utl::info FLW 983 "spares: routing on [[[ord::get_db_tech] findRoutingLayer [$block getMinRoutingLayer]] getName] to [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]"
global_route -verbose
repair_antennas sg13g2_antennanp -jumper_only
file delete -force $::env(ECO_DRC)
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
release_nets $held

set violations [violation_nets $::env(ECO_DRC)]
if {[llength $violations] > 0} {
  set crossed {}
  foreach name $violations {
    set net [$block findNet $name]
    if {$net ne "NULL" && [lsearch -exact $routed_nets $net] < 0} {
      lappend crossed [$net getName]
    }
  }
  if {[llength $crossed] > 0 && [info exists ::env(ECO_CROSSED)]} {
    set stream [open $::env(ECO_CROSSED) w]
    puts $stream [join $crossed "\n"]
    close $stream
    error "spares: held nets [join $crossed {, }] cross changed nets, written to $::env(ECO_CROSSED)"
  }
  error "spares: the router leaves violations on [join $violations {, }]"
}

# antennas, mended above by layer changes alone, since a diode would be a new cell
if {[check_antennas]} {
  error "spares: antenna violations on the rerouted nets"
}
check_placement

set stream [open $::env(ECO_ROUTED) w]
foreach net $routed_nets {
  puts $stream [$net getName]
}
close $stream

set stream [open $::env(ECO_MAP) w]
foreach item $report {
  lassign $item name master spare cluster spare_master distance pins
  puts $stream [format "%s %s on %s (%s, cluster %s), %.1f um from its loads: %s" \
    $name $master $spare $spare_master $cluster $distance $pins]
}
puts $stream "nets with changed pins: [llength $changed], routed: [llength $routed_nets] ([llength $neighbours] of them held nets that crossed a changed net)"
foreach net $routed_nets {
  puts $stream "net [cone_name $net], [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] pins"
}
foreach pin $opened name $opened_nets {
  puts $stream "net $name removed, output $pin left open"
}
close $stream
write_db $::env(ECO_OUT)
