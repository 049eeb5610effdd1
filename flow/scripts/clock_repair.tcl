set ::clock_tree_built 1
set block [ord::get_db_block]

source $::env(SPARE_CELLS_TCL)

# MAC port hold
# At the fast corner the MAC data reach their pads as early as the
# forwarded clock reaches its own, so each output pad gets a delay cell.
set core [$block getCoreArea]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set ports {mac_valid mac_sop}
for {set bit 0} {$bit < 21} {incr bit} {
  lappend ports mac_data_$bit
}
foreach port $ports {
  set pin [[$block findInst u_pad_$port] findITerm c2p]
  set net [$pin getNet]
  lassign [$pin getAvgXY] ok x y
  set cell [odb::dbInst_create $block $delay_cell mac_hold_$port]
  $cell setLocation [expr {[$core xMax] - 10000}] $y
  $cell setPlacementStatus PLACED
  set pad_net [odb::dbNet_create $block mac_hold_${port}_net]
  $pin disconnect
  $pin connect $pad_net
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $pad_net
}
global_connect
detailed_placement

# constraints again, with the tree in place
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

# mac_div hold is judged one corner at a time
# With both corners loaded, the divided clock keeps the slow corner's latency
# up to its divider at the fast one, so its flops and the forwarded mac_clk
# read 3 to 7 ns of false hold, which repair would pad without end.  Hold on
# mac_div and the MAC ports is checked in single-corner sessions instead.
set_false_path -hold -to [get_clocks mac_div]
set_false_path -hold -to [get_ports {mac_data[*] mac_valid mac_sop}]
estimate_parasitics -placement

global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
