read_db $::env(VIEWS_ODB)

# physical cells
# Antenna diodes stay in the logical netlist, since they load their nets and
# the SPEF holds their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(COVER|PAD_SPACER|CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
puts "views: physical cells [lsort $physical]"

write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PG_NETLIST)
