# One round of repair on the routed database.
#
# The flow repairs with one SDC, flow.sdc, in which the test pins are free and
# the wires are estimates.  A round reads the routed database, extracts its
# wires, reads one sign-off mode's SDC at the corners named and repairs what
# that mode shows.  The last round routes what the others changed.
# scripts/eco.sh runs the rounds in order.
#
# ECO_IN, ECO_OUT   databases
# ECO_SDC           the mode's SDC, read from the project's root
# ECO_CORNERS       slow, fast or both: the divided clock mac_div takes the
#                   slow corner's latency at the fast one when both are loaded,
#                   so func is repaired one corner at a time
# ECO_STEPS         any of clock design electrical ports setup hold, or route
# ECO_CLOCK_SLEW    the clock-sink slew, in ns at the loaded corner, above
#                   which sinks take a buffer of their own
# ECO_SETUP_MARGIN, ECO_HOLD_MARGIN  in ns
# ECO_PORT_SETUP_KEEP  setup slack, in ns, that an output keeps when the ports
#                   step puts a delay cell in front of its pad
# ECO_LIB_DIR       the flow's run-time SRAM views

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set corner_libs [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $::env(ECO_LIB_DIR)/${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
             $::env(ECO_LIB_DIR)/${sram}_fast_1p32V_m55C.lib]]
set corners $::env(ECO_CORNERS)
set steps $::env(ECO_STEPS)
set label "[file rootname [file tail $::env(ECO_SDC)]] ($corners)"

define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# the flow's wire model, layers and global-route reserves
source $platform/setRC.tcl
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source flow/scripts/route_layers.tcl
source flow/scripts/route_setup.tcl
set_thread_count $::env(ECO_THREADS)

# parasitics of the routed wires
set spef [file join [file dirname $::env(ECO_OUT)] eco_[pid].spef]
exec env EXTRACT_ODB=$::env(ECO_IN) EXTRACT_SPEF=$spef \
  openroad -no_init -threads $::env(ECO_THREADS) -exit flow/scripts/eco_extract.tcl >@ stdout 2>@ stderr
# Sign-off reads the one extraction with the wire capacitance 12% higher at
# the slow corner and 12% lower at the fast one (its SPEF's C_UNIT of 1.12 and
# 0.88 PF); each corner here reads it so too.
set wire_cap [dict create slow 1.12 fast 0.88]
set stream [open $spef]
set text [read $stream]
close $stream
file delete $spef
foreach corner $corners {
  set scaled [file join [file dirname $::env(ECO_OUT)] eco_[pid]_$corner.spef]
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $wire_cap $corner] PF" scaled_text] != 1} {
    error "the extraction's SPEF has no C_UNIT line of 1 PF"
  }
  set stream [open $scaled w]
  puts -nonewline $stream $scaled_text
  close $stream
  read_spef -corner $corner $scaled
  file delete $scaled
}
unset text scaled_text

source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc report_state {when} {
  utl::info FLW 940 "$::label $when: setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns,\
    hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
  report_check_types -max_slew -max_capacitance -max_fanout
}
report_state "before"

# Each net's pins, with the place and size of their cells: a net whose
# signature changes loses its wires and is routed again.
proc net_signatures {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [[$iterm getMTerm] getName]]
    }
    dict set found [$net getName] [lsort $terms]
  }
  return $found
}

remove_fillers
set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# clock sinks over the slew limit
# A few tree nets reach sinks on both sides of an SRAM row, and their routed
# wires, which climb through the gaps between the SRAMs, can be longer than
# the distribution script's placement estimate.  The sinks over the limit take a buffer of
# their own at their centre, fed from the same net.
if {"clock" in $steps} {
  set limit $::env(ECO_CLOCK_SLEW)
  set over [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max_rise] > $limit} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        utl::warn FLW 943 "clock sink [get_full_name $pin] is not in the database"
        continue
      }
      dict lappend over [[$iterm getNet] getName] [list [get_full_name $pin] $iterm]
    }
  }
  set micron [$block getDbUnitsPerMicron]
  set index 0
  dict for {name sinks} $over {
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach sink $sinks {
      lassign $sink pin iterm
      lappend pins $pin
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $pins]
    set x [expr {$sx / $count / $micron}]
    set y [expr {$sy / $count / $micron}]
    insert_buffer -net $name -load_pins $pins -buffer_cell sg13g2_buf_8 \
      -location [list $x $y] -buffer_name clock_slew_$index -net_name clock_slew_net_$index
    # the new net is the sinks' net now; insert_buffer numbers the names it is given
    set net [[lindex $sinks 0 1] getNet]
    if {[$net getName] eq $name} {
      utl::error FLW 945 "insert_buffer left the sinks of $name on their net"
    }
    $net setSigType CLOCK
    utl::info FLW 942 "$name: $count sinks over [format %.0f [expr {$limit * 1e3}]] ps\
      take a buffer at [format {%.0f %.0f} $x $y] um"
    incr index
  }
}

if {"design" in $steps} {
  # sign-off extracts the slow corner with more resistance and capacitance than
  # the flow's rules give, so slew and capacitance keep a margin
  repair_design -verbose -slew_margin 20 -cap_margin 20
}
# long nets over the slew or capacitance limit
# repair_design sizes and buffers by its own wire estimate, which an ECO
# session lacks (EST-0027), so it leaves the long routed nets that climb
# through the SRAM row gaps: a NAND3 of the smallest size with 400 um of wire
# and four antenna diodes read 3.8 ns of slew.  Each net whose cell loads see
# more than ECO_SLEW_LIMIT ns, or whose SRAM loads more than
# ECO_MACRO_SLEW_LIMIT ns, takes a strong buffer at its driver for all its
# loads.
if {"electrical" in $steps} {
  set slew_limit $::env(ECO_SLEW_LIMIT)
  set macro_slew_limit $::env(ECO_MACRO_SLEW_LIMIT)
  set micron [$block getDbUnitsPerMicron]
  set over {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isPad] || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set worst 0.0
    set excess 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set limit [expr {[[$inst getMaster] isBlock] ? $macro_slew_limit : $slew_limit}]
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {$slew > $worst} {
          set worst $slew
        }
        if {$slew - $limit > $excess} {
          set excess [expr {$slew - $limit}]
        }
      }
    }
    if {$excess > 0.0} {
      lappend over [list $net $driver "loads at [format %.2f $worst] ns of slew"]
    }
  }

  # drivers over their capacitance limit
  # A small driver can stay under the slew limit with a long net and still exceed
  # its Liberty capacitance (a buf_1 read 304.5 fF of 300 at sign-off on trial run
  # 18a), so each driver that the routed extraction shows over its limit takes
  # the same buffer.  Pads are left out, since their board load is judged apart.
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin_name limit load slack]} {
      continue
    }
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {[llength $pins] != 1} {
      utl::warn FLW 954 "capacitance violator $pin_name not found"
      continue
    }
    set iterm [sta::sta_to_db_pin $pins]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isPad] || [[[$iterm getInst] getMaster] isBlock]
        || ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact [lmap entry $over {lindex $entry 0}] $net] >= 0} {
      continue
    }
    lappend over [list $net $iterm "driver at $load of $limit pF"]
  }

  set buffered 0
  foreach entry $over {
    lassign $entry net driver reason
    lassign [$driver getAvgXY] ok x y
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name electrical_$buffered -net_name electrical_net_$buffered
    utl::info FLW 952 "[$net getName]: $reason, takes a buffer at the driver"
    incr buffered
  }
  utl::info FLW 953 "$buffered long nets buffered at their drivers"
}

# hold at the output pads
# repair_timing cannot mend hold at an output port: the endpoint's net runs
# from the pad's bond-pad pin to the port and takes no buffer, so it reports
# RSZ-0064 with no cell inserted.  In run 15 that left the MAC bus at
# -0.152 ns at the fast corner in func, where the forwarded mac_clk rises
# through its pad about 0.5 ns slower than a data bit falls through its own.
# Each output whose hold slack is below the margin takes delay cells in front
# of its pad's c2p pin, one at a time up to three, while its setup slack at the
# loaded corner stays above ECO_PORT_SETUP_KEEP ns.
if {"ports" in $steps} {
  set margin $::env(ECO_HOLD_MARGIN)
  set keep $::env(ECO_PORT_SETUP_KEEP)
  set micron [$block getDbUnitsPerMicron]
  set inserted 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    set pad {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isPad]} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq {} || [$pad findITerm c2p] eq "NULL"} {
      continue
    }
    for {set cells 0} {$cells < 3} {incr cells} {
      # each search frees the paths of the one before, so each slack is read at once
      set hold [find_timing_paths -to $port -path_delay min]
      if {[llength $hold] == 0} {
        break
      }
      set hold_slack [get_property [lindex $hold 0] slack]
      set setup [find_timing_paths -to $port -path_delay max]
      if {[llength $setup] == 0} {
        break
      }
      set setup_slack [get_property [lindex $setup 0] slack]
      if {$hold_slack >= $margin} {
        break
      }
      if {$setup_slack < $keep} {
        utl::warn FLW 947 "$name: hold [format %.3f $hold_slack] ns, but setup [format %.3f $setup_slack] ns\
          leaves no room for a delay cell"
        break
      }
      # at the core edge nearest the pad's c2p pin
      set c2p [$pad findITerm c2p]
      lassign [$c2p getAvgXY] ok x y
      set core [$block getCoreArea]
      set edge [expr {10 * $micron}]
      set x [expr {min(max($x, [$core xMin] + $edge), [$core xMax] - $edge) / double($micron)}]
      set y [expr {min(max($y, [$core yMin] + $edge), [$core yMax] - $edge) / double($micron)}]
      insert_buffer -load_pins [list "[$pad getName]/c2p"] \
        -buffer_cell sg13g2_dlygate4sd3_1 -location [list $x $y] \
        -buffer_name port_hold_$inserted -net_name port_hold_net_$inserted
      utl::info FLW 946 "$name: hold [format %.3f $hold_slack] ns takes a delay cell before [$pad getName]"
      incr inserted
    }
    if {$cells > 0 && [info exists hold_slack] && $hold_slack >= $margin} {
      utl::info FLW 949 "$name: hold [format %.3f $hold_slack] ns with $cells delay cells"
    }
  }
  utl::info FLW 948 "$inserted delay cells before output pads"
}

if {"setup" in $steps || "hold" in $steps} {
  set arguments [list -verbose -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)]
  if {"setup" in $steps} {
    lappend arguments -setup
  }
  if {"hold" in $steps} {
    lappend arguments -hold
  }
  repair_timing {*}$arguments
}


# new and resized cells to legal sites; every other cell keeps its place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    lappend locked $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set after [net_signatures]
set changed 0
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 941 "$label: $changed nets to route again"
global_route -end_incremental

# routing
# The repair rounds leave the nets that they changed without wires.  In the
# last round each such net has one pin connected again inside the incremental
# global route, which takes it up, and the router then routes it.
if {"route" in $steps} {
  # The trunk's double-width wires are routed afresh too: rerouted in place by
  # the router, two of them kept only their pin stubs for extraction.
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  global_route -start_incremental
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
    incr unrouted
  }
  global_route -end_incremental
  utl::info FLW 944 "$unrouted nets to route"

  set report [file rootname $::env(ECO_OUT)]_drc.rpt
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  source flow/scripts/connect_supplies.tcl
  check_placement
}

write_db $::env(ECO_OUT)
