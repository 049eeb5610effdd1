# fan-in cones of registers, on whatever design the session holds
# A cone runs back from a register's D pin through combinational cells to its
# leaves: register states, macro and pad pins, and ports.  Leaves are keyed by
# instance and pin names, which synthesis and the layout share, so that a cone
# of the resynthesized netlist and one of the routed database can be evaluated
# on the same leaf values.

# cell functions as Tcl expressions on the array in
proc cone_function {master pin} {
  global cone_functions
  set key $master/$pin
  if {[info exists cone_functions($key)]} {
    return $cone_functions($key)
  }
  set ports [get_lib_pins -quiet */$master/$pin]
  set text ""
  if {[llength $ports] > 0} {
    set text [[lindex $ports 0] function]
  }
  if {$text in {IQ IQN}} {
    set result [list state [expr {$text eq "IQ" ? 0 : 1}]]
  } elseif {$text eq "" || [string match *int_* $text]} {
    set result [list opaque]
  } else {
    set result [list logic [cone_expression $text]]
  }
  set cone_functions($key) $result
  return $result
}

# Liberty's ! * + ^ and parentheses into Tcl's operators on bit vectors, with
# inversion as an exclusive or with the all-ones mask
proc cone_expression {text} {
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[!*+^()]|[01]} $text]
  set position 0
  set result [cone_operand_list tokens position]
  if {$position != [llength $tokens]} {
    error "cannot read the cell function $text"
  }
  return $result
}

proc cone_operand_list {tokens_name position_name} {
  upvar $tokens_name tokens $position_name position
  set result ""
  while {$position < [llength $tokens]} {
    set token [lindex $tokens $position]
    switch -- $token {
      ")" { break }
      "*" { append result " & " ; incr position }
      "+" { append result " | " ; incr position }
      "^" { append result " ^ " ; incr position }
      default { append result [cone_operand tokens position] }
    }
  }
  return $result
}

proc cone_operand {tokens_name position_name} {
  upvar $tokens_name tokens $position_name position
  set token [lindex $tokens $position]
  incr position
  switch -regexp -- $token {
    {^!$} { return "(\$mask ^ [cone_operand tokens position])" }
    {^\($} {
      set inner [cone_operand_list tokens position]
      if {[lindex $tokens $position] ne ")"} {
        error "unbalanced cell function"
      }
      incr position
      return "($inner)"
    }
    {^0$} { return "0" }
    {^1$} { return "\$mask" }
    default { return "\$in($token)" }
  }
}

# names without the database's escapes, as keys shared by both designs
proc cone_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# driver of a net: an output pin of an instance, or a port
proc cone_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [list port $bterm]
    }
  }
  return [list none]
}

# what drives a net, as a leaf key and polarity or a gate
proc cone_source {net} {
  lassign [cone_driver $net] kind object
  if {$kind eq "port"} {
    return [list leaf "port:[$object getName]" 0]
  }
  if {$kind eq "none"} {
    return [list leaf "undriven:[$net getName]" 0]
  }
  set inst [$object getInst]
  set master [$inst getMaster]
  set pin [[$object getMTerm] getName]
  if {[$master getType] ne "CORE"} {
    return [list leaf "pin:[cone_name $inst]/$pin" 0]
  }
  set function [cone_function [$master getName] $pin]
  switch -- [lindex $function 0] {
    state { return [list leaf "state:[cone_name $inst]" [lindex $function 1]] }
    opaque { return [list leaf "pin:[cone_name $inst]/$pin" 0] }
  }
  return [list gate $inst $pin [lindex $function 1]]
}

# input pins of a gate with their nets
proc cone_inputs {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "input [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      lappend result [[$iterm getMTerm] getName] $net
    }
  }
  return $result
}

# the D pin of a register
proc cone_data_pin {inst} {
  set iterm [$inst findITerm D]
  if {$iterm eq "NULL"} {
    error "register [$inst getName] has no D pin"
  }
  return $iterm
}

# registers whose names begin with one of the prefixes
proc cone_registers {prefixes} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst findITerm D] eq "NULL"} {
      continue
    }
    set name [cone_name $inst]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set q [$inst findITerm Q]
        if {$q ne "NULL" && [lindex [cone_function [$master getName] Q] 0] eq "state"} {
          lappend result $inst
        }
        break
      }
    }
  }
  return $result
}

# leaf values, the same for a key in every session: Tcl's own generator seeded
# by the key's md5 digest
proc cone_leaf_value {key width} {
  set seed 0x[string range [md5::md5 -hex $key] 0 6]
  expr {srand($seed)}
  set hex ""
  for {set bits 0} {$bits < $width} {incr bits 32} {
    append hex [format %08x [expr {int(rand() * 4294967296.0)}]]
  }
  set value 0x$hex
  return [expr {$value & ((1 << $width) - 1)}]
}
