set work $::env(ORFS_WORK)
set results $work/results/ihp-sg13g2/gavdos_dfr/base
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_3_place_gp.odb"}]
set failures {}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $work/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $database
set block [ord::get_db_block]

# constraints that match nothing
with_output_to_variable sdc_log {
  read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "flow/sdc/flow.sdc"}]
}
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend failures "sdc: $line"
  }
}

# unconstrained endpoints and other setup gaps
# Before stitching, the scan inputs of replaced flops float; they are counted
# here and left to the stitching step.  With test_mode free, the flops behind
# the test muxes see core_clk besides their own clock, which is intended, and
# the forwarded mac_clk port carries a clock but no data.
set_propagated_clock [all_clocks]
with_output_to_variable setup_log {
  check_setup -verbose
}
set floating 0
set muxed 0
set heading ""
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  set clocks {}
  if {[llength $pin] == 1} {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  }
  if {[string match "*multiple clocks*" $heading]
      && [lsearch -regexp $clocks {^(dmd_clk|spi_sclk|mac_div)$}] >= 0} {
    incr muxed
    continue
  }
  if {$name eq "mac_clk"} {
    continue
  }
  if {[string match "*unconstrained endpoints*" $heading] && [llength $pin] == 1
      && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
    incr floating
    continue
  }
  lappend failures "check_setup: $heading $name"
}
puts "unstitched scan pins: $floating, flops with a test clock: $muxed"

# macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# legal cells, once detailed placement has run
if {[info exists ::env(CHECK_LEGAL)]} {
  if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
# cells sit on the rails only after legalization
set stage [expr {[info exists ::env(CHECK_LEGAL)] ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$stage} connected] || !$connected} {
    lappend failures "check_power_grid $net: $connected"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "flow check: [llength $failures] failures in $database"
  exit 1
}
puts "flow check: clean, $database"
