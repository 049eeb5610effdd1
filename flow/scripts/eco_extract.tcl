# parasitics of a routed database, in a session of their own: extraction
# reorders every net's wires, which the router then cannot read back
read_db $::env(EXTRACT_ODB)
# The platform's wire model (setRC.tcl) gives each via 2 ohms, and the
# database keeps that; the kit's technology LEF gives its cuts 20 to 22 ohms
# (2.2 and 4 on the top vias).  Extraction takes the LEF's values, as the
# sign-off extraction does: with the platform's, a long net through the SRAM
# rows read 0.35 ns faster here than at sign-off.
set lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set tech [ord::get_db_tech]
set layer ""
set type ""
set cuts 0
set stream [open $lef]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set type ""
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
    set type ""
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind]} {
    set type $kind
  } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set found [$tech findLayer $layer]
    if {$found eq "NULL"} {
      error "cut layer $layer of $lef is not in the database"
    }
    $found setResistance $ohms
    incr cuts
  }
}
close $stream
if {$cuts != 7} {
  error "only $cuts cut resistances read from $lef"
}
puts "eco_extract: $cuts cut resistances from the technology LEF"
foreach name {Cont Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  puts "eco_extract: $name [[$tech findLayer $name] getResistance] ohm"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
