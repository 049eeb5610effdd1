set work [expr {[info exists ::env(ORFS_WORK)] ? $::env(ORFS_WORK) : "build/orfs"}]
set database [expr {[info exists ::env(SCAN_ODB)] ? $::env(SCAN_ODB) : "$work/results/ihp-sg13g2/gavdos_dfr/base/3_place.odb"}]
if {![file exists $database]} {
  puts "FAIL: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

# cached, because the scan enable and clock nets have thousands of pins
proc net_driver {net} {
  global driver_cache
  set id [$net getId]
  if {![info exists driver_cache($id)]} {
    set driver_cache($id) ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_cache($id) $iterm
        break
      }
    }
  }
  return $driver_cache($id)
}

# both scan enable buffers are sources, not repeaters
proc is_repeater {inst} {
  if {[plain_name $inst] in {u_core/u_clock_reset/u_scan_enable/u_cell u_capture_scan_enable}} {
    return 0
  }
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

# loads behind buffers and delay cells
proc net_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# driver in front of buffers and delay cells
proc net_source {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc clock_origin {net} {
  set subtree core
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set name [plain_name $inst]
    if {[regexp {u_clock_reset/u_gate_(\d)/u_cell$} $name -> group]} {
      return [list $group $subtree]
    }
    if {[regexp {u_clock_reset/u_mux_(\w+)/u_cell$} $name -> mux]} {
      set subtree $mux
      set net [[$inst findITerm A1] getNet]
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list none none]
}

proc pad_pin {block pad pin} {
  set inst [$block findInst $pad]
  if {$inst eq "NULL"} {
    return NULL
  }
  $inst findITerm $pin
}

proc same_pin {a b} {
  expr {$a ni {"" NULL} && $b ni {"" NULL} && [$a getId] == [$b getId]}
}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# scan flops
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
    lassign [clock_origin [[$inst findITerm CLK] getNet]] group subtree
    set group_of($inst) $group
    set subtree_of($inst) $subtree
  }
}
set total [llength $scan_flops]
if {$total == 0} {
  fail "no scan flops in $database"
}

# scan enable from the registered shift state, test mode from its pad
set enable_cell NULL
set capture_enable_cell NULL
foreach inst [$block getInsts] {
  switch -- [plain_name $inst] {
    u_core/u_clock_reset/u_scan_enable/u_cell {
      set enable_cell $inst
    }
    u_capture_scan_enable {
      set capture_enable_cell $inst
    }
  }
}
set scan_en_driver [expr {$enable_cell eq "NULL" ? "NULL" : [$enable_cell findITerm X]}]
set test_mode_driver [pad_pin $block u_pad_test_mode p2c]

# SRAM capture registers on test_mode
# SCAN_ENABLE_RULE=release1 accepts the release 1 databases, in which every scan flop takes
# the scan enable buffer.  The release 2 rule is the default.
set enable_rule [expr {[info exists ::env(SCAN_ENABLE_RULE)] ? $::env(SCAN_ENABLE_RULE) : "release2"}]
if {$enable_rule ni {release1 release2}} {
  fail "unknown SCAN_ENABLE_RULE $enable_rule"
}
set capture_enable_driver NULL
if {$enable_rule eq "release2"} {
  if {$capture_enable_cell eq "NULL"} {
    fail "no capture scan enable buffer u_capture_scan_enable"
  } else {
    set capture_enable_driver [$capture_enable_cell findITerm X]
    if {![same_pin [net_source [[$capture_enable_cell findITerm A] getNet]] $test_mode_driver]} {
      fail "u_capture_scan_enable A is not on the p2c net of u_pad_test_mode"
    }
  }
}

set capture_registers 0
set test_mode_enabled 0
foreach flop $scan_flops {
  set name [plain_name $flop]
  set source [net_source [[$flop findITerm SCE] getNet]]
  set enable_of($flop) none
  if {[same_pin $source $scan_en_driver]} {
    set enable_of($flop) scan_enable
  } elseif {[same_pin $source $capture_enable_driver]} {
    set enable_of($flop) test_mode
    incr test_mode_enabled
  }
  set capture_register [regexp {^u_core/u_channel_[0-3]/u_bank_[0-2]/capture\[\d+\]} $name]
  incr capture_registers $capture_register
  if {$capture_register && $enable_rule eq "release2"} {
    if {$enable_of($flop) ne "test_mode"} {
      fail "$name SCE is not driven from u_capture_scan_enable"
    }
  } elseif {$enable_of($flop) ne "scan_enable"} {
    fail "$name SCE is not driven from the scan enable buffer"
  }
}
if {$capture_registers != 768} {
  fail "$capture_registers SRAM capture registers, 768 expected"
}

# trace every chain from its scan input
for {set chain 0} {$chain < 8} {incr chain} {
  set elements($chain) {}
  set scan_in [pad_pin $block u_pad_dmd_data_$chain p2c]
  if {$scan_in eq "NULL"} {
    fail "chain $chain has no pad u_pad_dmd_data_$chain"
    continue
  }
  set net [$scan_in getNet]
  set end ""
  while {1} {
    set next {}
    foreach load [net_loads $net] {
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      set pin [[$load getMTerm] getName]
      if {($pin eq "SCD" && [string match sg13g2_sdf* $master])
          || ($pin eq "D" && [string match sg13g2_dllrq* $master])} {
        lappend next $load
      } elseif {$pin eq "A1" && [string match sg13g2_mux2* $master]} {
        foreach out [net_loads [[$inst findITerm X] getNet]] {
          if {[regexp {^u_pad_mac_data_(\d+)$} [plain_name [$out getInst]]] && [[$out getMTerm] getName] eq "c2p"} {
            lappend next $load
          }
        }
      }
    }
    if {[llength $next] != 1} {
      set last [expr {[llength $elements($chain)] ? [plain_name [lindex $elements($chain) end]] : "scan input"}]
      fail "chain $chain: [llength $next] chain loads after $last"
      break
    }
    set inst [[lindex $next 0] getInst]
    if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
      set end $inst
      break
    }
    if {[info exists seen($inst)]} {
      fail "chain $chain meets [plain_name $inst] a second time"
      break
    }
    set seen($inst) $chain
    lappend elements($chain) $inst
    set net [[$inst findITerm Q] getNet]
  }
  set scan_out($chain) none
  if {$end ne ""} {
    foreach out [net_loads [[$end findITerm X] getNet]] {
      regexp {^u_pad_mac_data_(\d+)$} [plain_name [$out getInst]] -> scan_out($chain)
    }
    if {$scan_out($chain) ne $chain} {
      fail "chain $chain leaves on mac_data\[$scan_out($chain)\]"
    }
    set select [net_source [[$end findITerm S] getNet]]
    if {$select eq "" || $test_mode_driver eq "NULL" || [$select getId] != [$test_mode_driver getId]} {
      fail "chain $chain: the scan-out mux is not selected by test_mode"
    }
  }
}

# groups, subtrees and lockup latches along each chain
for {set group 0} {$group < 4} {incr group} {
  set group_count($group) 0
}
foreach flop $scan_flops {
  if {$group_of($flop) ne "none"} {
    incr group_count($group_of($flop))
  }
}
set lengths {}
puts [format "%-6s %-12s %-12s %-6s %-7s %-8s %-10s %s" chain "scan in" "scan out" group length latches test_mode subtrees]
for {set chain 0} {$chain < 8} {incr chain} {
  set flops {}
  set latches 0
  set test_mode_flops 0
  set groups {}
  set subtrees {}
  set previous ""
  set pending_latch ""
  foreach inst $elements($chain) {
    if {[string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
      incr latches
      set pending_latch $inst
      continue
    }
    lappend flops $inst
    if {$enable_of($inst) eq "test_mode"} {
      incr test_mode_flops
    }
    set group $group_of($inst)
    set subtree $subtree_of($inst)
    if {$group eq "none"} {
      fail "chain $chain: [plain_name $inst] has no group clock"
    }
    if {[lsearch -exact $groups $group] < 0} {
      lappend groups $group
    }
    if {[lindex $subtrees end] ne $subtree} {
      lappend subtrees $subtree
    }
    if {$previous ne ""} {
      set source_clock [clock_origin [[$previous findITerm CLK] getNet]]
      if {$subtree_of($previous) ne $subtree && $pending_latch eq ""} {
        fail "chain $chain: no lockup latch from $subtree_of($previous) to $subtree at [plain_name $inst]"
      }
      if {$pending_latch ne ""} {
        set gate_net [[$pending_latch findITerm GATE_N] getNet]
        set tie [net_source [[$pending_latch findITerm RESET_B] getNet]]
        # the clock distribution can hang the latch and its source flop on different
        # leaves of the same tree, so the latch needs that tree, not that net
        if {[clock_origin $gate_net] ne $source_clock} {
          fail "chain $chain: [plain_name $pending_latch] is not gated by the clock of [plain_name $previous]"
        }
        if {$tie eq "" || ![string match sg13g2_tiehi* [[[$tie getInst] getMaster] getName]]} {
          fail "chain $chain: [plain_name $pending_latch] RESET_B is not tied high"
        }
      }
    } elseif {$pending_latch ne ""} {
      fail "chain $chain starts on a lockup latch"
    }
    set pending_latch ""
    set previous $inst
  }
  if {$pending_latch ne ""} {
    fail "chain $chain ends on a lockup latch"
  }
  if {[llength $groups] > 1} {
    fail "chain $chain crosses groups [join $groups {, }]"
  }
  if {$previous ne "" && [string match *stage1* [plain_name $previous]]} {
    fail "chain $chain ends on the synchronizer stage [plain_name $previous]"
  }
  set length [llength $flops]
  lappend lengths $length
  set chain_group($chain) [join $groups ,]
  set chain_latches($chain) $latches
  set chain_subtrees($chain) $subtrees
  set chain_test_mode($chain) $test_mode_flops
  puts [format "%-6s %-12s %-12s %-6s %-7s %-8s %-10s %s" $chain "dmd_data\[$chain\]" "mac_data\[$scan_out($chain)\]" \
    $chain_group($chain) $length $latches $test_mode_flops [join $subtrees " "]]
}

# every scan flop stitched once
set unstitched 0
foreach flop $scan_flops {
  if {![info exists seen($flop)]} {
    incr unstitched
    if {$unstitched <= 10} {
      fail "[plain_name $flop] is on no chain"
    }
  }
}
if {$unstitched > 10} {
  fail "[expr {$unstitched - 10}] more scan flops are on no chain"
}

# balance
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0 || $longest > 1.05 * $shortest} {
  fail "chain lengths $shortest to $longest differ by more than 5%"
}
set quarter [expr {$total / 4.0}]
for {set group 0} {$group < 4} {incr group} {
  set share [expr {$group_count($group) / $quarter - 1.0}]
  puts [format "group %d: %d scan flops (%+.2f%% of a quarter)" $group $group_count($group) [expr {100.0 * $share}]]
  if {abs($share) > 0.02} {
    fail "group $group holds $group_count($group) scan flops, more than 2% from $quarter"
  }
}

puts "$total scan flops, chains $shortest to $longest long, $capture_registers SRAM capture registers, $test_mode_enabled flops with SCE from test_mode"
if {[llength $failures] > 0} {
  puts "check_chains: [llength $failures] failures"
  exit 1
}
puts "check_chains: passed"
