set work [expr {[info exists ::env(ORFS_WORK)] ? $::env(ORFS_WORK) : "build/orfs"}]
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$work/results/ihp-sg13g2/gavdos_dfr/base/1_synth.odb"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

if {![file exists $database]} {
  puts "no synthesized netlist $database"
  exit 1
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $work/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $database

# buffers that ABC left behind
set before [llength [get_cells *]]
remove_buffers
puts "abc buffers removed: [expr {$before - [llength [get_cells *]]}]"

set cells 0
set area 0.0
set pads 0
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr srams
  } elseif {[$master isPad] || [$master getType] eq "COVER"} {
    incr pads
  } else {
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
}
set flops [llength [all_registers -edge_triggered -cells]]
set latches [llength [all_registers -level_sensitive -cells]]

puts [format "standard cells %d (%.0f um2), flops %d, latches %d, pads %d, SRAMs %d" \
  $cells $area $flops $latches $pads $srams]
if {$cells == 0 || $flops == 0 || $srams != 12} {
  puts "count_cells: unexpected netlist"
  exit 1
}
