set work [expr {[info exists ::env(ORFS_WORK)] ? $::env(ORFS_WORK) : "build/orfs"}]
set results $work/results/ihp-sg13g2/gavdos_dfr/base
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/6_final.odb"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set insertion_limit 3.5
set skew_limit 0.6
set failures {}

if {![file exists $database]} {
  puts "clock_tree: FAIL, no database $database"
  exit 1
}

# slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $database

# parasitics
# they are loaded after each mode's constraints, because the placement estimate gives a net the
# clock wire model only once a clock is defined on it. A routed database is extracted as the
# repair rounds extract it (flow/scripts/eco_extract.tcl: the technology LEF's via resistances),
# with the wire capacitance 12% higher, as sign-off reads its slow corner
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

proc load_parasitics {} {
  if {$::routed} {
    if {![info exists ::extracted]} {
      close [file tempfile raw .spef]
      exec env EXTRACT_ODB=$::database EXTRACT_SPEF=$raw \
        openroad -no_init -threads 4 -exit flow/scripts/eco_extract.tcl >@ stdout 2>@ stderr
      set stream [open $raw]
      set text [read $stream]
      close $stream
      file delete $raw
      if {[regsub -line {^\*C_UNIT 1 PF$} $text {*C_UNIT 1.12 PF} text] != 1} {
        puts "clock_tree: FAIL, the extraction's SPEF has no C_UNIT line of 1 PF"
        exit 1
      }
      close [file tempfile ::extracted .spef]
      set stream [open $::extracted w]
      puts -nonewline $stream $text
      close $stream
    }
    read_spef $::extracted
    return "extracted from the routed wires, slow-corner capacitance"
  }
  source $::platform/setRC.tcl
  # after global routing the tree is judged on the global routes (CLOCK_TREE_ROUTE=global)
  if {[info exists ::env(CLOCK_TREE_ROUTE)] && $::env(CLOCK_TREE_ROUTE) eq "global"} {
    if {![info exists ::globally_routed]} {
      set ::env(MIN_ROUTING_LAYER) Metal2
      set ::env(MAX_ROUTING_LAYER) Metal5
      source flow/scripts/route_layers.tcl
      source flow/scripts/route_setup.tcl
      global_route
      set ::globally_routed 1
    }
    estimate_parasitics -global_routing
    return "estimated from global routes"
  }
  estimate_parasitics -placement
  return "estimated from placement"
}

proc sink_pins {} {
  set pins [all_registers -clock_pins]
  foreach pin [get_pins -hierarchical */u_sram/A_BIST_CLK] {
    lappend pins $pin
  }
  return $pins
}

# skew domains by mode
# shift and capture share one tree and their group clocks differ only in their edges, so both are
# judged on the capture arrivals. in capture the groups pulse together and form one domain
set analyses {
  func    {func {{core_clk mac_div} dmd_clk spi_sclk}}
  capture {shift {core_clk scan_g0 scan_g1 scan_g2 scan_g3}
           capture {core_clk {scan_g0 scan_g1 scan_g2 scan_g3}}}
}

proc judge {mode domain latency sink_names} {
  set values {}
  set names {}
  foreach clock $domain {
    if {![dict exists $latency $clock]} {
      lappend ::failures "$mode: clock $clock reaches no sink"
      continue
    }
    lappend values {*}[dict get $latency $clock]
    lappend names {*}[dict get $sink_names $clock]
  }
  if {[llength $values] == 0} {
    return
  }
  set order [lsort -real -indices $values]
  set earliest [lindex $values [lindex $order 0]]
  set latest [lindex $values [lindex $order end]]
  set skew [expr {$latest - $earliest}]
  puts [format "%-8s %-32s %6d %9.3f %9.3f %8.3f  %s" $mode [join $domain ,] [llength $values] \
    $earliest $latest $skew [lindex $names [lindex $order end]]]
  if {$latest > $::insertion_limit} {
    lappend ::failures [format "%s %s: insertion %.4f ns above %.1f ns" $mode [join $domain ,] \
      $latest $::insertion_limit]
  }
  if {$skew > $::skew_limit} {
    lappend ::failures [format "%s %s: skew %.4f ns above %.1f ns, earliest sink %s" $mode [join $domain ,] \
      $skew $::skew_limit [lindex $names [lindex $order 0]]]
  }
}

foreach {sdc judged} $analyses {
  delete_generated_clock -all
  delete_clock -all
  unset_case_analysis [get_ports {test_mode scan_en}]
  read_sdc flow/sdc/$sdc.sdc

  # derates are taken off, so skew is the tree's own spread and not OCV; the clocks are
  # propagated before the estimate, which gives a tree net its wire only then
  unset_timing_derate
  set_propagated_clock [all_clocks]
  set parasitics [load_parasitics]

  set latency [dict create]
  set sink_names [dict create]
  foreach pin [sink_pins] {
    set arrival [get_property $pin arrival_max_rise]
    # the mac_div divider is the generated clock's source, clocked ahead of the
    # other sinks by design, so it is judged on its own below
    if {[string match u_core/u_clock_reset/mac_div_q* [get_full_name $pin]]} {
      set divider_latency $arrival
      continue
    }
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      set value [expr {$arrival - [lindex [$clock waveform] 0]}]
      # registers behind the inverted dmd_clk branch take the falling edge, half a period on
      if {$value > [get_property $clock period] / 2.0} {
        set value [expr {$value - [get_property $clock period] / 2.0}]
      }
      dict lappend latency $name $value
      dict lappend sink_names $name [get_full_name $pin]
    }
  }

  if {$sdc eq "func"} {
    puts "database $database, parasitics $parasitics"
    puts [format "%-8s %-32s %6s %9s %9s %8s  %s" mode clocks sinks min_ns max_ns skew_ns "latest sink"]
  }
  foreach {mode domains} $judged {
    foreach domain $domains {
      judge $mode $domain $latency $sink_names
    }
  }
  if {$sdc eq "func"} {
    if {![info exists divider_latency]} {
      lappend ::failures "func: no mac_div divider register"
    } else {
      set mac_sinks [dict get $latency mac_div]
      set first [tcl::mathfunc::min {*}$mac_sinks]
      puts [format "%-8s %-32s %6d %9.3f %9.3f %8s  %s" func "mac_div divider" 1 $divider_latency \
        $divider_latency - "ahead of the mac_div sinks by [format %.3f [expr {$first - $divider_latency}]] ns"]
      # its clock to output and the test mux stand in for about 0.7 ns of branch, so it leads its
      # sinks by 0.4 to 1.4 ns
      set lead [expr {$first - $divider_latency}]
      if {$divider_latency > $::insertion_limit || $lead < 0.4 || $lead > 1.4} {
        lappend ::failures [format "func: mac_div divider clocked at %.4f ns, %.4f ns ahead of its sinks,\
          outside 0.4 to 1.4 ns or over %.1f ns" $divider_latency $lead $::insertion_limit]
      }
    }
  }
}

if {[info exists ::extracted]} {
  file delete $::extracted
}
foreach failure $failures {
  puts "clock_tree: FAIL, $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "clock_tree: PASS"
