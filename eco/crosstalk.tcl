# slack of one mode at one corner with the coupling on a metal fix's changed nets at its bounds
# The SPEFs of eco/coupling.py are read in turn, the unscaled one first and last, so that a read
# that did not replace the one before shows as a difference between the two.  One mode and one
# corner are loaded a session, as sign-off times them.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set limit [expr {[info exists ::env(ECO_SLACK_LIMIT)] ? $::env(ECO_SLACK_LIMIT) : 0.0}]
set neighbour_limit [expr {[info exists ::env(ECO_NEIGHBOUR_FF)] ? $::env(ECO_NEIGHBOUR_FF) : 0.5}]
set failures {}

set corner_libs [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $::env(ECO_LIB_DIR)/${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
             $::env(ECO_LIB_DIR)/${sram}_fast_1p32V_m55C.lib]]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(ECO_DATABASE)
read_sdc flow/sdc/$mode.sdc
set_propagated_clock [all_clocks]

# victims: the changed nets, and neighbours with at least ECO_NEIGHBOUR_FF to them
set victims {}
set stream [open $::env(ECO_NEIGHBOURS)]
while {[gets $stream line] >= 0} {
  if {[scan $line "%s %s %f" name role coupling] != 3} {
    error "crosstalk: unread line in $::env(ECO_NEIGHBOURS): $line"
  }
  if {$role ne "changed" && $coupling < $neighbour_limit} {
    continue
  }
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {$net eq ""} {
    error "crosstalk: no net $name in the design"
  }
  lappend victims [list $name $role $coupling $net]
}
close $stream
if {[llength $victims] == 0} {
  error "crosstalk: no victim net in $::env(ECO_NEIGHBOURS)"
}

proc worst {net delay} {
  set ends [find_timing_paths -through $net -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

set sinks [all_registers -clock_pins]
set spefs [list nominal $::env(ECO_SPEF_NOMINAL) opposite $::env(ECO_SPEF_OPPOSITE) \
  together $::env(ECO_SPEF_TOGETHER) nominal_again $::env(ECO_SPEF_NOMINAL)]
set design [dict create]
set through [dict create]
set arrivals [dict create]
foreach {label spef} $spefs {
  read_spef $spef
  dict set design $label [list [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
  foreach victim $victims {
    lassign $victim name role coupling net
    dict set through $label $name [list [worst $net max] [worst $net min]]
  }
  dict set arrivals $label [lmap pin $sinks {get_property $pin arrival_max_rise}]
}

# design
set report [open $::env(ECO_REPORT) w]
puts $report "$mode $corner: worst slack of the design (ns), coupling on the fix's nets scaled"
puts $report [format "  %-14s %9s %9s" coupling setup hold]
foreach label {nominal opposite together nominal_again} {
  puts $report [format "  %-14s %+9.4f %+9.4f" $label {*}[dict get $design $label]]
}
lassign [dict get $design nominal] setup hold
lassign [dict get $design nominal_again] setup_again hold_again
if {abs($setup - $setup_again) > 1e-6 || abs($hold - $hold_again) > 1e-6} {
  lappend failures "the unscaled SPEF read again gives other slack: a read added to the one before"
}
foreach label {opposite together} {
  lassign [dict get $design $label] setup hold
  if {$setup < $limit || $hold < $limit} {
    lappend failures [format "coupling %s: setup %+.4f ns, hold %+.4f ns, below %+.3f ns" $label $setup $hold $limit]
  }
}

# clock sinks
set shift 0.0
set shifted ""
foreach label {opposite together} {
  foreach pin $sinks before [dict get $arrivals nominal] after [dict get $arrivals $label] {
    # a sink that no clock reaches in this mode has no arrival
    if {![string is double -strict $before] || ![string is double -strict $after] || abs($before) > 1e6} {
      continue
    }
    if {abs($after - $before) > abs($shift)} {
      set shift [expr {$after - $before}]
      set shifted "[get_full_name $pin] ($label)"
    }
  }
}
puts $report [format "  largest clock arrival change %+.4f ns %s" $shift $shifted]

# victims
puts $report [format "  %-44s %-9s %8s %9s %9s %9s %9s %9s %9s" net role coupling \
  setup opposite together hold opposite together]
set unrelated 0
foreach victim $victims {
  lassign $victim name role coupling net
  set cells [list $name $role [format %.3f $coupling]]
  set values {}
  foreach index {0 1} {
    foreach label {nominal opposite together} {
      set value [lindex [dict get $through $label $name] $index]
      lappend values $value
      lappend cells [expr {$value eq "" ? "-" : [format %+.4f $value]}]
      if {$value ne "" && $label ne "nominal" && $value < $limit} {
        lappend failures [format "%s: slack %+.4f ns through it with coupling %s" $name $value $label]
      }
    }
  }
  if {[lsearch -not -exact $values ""] < 0} {
    incr unrelated
  }
  puts $report [format "  %-44s %-9s %8s %9s %9s %9s %9s %9s %9s" {*}$cells]
}
puts $report "  $unrelated of [llength $victims] nets carry no timed data path (clock, tie or untimed)"

foreach failure $failures {
  puts $report "crosstalk: FAIL, $mode $corner: $failure"
}
if {[llength $failures] == 0} {
  puts $report "crosstalk: PASS, $mode $corner"
}
close $report
if {[llength $failures] > 0} {
  exit 1
}
