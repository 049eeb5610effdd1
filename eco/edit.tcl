# compare.tcl's plan applied to the start database
# Only the plan's pins and cells change.  Every other cell stays where it is,
# and only the nets whose pins change lose their wires and are routed again,
# with the clock nets of the wide-wire rule.
source [file join [file dirname [info script]] cones.tcl]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
source $platform/setRC.tcl
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source flow/scripts/route_layers.tcl
source flow/scripts/route_setup.tcl
set_thread_count $::env(ECO_THREADS)

foreach inst [$block getInsts] {
  set routed([cone_name $inst]) $inst
}
set plan {}
set stream [open $::env(ECO_PLAN)]
while {[gets $stream line] >= 0} {
  lappend plan $line
}
close $stream

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $found
}

# cells
# Fillers go first, so that the new cells take their sites.
set touched {}
foreach step $plan {
  if {[lindex $step 0] eq "remove"} {
    set name [lindex $step 1]
    if {![string match FILLER_* $name]} {
      error "the plan removes $name, which is not a filler"
    }
    odb::dbInst_destroy $routed($name)
    unset routed($name)
  }
}
foreach step $plan {
  switch -- [lindex $step 0] {
    add {
      lassign $step - name cell pin
      set inst [odb::dbInst_create $block [master $cell] $name]
      set net [odb::dbNet_create $block ${name}_out]
      [$inst findITerm $pin] connect $net
      set routed($name) $inst
      set new_net($name) $net
    }
    place {
      lassign $step - name x y orient
      $routed($name) setOrient $orient
      $routed($name) setLocation $x $y
      $routed($name) setPlacementStatus PLACED
    }
    fill {
      lassign $step - name cell x y orient
      set inst [odb::dbInst_create $block [master $cell] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
source flow/scripts/connect_supplies.tcl
check_placement -verbose

# pins
proc reference_net {reference} {
  global block new_net root_net
  switch -- [lindex $reference 0] {
    routed { set net [$block findNet [lindex $reference 1]] }
    new { set net $new_net([lindex $reference 1]) }
    root { set net $root_net([lrange $reference 1 2]) }
  }
  if {$net eq "NULL"} {
    error "no net for $reference"
  }
  return $net
}

global_route -start_incremental
foreach step $plan {
  if {[lindex $step 0] eq "add"} {
    foreach {input reference} [lindex $step 4] {
      if {[lindex $reference 0] eq "root"} {
        set key [lrange $reference 1 2]
        set root_net($key) [[$routed([lindex $key 0]) findITerm [lindex $key 1]] getNet]
      }
    }
  }
}
foreach step $plan {
  switch -- [lindex $step 0] {
    add {
      lassign $step - name cell pin inputs
      foreach {input reference} $inputs {
        set net [reference_net $reference]
        [$routed($name) findITerm $input] connect $net
        lappend touched $net
      }
      lappend touched $new_net($name)
    }
    connect {
      lassign $step - name pin reference
      set iterm [$routed($name) findITerm $pin]
      lappend touched [$iterm getNet]
      $iterm disconnect
      set net [reference_net $reference]
      $iterm connect $net
      lappend touched $net
    }
  }
}

# The clock nets with the trunk's wide-wire rule are routed afresh: read back
# by the router, they are rerouted in pieces and extraction finds them open.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    lappend touched $net
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 950 "edit: [llength $touched] nets to route"
global_route -end_incremental

detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 64 -verbose 1
if {[check_antennas]} {
  error "antenna violations on the rerouted nets"
}
check_placement
write_db $::env(ECO_OUT)
