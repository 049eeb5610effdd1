set database $::env(CHECK_ODB)
set netlist $::env(NETLIST)

if {![file exists $database]} {
  puts "shift_ir: FAIL, no database $database"
  exit 1
}
read_db $database

# fill, corner and bond pad cells have no model and no function
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0 || [$master getType] eq "COVER"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist
