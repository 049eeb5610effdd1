read_db $::env(SCAN_ODB)

# physical-only cells and bond pads have no model
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[string match COVER* [[[ord::get_db] findMaster $master] getType]]} {
    lappend physical $master
    continue
  }
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $master
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
