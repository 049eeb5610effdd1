# patch plan from the resynthesized cones and the start database
# Every net of both cones is simulated on the same random leaf values, 2048
# patterns a net.  A register whose D pin differs has a changed cone.  The
# patch then gives new values to the inputs of gates that feed only changed
# registers (a cut), taken from a routed net, a few gates of the resynthesized
# cone, a product of two routed nets or a tie cell, whichever adds the fewest
# cells.  A register that no cut mends gets a gate at its D pin, or else its new
# cone.  The patch is checked on other patterns before it is written.  The
# patterns are no proof, so the edited netlist must still be proved equivalent
# to the resynthesized RTL at sign-off.
package require md5
source [file join [file dirname [info script]] cones.tcl]

set width 2048
set mask [expr {(1 << $width) - 1}]
set leaf_salt ""

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]

# resynthesized cones
set registers {}
set stream [open $::env(ECO_CONES)]
while {[gets $stream line] >= 0} {
  switch -- [lindex $line 0] {
    register {
      lassign $line - name net
      lappend registers $name
      set new_register($name) $net
    }
    leaf {
      lassign $line - net key polarity
      set new_leaf($net) [list $key $polarity]
    }
    gate {
      lassign $line - inst master pin net inputs
      set new_gate($net) [list $inst $master $pin $inputs]
    }
  }
}
close $stream

proc leaf_value {key polarity} {
  global width mask leaf_values leaf_salt
  if {![info exists leaf_values($key)]} {
    set leaf_values($key) [cone_leaf_value $key$leaf_salt $width]
  }
  return [expr {$polarity ? $mask ^ $leaf_values($key) : $leaf_values($key)}]
}

proc gate_value {master pin values} {
  global mask
  lassign [cone_function $master $pin] kind expression
  array set in $values
  return [expr $expression]
}

# new nets, by name in the resynthesized netlist
proc new_value {net} {
  global new_values new_leaf new_gate
  if {[info exists new_values($net)]} {
    return $new_values($net)
  }
  if {[info exists new_leaf($net)]} {
    set value [leaf_value {*}$new_leaf($net)]
  } else {
    lassign $new_gate($net) inst master pin inputs
    set values {}
    foreach {input input_net} $inputs {
      lappend values $input [new_value $input_net]
    }
    set value [gate_value $master $pin $values]
  }
  set new_values($net) $value
  return $value
}

# routed nets, by database net
proc old_value {net} {
  global old_values old_by_value
  set name [$net getName]
  if {[info exists old_values($name)]} {
    return $old_values($name)
  }
  global old_source
  set source [cone_source $net]
  if {[lindex $source 0] eq "leaf"} {
    set value [leaf_value [lindex $source 1] [lindex $source 2]]
    set old_source($name) [list leaf $value [lindex $source 1] [lindex $source 2]]
  } else {
    lassign $source kind inst pin
    set values {}
    set inputs {}
    foreach {input input_net} [cone_inputs $inst] {
      lappend values $input [old_value $input_net]
      lappend inputs $input [$input_net getName]
    }
    set value [gate_value [[$inst getMaster] getName] $pin $values]
    set old_source($name) [list gate $inst $pin $inputs]
    set ::old_gate_inputs([cone_name $inst]) $inputs
  }
  set old_values($name) $value
  lappend old_by_value($value) $net
  return $value
}

# routed registers by their names without escapes
foreach inst [$block getInsts] {
  set routed([cone_name $inst]) $inst
}

# changed registers
set changed {}
foreach name $registers {
  if {![info exists routed($name)]} {
    error "register $name of the resynthesized netlist is not in the routed database"
  }
  set old [old_value [[cone_data_pin $routed($name)] getNet]]
  if {$old != [new_value $new_register($name)]} {
    lappend changed $name
  }
}
puts "compare: [llength $registers] registers compared, [llength $changed] changed"
foreach name $changed {
  puts "compare: changed $name"
}


# routed cone structure of the changed registers
proc cone_gates {name} {
  global old_source cone_members
  if {[info exists cone_members($name)]} {
    return $cone_members($name)
  }
  set result {}
  set source $old_source($name)
  if {[lindex $source 0] eq "gate"} {
    set inst [lindex $source 1]
    lappend result [cone_name $inst]
    foreach {input input_net} [lindex $source 3] {
      lappend result {*}[cone_gates $input_net]
    }
    set result [lsort -unique $result]
  }
  set cone_members($name) $result
  return $result
}

array set changed_data {}
array set in_changed_cone {}
foreach name $changed {
  set net [[cone_data_pin $routed($name)] getNet]
  set changed_data($name) [$net getName]
  foreach gate [cone_gates [$net getName]] {
    lappend in_changed_cone($gate) $name
  }
}

# gates whose every load lies in the changed cones, so that their inputs can
# be tied or rewired without touching any other register
proc exclusive {gate} {
  global exclusive_memo routed changed in_changed_cone
  if {[info exists exclusive_memo($gate)]} {
    return $exclusive_memo($gate)
  }
  set exclusive_memo($gate) 0
  set result 1
  foreach iterm [$routed($gate) getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} {
        continue
      }
      set name [cone_name [$load getInst]]
      set pin [[$load getMTerm] getName]
      if {$pin eq "D" && [lsearch -exact $changed $name] >= 0} {
        continue
      }
      if {![info exists in_changed_cone($name)] || ![exclusive $name]} {
        set result 0
      }
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      set result 0
    }
  }
  set exclusive_memo($gate) $result
  return $result
}

# value of a routed net with some gate inputs held at a constant
proc forced_value {name} {
  global old_source forced forced_memo
  if {[info exists forced_memo($name)]} {
    return $forced_memo($name)
  }
  set source $old_source($name)
  if {[lindex $source 0] eq "leaf"} {
    set value [lindex $source 1]
  } else {
    lassign $source kind inst pin inputs
    set gate [cone_name $inst]
    set values {}
    foreach {input input_net} $inputs {
      if {[info exists forced($gate:$input)]} {
        lappend values $input $forced($gate:$input)
      } else {
        lappend values $input [forced_value $input_net]
      }
    }
    set value [gate_value [[$inst getMaster] getName] $pin $values]
  }
  set forced_memo($name) $value
  return $value
}

# cuts: the loads of a routed net in exclusive gates, and with them the loads
# of its inverters, to be given a new value
# Simulating the cut at 0 and at 1 gives, pattern by pattern, where the new
# value must be 1, where it must be 0 and where it is free.  A cut that has no
# pattern at which both fail can mend every register that it reaches.
array set candidate_pins {}
foreach gate [array names in_changed_cone] {
  if {[exclusive $gate]} {
    foreach {input input_net} $old_gate_inputs($gate) {
      lappend candidate_pins($input_net) $gate:$input
    }
  }
}
# a net's own loads, or those together with the loads of its inverters held at
# the opposite value
array set inverted_nets {}
foreach gate [array names old_gate_inputs] {
  set inst $routed($gate)
  if {[[$inst getMaster] getName] in {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend inverted_nets([lindex $old_gate_inputs($gate) 1]) [[$iterm getNet] getName]
      }
    }
  }
}
set trials {}
foreach net [lsort [array names candidate_pins]] {
  lappend trials [list $candidate_pins($net) {}]
  if {[info exists inverted_nets($net)]} {
    set opposite {}
    foreach inverted $inverted_nets($net) {
      if {[info exists candidate_pins($inverted)]} {
        lappend opposite {*}$candidate_pins($inverted)
      }
    }
    if {[llength $opposite] > 0} {
      lappend trials [list $candidate_pins($net) $opposite]
    }
  }
}
set cuts {}
foreach trial $trials {
  lassign $trial pins opposite
  set reached {}
  foreach key [concat $pins $opposite] {
    lappend reached {*}$in_changed_cone([lindex [split $key :] 0])
  }
  set reached [lsort -unique $reached]
  foreach constant {0 1} {
    array unset forced
    array unset forced_memo
    foreach key $pins {
      set forced($key) [expr {$constant ? $mask : 0}]
    }
    foreach key $opposite {
      set forced($key) [expr {$constant ? 0 : $mask}]
    }
    set good($constant) $mask
    foreach name $reached {
      set difference [expr {[forced_value $changed_data($name)] ^ [new_value $new_register($name)]}]
      set good($constant) [expr {$good($constant) & ($mask ^ $difference)}]
    }
  }
  if {($good(0) | $good(1)) == $mask} {
    lappend cuts [list $pins $opposite $reached [expr {$mask ^ $good(0)}] [expr {$mask ^ $good(1)}]]
  }
}
puts "compare: [llength $cuts] cuts found"

# reuse of routed nets
# Of several routed nets with one function, the one driven by a logic gate is
# taken before a buffer's or a delay cell's, so that a new gate neither waits
# for a hold chain nor loads a buffer tree.
proc buffer_like {inst} {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [cone_function [$master getName] [[$iterm getMTerm] getName]] kind expression
      return [expr {$kind eq "logic" && [string match {$in(*)} $expression]}]
    }
  }
  return 0
}

# fanout room of a routed net: the library's limit of 8 loads, less the loads
# that it has and those that the patch has given it so far
proc room {name} {
  global planned block
  set net [$block findNet $name]
  set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
  if {[info exists planned($name)]} {
    incr loads $planned($name)
  }
  return [expr {8 - $loads}]
}

proc take {name} {
  global planned
  incr planned($name)
}

proc reusable {value} {
  global old_by_value
  if {![info exists old_by_value($value)]} {
    return ""
  }
  set best ""
  foreach net $old_by_value($value) {
    lassign [cone_driver $net] kind object
    if {$kind ne "iterm" || [room [$net getName]] <= 0} {
      continue
    }
    if {![buffer_like [$object getInst]]} {
      return $net
    }
    if {$best eq ""} {
      set best $net
    }
  }
  return $best
}

# new cone of a net: a routed net where one has its function, else new gates
proc realize {net} {
  global realized new_leaf new_gate added routed
  if {[info exists realized($net)]} {
    return $realized($net)
  }
  set found [reusable [new_value $net]]
  if {$found ne ""} {
    take [$found getName]
    return [list routed [$found getName]]
  } elseif {[info exists new_leaf($net)]} {
    # a leaf whose routed net is in no compared cone, such as an inverted
    # register output that the layout's scan flops do not have
    lassign $new_leaf($net) key polarity
    if {$polarity || ![string match state:* $key]} {
      error "leaf $key of polarity $polarity has no routed net"
    }
    set register $routed([string range $key 6 end])
    set name [[[$register findITerm Q] getNet] getName]
    take $name
    return [list routed $name]
  } else {
    lassign $new_gate($net) inst master pin inputs
    set connections {}
    foreach {input input_net} $inputs {
      lappend connections $input [realize $input_net]
    }
    set name $::env(ECO_NAME)_$::serial
    incr ::serial
    lappend added [list $name $master $pin $connections $inst]
    set result [list new $name]
  }
  set realized($net) $result
  return $result
}

# pin to take the new cone: the D pin, or the input of the buffers and delay
# cells that lie between it and its logic alone, which then stay in place
proc chain_start {iterm} {
  while {1} {
    set net [$iterm getNet]
    lassign [cone_driver $net] kind object
    if {$kind ne "iterm" || [llength [$net getITerms]] != 2} {
      return $iterm
    }
    set inst [$object getInst]
    if {![buffer_like $inst]} {
      return $iterm
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set iterm $input
      }
    }
  }
}


# values for a cut, as the cheapest of: a tie cell, a routed net, a net of the
# resynthesized netlist with the new gates it needs, or the product of two
# routed nets in one new gate
proc fits {value on off} {
  return [expr {($value & $on) == $on && ($value & $off) == 0}]
}

proc realize_cost {net visited_name} {
  global new_leaf new_gate
  upvar $visited_name visited
  if {[info exists visited($net)]} {
    return 0
  }
  set visited($net) 1
  if {[reusable [new_value $net]] ne "" || [info exists new_leaf($net)]} {
    return 0
  }
  set cost 1
  foreach {input input_net} [lindex $new_gate($net) 3] {
    incr cost [realize_cost $input_net visited]
  }
  return $cost
}

proc cut_value {on off need} {
  global mask old_values new_values
  if {$on == 0} {
    return [list 1 tie 0 0]
  }
  if {$off == 0} {
    return [list 1 tie 1 0]
  }
  set best ""
  foreach polarity {0 1} {
    foreach net [lsort [array names old_values]] {
      set value [expr {$polarity ? $mask ^ $old_values($net) : $old_values($net)}]
      if {[fits $value $on $off] && [room $net] >= ($polarity ? 1 : $need)} {
        return [list $polarity routed $net $polarity]
      }
    }
    foreach net [lsort [array names new_values]] {
      set value [expr {$polarity ? $mask ^ $new_values($net) : $new_values($net)}]
      if {[fits $value $on $off]} {
        array unset visited
        set cost [expr {[realize_cost $net visited] + $polarity}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost new $net $polarity]
        }
      }
    }
  }
  if {$best ne "" && [lindex $best 0] <= 1} {
    return $best
  }
  set covering {}
  foreach net [lsort [array names old_values]] {
    if {($old_values($net) & $on) == $on && [room $net] > 0} {
      lappend covering $net
    }
  }
  foreach a $covering {
    foreach b $covering {
      if {[string compare $a $b] < 0 && ($old_values($a) & $old_values($b) & $off) == 0} {
        return [list 1 product [list $a $b] 0]
      }
    }
  }
  return $best
}

# the cheapest value for each cut, both polarities where it has inverted loads
set priced {}
foreach cut $cuts {
  lassign $cut pins opposite reached on off
  set value [cut_value $on $off [llength $pins]]
  if {$value eq ""} {
    continue
  }
  set cost [lindex $value 0]
  # inverted loads take the same net at the other polarity: the input of the
  # value's inverter, or an inverter of their own
  set inverse ""
  if {[llength $opposite] > 0} {
    lassign $value - kind data polarity
    switch -- $kind {
      tie { set inverse [list 1 tie [expr {!$data}] 0] }
      product { set inverse [list 1 inverter] }
      default { set inverse [list [expr {!$polarity}] $kind $data [expr {!$polarity}]] }
    }
    incr cost [lindex $inverse 0]
  }
  lappend priced [list $cost [llength $reached] $cut $value $inverse]
}
puts "compare: [llength $priced] cuts priced"

# cuts chosen cheapest first, the larger reach first among equals, none
# reaching a register that another already mends
proc cut_order {a b} {
  if {[lindex $a 0] != [lindex $b 0]} {
    return [expr {[lindex $a 0] - [lindex $b 0]}]
  }
  return [expr {[lindex $b 1] - [lindex $a 1]}]
}
# The patch is checked on 65,536 new patterns, by simulating the edited cones
# as the plan leaves them against the resynthesized ones.  A cut whose value
# matched the first patterns by chance fails here, is set aside, and the
# patch is made again without it.
proc check_leaf {key polarity} {
  global check_mask check_leaves
  if {![info exists check_leaves($key)]} {
    set check_leaves($key) [cone_leaf_value $key.check 65536]
  }
  return [expr {$polarity ? $check_mask ^ $check_leaves($key) : $check_leaves($key)}]
}

proc check_new {net} {
  global check_new_memo new_leaf new_gate
  if {[info exists check_new_memo($net)]} {
    return $check_new_memo($net)
  }
  if {[info exists new_leaf($net)]} {
    set value [check_leaf {*}$new_leaf($net)]
  } else {
    lassign $new_gate($net) inst master pin inputs
    set values {}
    foreach {input input_net} $inputs {
      lappend values $input [check_new $input_net]
    }
    set value [check_gate $master $pin $values]
  }
  set check_new_memo($net) $value
  return $value
}

proc check_gate {master pin values} {
  global check_mask
  set mask $check_mask
  lassign [cone_function $master $pin] kind expression
  array set in $values
  return [expr $expression]
}

proc check_edited {name} {
  global check_edited_memo check_pending old_source edited_pin
  if {[info exists check_edited_memo($name)]} {
    return $check_edited_memo($name)
  }
  if {[info exists check_pending($name)]} {
    error "the patch closes a loop through $name"
  }
  set check_pending($name) 1
  set source $old_source($name)
  if {[lindex $source 0] eq "leaf"} {
    set value [check_leaf [lindex $source 2] [lindex $source 3]]
  } else {
    lassign $source kind inst pin inputs
    set gate [cone_name $inst]
    set values {}
    foreach {input input_net} $inputs {
      if {[info exists edited_pin($gate:$input)]} {
        lappend values $input [check_reference $edited_pin($gate:$input)]
      } else {
        lappend values $input [check_edited $input_net]
      }
    }
    set value [check_gate [[$inst getMaster] getName] $pin $values]
  }
  set check_edited_memo($name) $value
  return $value
}

proc check_reference {reference} {
  global check_added_memo added_cell root_net
  switch -- [lindex $reference 0] {
    routed { return [check_edited [lindex $reference 1]] }
    root { return [check_edited $root_net([lrange $reference 1 2])] }
  }
  set name [lindex $reference 1]
  if {![info exists check_added_memo($name)]} {
    lassign $added_cell($name) master pin connections
    set values {}
    foreach {input input_reference} $connections {
      lappend values $input [check_reference $input_reference]
    }
    set check_added_memo($name) [check_gate $master $pin $values]
  }
  return $check_added_memo($name)
}

proc check_plan {} {
  global plan added registers routed new_register edited_pin added_cell root_net \
    check_new_memo check_edited_memo check_pending check_added_memo
  array unset edited_pin
  array unset added_cell
  array unset root_net
  array unset check_edited_memo
  array unset check_pending
  array unset check_added_memo
  foreach item $added {
    lassign $item name master pin connections
    set added_cell($name) [list $master $pin $connections]
    foreach {input reference} $connections {
      if {[lindex $reference 0] eq "root"} {
        set key [lrange $reference 1 2]
        set root_net($key) [[[$routed([lindex $key 0]) findITerm [lindex $key 1]] getNet] getName]
      }
    }
  }
  foreach step $plan {
    lassign $step - gate pin reference
    set edited_pin($gate:$pin) $reference
  }
  set failed {}
  foreach name $registers {
    set data [[cone_data_pin $routed($name)] getNet]
    if {[info exists edited_pin($name:D)]} {
      set value [check_reference $edited_pin($name:D)]
    } else {
      set value [check_edited [$data getName]]
    }
    if {$value != [check_new $new_register($name)]} {
      lappend failed $name
    }
  }
  return $failed
}
set check_mask [expr {(1 << 65536) - 1}]

set excluded {}
set without_product {}
for {set attempt 1} {1} {incr attempt} {
array unset planned
array unset realized
set chosen {}
set singles {}
set tied_registers {}
foreach item [lsort -command cut_order $priced] {
  if {[lsearch -exact $excluded $item] >= 0} {
    continue
  }
  set reached [lindex $item 2 2]
  set overlap 0
  foreach name $reached {
    if {[lsearch -exact $tied_registers $name] >= 0} {
      set overlap 1
    }
  }
  if {!$overlap} {
    lappend chosen $item
    lappend tied_registers {*}$reached
  }
}

# the plan
#   add NAME MASTER PIN {INPUT REF ...}
#   connect INST PIN REF
# where REF is routed NET, new NAME (a new cell's output) or root INST PIN (the
# net on that pin before the edit)
set plan {}
set added {}
set serial 0

# a cut's value as a reference
# Tie cells are always new and placed beside their gates.  The layout's own
# tie cells are not shared, because they can lie far from the cone.
proc value_reference {value first count} {
  global added serial
  switch -- [lindex $value 1] {
    tie {
      set name $::env(ECO_NAME)_$serial
      incr serial
      if {[lindex $value 2]} {
        lappend added [list $name sg13g2_tiehi L_HI {} $first]
      } else {
        lappend added [list $name sg13g2_tielo L_LO {} $first]
      }
      return [list new $name]
    }
    routed {
      set reference [list routed [lindex $value 2]]
      for {set load 0} {$load < ([lindex $value 3] ? 1 : $count)} {incr load} {
        take [lindex $value 2]
      }
    }
    new {
      set reference [realize [lindex $value 2]]
    }
    product {
      set name $::env(ECO_NAME)_$serial
      incr serial
      lassign [lindex $value 2] a b
      take $a
      take $b
      lappend added [list $name sg13g2_and2_1 X [list A [list routed $a] B [list routed $b]] $first]
      return [list new $name]
    }
  }
  if {[lindex $value 3]} {
    set name $::env(ECO_NAME)_$serial
    incr serial
    lappend added [list $name sg13g2_inv_1 Y [list A $reference] $first]
    set reference [list new $name]
  }
  return $reference
}

foreach item $chosen {
  lassign $item cost count cut value inverse
  lassign $cut pins opposite
  set reference [value_reference $value [lindex $pins 0] [llength $pins]]
  foreach key $pins {
    lassign [split $key :] gate pin
    lappend plan [list connect $gate $pin $reference]
  }
  if {[llength $opposite] == 0} {
    continue
  }
  if {[lindex $inverse 1] eq "inverter"} {
    set name $::env(ECO_NAME)_$serial
    incr serial
    lappend added [list $name sg13g2_inv_1 Y [list A $reference] [lindex $opposite 0]]
    set inverted [list new $name]
  } else {
    set inverted [value_reference $inverse [lindex $opposite 0] [llength $opposite]]
  }
  foreach key $opposite {
    lassign [split $key :] gate pin
    lappend plan [list connect $gate $pin $inverted]
  }
}

# registers that no tie mends: a net that the patch already makes with the new
# function, else the old cone stays and one gate at the D pin adds or removes
# the new terms with one routed net, or with a product of two routed nets
# shared by every such register; else the new cone is built
proc covers {set within} {
  return [expr {($set & $within) == $set}]
}
proc made_reference {value} {
  global realized
  foreach net [lsort [array names realized]] {
    if {[new_value $net] == $value && [lindex $realized($net) 0] eq "new"} {
      return $realized($net)
    }
  }
  return ""
}
set products {}
set rebuilt {}
foreach name $changed {
  if {[lsearch -exact $tied_registers $name] >= 0} {
    continue
  }
  set old $old_values($changed_data($name))
  set new [new_value $new_register($name)]
  set made [made_reference $new]
  if {$made ne ""} {
    set pin [chain_start [cone_data_pin $routed($name)]]
    lappend plan [list connect [cone_name [$pin getInst]] [[$pin getMTerm] getName] $made]
    continue
  }
  if {[lsearch -exact $without_product $name] >= 0} {
    lappend rebuilt $name
    continue
  }
  set on [expr {$new & ($mask ^ $old)}]
  set off [expr {$old & ($mask ^ $new)}]
  if {$on != 0 && $off != 0} {
    lappend rebuilt $name
    continue
  }
  set delta [expr {$on | $off}]
  set covering {}
  foreach net [lsort [array names old_values]] {
    if {[covers $delta $old_values($net)]} {
      lappend covering $net
    }
  }

  # or: root | net with the new terms and no others; and: root & net that
  # keeps the new function and clears the removed terms
  set single ""
  foreach net $covering {
    if {[room $net] <= 0} {
      continue
    }
    if {($on != 0 && [covers $old_values($net) $new]) || ($off != 0 && [covers $new $old_values($net)] && ($old_values($net) & $off) == 0)} {
      set single $net
      break
    }
  }
  if {$single ne ""} {
    take $single
    set pin [chain_start [cone_data_pin $routed($name)]]
    set inst [cone_name [$pin getInst]]
    set input [[$pin getMTerm] getName]
    set gate $::env(ECO_NAME)_$serial
    incr serial
    set master [expr {$on != 0 ? "sg13g2_or2_1" : "sg13g2_and2_1"}]
    lappend added [list $gate $master X [list A [list root $inst $input] B [list routed $single]] $name]
    lappend plan [list connect $inst $input [list new $gate]]
    lappend singles $name
    continue
  }
  set found {}
  foreach a $covering {
    foreach b $covering {
      if {[string compare $a $b] >= 0} {
        continue
      }
      set product [expr {$old_values($a) & $old_values($b)}]
      if {($on != 0 && [covers $product $new]) || ($off != 0 && ($product & $new) == 0)} {
        lappend found [list $a $b]
      }
    }
  }
  if {[llength $found] == 0} {
    lappend rebuilt $name
    continue
  }
  lappend products [list $name [expr {$on != 0 ? "or" : "and"}] $found]
}

# the product that serves most of these registers, the first by name among equals
if {[llength $products] > 0} {
  set counts {}
  foreach item $products {
    foreach pair [lindex $item 2] {
      dict incr counts $pair
    }
  }
  set best ""
  dict for {pair count} $counts {
    if {$best eq "" || $count > [dict get $counts $best]} {
      set best $pair
    }
  }
  set product $::env(ECO_NAME)_$serial
  incr serial
  lassign $best a b
  lappend added [list $product sg13g2_nand2_1 Y [list A [list routed $a] B [list routed $b]] ""]
  foreach item $products {
    lassign $item name kind pairs
    if {[lsearch -exact $pairs $best] < 0} {
      lappend rebuilt $name
      continue
    }
    set pin [chain_start [cone_data_pin $routed($name)]]
    set inst [cone_name [$pin getInst]]
    set input [[$pin getMTerm] getName]
    set gate $::env(ECO_NAME)_$serial
    incr serial
    # or: root | a & b, as root | !nand; and: root & nand
    if {$kind eq "or"} {
      lappend added [list $gate sg13g2_nand2b_1 Y [list A_N [list root $inst $input] B [list new $product]] $name]
    } else {
      lappend added [list $gate sg13g2_and2_1 X [list A [list root $inst $input] B [list new $product]] $name]
    }
    lappend plan [list connect $inst $input [list new $gate]]
  }
}

# registers left: their new cones, from the resynthesized netlist
foreach name $rebuilt {
  set pin [chain_start [cone_data_pin $routed($name)]]
  lappend plan [list connect [cone_name [$pin getInst]] [[$pin getMTerm] getName] [realize $new_register($name)]]
}

set resolved $plan

set failed [check_plan]
puts "compare: patch $attempt fails [llength $failed] registers on the check patterns"
if {[llength $failed] == 0} {
  break
}
if {$attempt == 8} {
  error "no patch passes the check patterns: $failed"
}
foreach item $chosen {
  foreach name [lindex $item 2 2] {
    if {[lsearch -exact $failed $name] >= 0 && [lsearch -exact $excluded $item] < 0} {
      lappend excluded $item
    }
  }
}
# a gate at the D pin whose net matched the first patterns by chance
foreach name $failed {
  if {[lsearch -exact $tied_registers $name] < 0 && [lsearch -exact $without_product $name] < 0} {
    lappend without_product $name
  }
}
}

# nets whose pins change, and gates left without a load
set unloaded {}
array set gains {}
array set losses {}
foreach step $resolved {
  lassign $step - gate pin reference
  set net [[[$routed($gate) findITerm $pin] getNet] getName]
  lappend losses($net) $gate:$pin
  if {[lindex $reference 0] eq "routed"} {
    lappend gains([lindex $reference 1]) $gate:$pin
  }
}
foreach item $added {
  foreach {input reference} [lindex $item 3] {
    switch -- [lindex $reference 0] {
      routed { lappend gains([lindex $reference 1]) [lindex $item 0]:$input }
      root {
        set net [[[$routed([lindex $reference 1]) findITerm [lindex $reference 2]] getNet] getName]
        lappend gains($net) [lindex $item 0]:$input
      }
    }
  }
}
set touched [lsort -unique [concat [array names gains] [array names losses]]]
foreach name [array names gains] {
  set net [$block findNet $name]
  set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]] + [llength $gains($name)]}]
  if {[info exists losses($name)]} {
    incr loads -[llength $losses($name)]
  }
  if {$loads > 8} {
    error "net $name would drive $loads loads, over the library's 8"
  }
}
foreach name [array names losses] {
  set net [$block findNet $name]
  set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]] - [llength $losses($name)]}]
  if {[info exists gains($name)]} {
    incr loads [llength $gains($name)]
  }
  lassign [cone_driver $net] kind object
  if {$loads == 0 && $kind eq "iterm"} {
    lappend unloaded [cone_name [$object getInst]]
  }
}
# The router cannot keep the clock nets with the trunk's wide-wire rule in
# place: reading them back, it reroutes them in pieces, and extraction then
# finds them open.  edit.tcl routes them afresh, as the last repair round did.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr clock_nets
  }
}
set routes [expr {[llength $touched] + [llength $added] + $clock_nets}]

# places beside the cones, unless the new gates are to be made from spare cells
# by spares.tcl, which holds every net that the patch does not touch
set spares [expr {[info exists ::env(ECO_TARGET)] && $::env(ECO_TARGET) eq "spares"}]
set removed_fillers {}
set fillers_added {}
set placements {}
if {$spares} {
  set routes [expr {[llength $touched] + [llength $added]}]
} else {
  # places beside the cones
  # A new cell goes to the filler run nearest the middle of the cells that it
  # connects, within ten rows.  The fillers under it are removed and the rest of
  # their span is filled again, largest filler first, as the flow fills.
  set new_names {}
  foreach item $added {
    lappend new_names [lindex $item 0]
  }
  proc neighbour_points {name} {
    global added resolved routed block
    set points {}
    foreach item $added {
      lassign $item cell master pin connections
      if {$cell eq $name} {
        foreach {input reference} $connections {
          switch -- [lindex $reference 0] {
            routed {
              lassign [cone_driver [$block findNet [lindex $reference 1]]] kind object
              if {$kind eq "iterm"} {
                lappend points [list inst [$object getInst]]
              }
            }
            root { lappend points [list inst $routed([lindex $reference 1])] }
            new { lappend points [list new [lindex $reference 1]] }
          }
        }
      }
      foreach {input reference} $connections {
        if {$reference eq [list new $name]} {
          lappend points [list new $cell]
        }
      }
    }
    foreach step $resolved {
      lassign $step - gate pin reference
      if {$reference eq [list new $name]} {
        lappend points [list inst $routed($gate)]
      }
    }
    return $points
  }
  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  array set target {}
  for {set pass 0} {$pass < 3} {incr pass} {
    foreach name $new_names {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach point [neighbour_points $name] {
        lassign $point kind object
        if {$kind eq "inst"} {
          lassign [centre $object] x y
        } elseif {[info exists target($object)]} {
          lassign $target($object) x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      if {$count > 0} {
        set target($name) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }

  # filler runs near the targets, by row
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set near 0
    foreach name $new_names {
      if {abs([lindex $target($name) 1] - [$box yMin]) < 30000} {
        set near 1
      }
    }
    if {$near} {
      lappend rows $row
      set row_fillers([$box yMin]) {}
    }
  }
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      set y [lindex [$inst getLocation] 1]
      if {[info exists row_fillers($y)]} {
        lappend row_fillers($y) [list [lindex [$inst getLocation] 0] [[$inst getMaster] getWidth] $inst]
      }
    }
  }
  set fill_serial 0
  set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  foreach item $added {
    lassign $item name master
    set width [[[ord::get_db] findMaster $master] getWidth]
    lassign $target($name) target_x target_y
    set best ""
    foreach row $rows {
      set row_box [$row getBBox]
      set y [$row_box yMin]
      set height [expr {[$row_box yMax] - $y}]
      set site [[$row getSite] getWidth]
      set runs {}
      set run {}
      foreach filler [lsort -integer -index 0 $row_fillers($y)] {
        lassign $filler x filler_width inst
        if {[llength $run] > 0 && [lindex $run 1] == $x} {
          lset run 1 [expr {$x + $filler_width}]
          lset run 2 end+1 $filler
        } else {
          if {[llength $run] > 0} {
            lappend runs $run
          }
          set run [list $x [expr {$x + $filler_width}] [list $filler]]
        }
      }
      if {[llength $run] > 0} {
        lappend runs $run
      }
      foreach run $runs {
        lassign $run start end members
        if {$end - $start < $width} {
          continue
        }
        set x [expr {$target_x - $width / 2}]
        set x [expr {max($start, min($x, $end - $width))}]
        set x [expr {$start + (($x - $start) / $site) * $site}]
        set distance [expr {abs($x + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y [$row getOrient] $members $site]
        }
      }
    }
    if {$best eq ""} {
      error "no free site within ten rows of $name"
    }
    lassign $best distance x y orient members site
    lappend placements [list $name $x $y $orient [expr {$distance / 1000.0}]]

    # fillers under the cell, and the rest of their span filled again
    set span_start ""
    set span_end ""
    set kept {}
    foreach filler $members {
      lassign $filler filler_x filler_width inst
      if {$filler_x + $filler_width <= $x || $filler_x >= $x + $width} {
        lappend kept $filler
        continue
      }
      lappend removed_fillers [cone_name $inst]
      if {$span_start eq "" || $filler_x < $span_start} {
        set span_start $filler_x
      }
      if {$span_end eq "" || $filler_x + $filler_width > $span_end} {
        set span_end [expr {$filler_x + $filler_width}]
      }
    }
    set remaining {}
    foreach filler $row_fillers($y) {
      if {[lsearch -exact $removed_fillers [cone_name [lindex $filler 2]]] < 0} {
        lappend remaining $filler
      }
    }
    set row_fillers($y) $remaining
    foreach gap [list [list $span_start $x] [list [expr {$x + $width}] $span_end]] {
      lassign $gap from to
      while {$from < $to} {
        foreach filler_master $fill_masters {
          set filler_width [[[ord::get_db] findMaster $filler_master] getWidth]
          if {$filler_width <= $to - $from} {
            break
          }
        }
        set filler_name FILLER_$::env(ECO_NAME)_$fill_serial
        incr fill_serial
        lappend fillers_added [list $filler_name $filler_master $from $y $orient]
        set from [expr {$from + $filler_width}]
      }
    }
  }
}

# plan for edit.tcl, report for a reader
set stream [open $::env(ECO_PLAN) w]
foreach item $added {
  puts $stream [list add {*}[lrange $item 0 3]]
}
foreach step $resolved {
  puts $stream $step
}
foreach item $placements {
  puts $stream [list place {*}[lrange $item 0 3]]
}
foreach name $removed_fillers {
  puts $stream [list remove $name]
}
foreach item $fillers_added {
  puts $stream [list fill {*}$item]
}
close $stream

set stream [open $::env(ECO_REPORT) w]
puts $stream "registers compared: [llength $registers]"
puts $stream "registers changed: [llength $changed]"
puts $stream "registers mended at a cut: [llength $tied_registers]"
puts $stream "registers mended at the D pin: [expr {[llength $products] + [llength $singles]}]"
puts $stream "registers with a rebuilt cone: [llength $rebuilt]"
if {$spares} {
  puts $stream "new gates, to be made from spare cells: [llength $added]"
  puts $stream "cells added: 0"
  puts $stream "cells removed: 0"
} else {
  puts $stream "cells added: [expr {[llength $added] + [llength $fillers_added]}] ([llength $added] logic and tie cells, [llength $fillers_added] fillers)"
  puts $stream "cells removed: [llength $removed_fillers] (fillers)"
}
puts $stream "cells resized: 0"
puts $stream "cells left without a load: [llength $unloaded]"
puts $stream "pins moved: [llength $resolved]"
puts $stream "nets with changed pins: [llength $touched]"
puts $stream "nets added: [llength $added]"
if {!$spares} {
  puts $stream "clock nets with the wide-wire rule, routed afresh: $clock_nets"
}
puts $stream "nets to route: $routes"
puts $stream ""
foreach name $changed {
  puts $stream "changed $name"
}
foreach item $chosen {
  lassign $item cost count cut value inverse
  lassign $cut pins opposite reached
  puts $stream "cut $pins takes [lrange $value 1 end], $opposite takes [lrange $inverse 1 end], mends [llength $reached] registers with $cost new cells"
}
foreach item $added {
  lassign $item name master pin connections source
  puts $stream "add $name $master [join $connections { }] (for $source)"
}
foreach step $resolved {
  puts $stream [join $step { }]
}
foreach item $placements {
  lassign $item name x y orient distance
  puts $stream "place $name at [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient, $distance um from the middle of its connections"
}
foreach name $unloaded {
  puts $stream "unloaded $name [[$routed($name) getMaster] getName], left in place"
}
close $stream
puts "compare: [llength $added] [expr {$spares ? "new gates" : "cells added"}], [llength $resolved] pins moved, $routes nets to route"
