set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strong_buffer [[ord::get_db] findMaster sg13g2_buf_16]

# repeaters along a polyline of points in um, from the net's driver to its loads
proc build_chain {prefix net points spacing master} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }

  set sites {}
  set carry 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set d $carry} {$d < $length} {set d [expr {$d + $spacing}]} {
      set t [expr {$d / $length}]
      lappend sites [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]
    }
    set carry [expr {$d - $length}]
  }
  lappend sites {*}[lrange $points end-1 end]

  set nets [list $net]
  set index 0
  foreach {x y} $sites {
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend nets $net
    incr index
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  return $nets
}

proc db_net {pin} {
  return [[sta::sta_to_db_pin [get_pins $pin]] getNet]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# tree nets
# The tree builder takes plain names only, and the synthesized ones hold
# escaped hierarchy.
set tree_nets {}
set gate_buffers {}
foreach {name pin} {
  clock_group_0 u_core/u_clock_reset/u_gate_0/u_cell/GCLK
  clock_group_1 u_core/u_clock_reset/u_gate_1/u_cell/GCLK
  clock_group_2 u_core/u_clock_reset/u_gate_2/u_cell/GCLK
  clock_group_3 u_core/u_clock_reset/u_gate_3/u_cell/GCLK
  clock_dmd u_core/u_clock_reset/u_mux_dmd/u_cell/X
  clock_dmd_fall u_core/u_clock_reset/u_mux_dmd_fall/u_cell/X
  clock_spi u_core/u_clock_reset/u_mux_spi/u_cell/X
  clock_mac u_core/u_clock_reset/u_mux_mac/u_cell/X
} {
  [db_net $pin] rename $name
  lappend tree_nets $name
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"

# gate drivers
# A clock gate drives the tree's root buffer poorly over the distance the
# builder leaves, so each gets a strong buffer at its output.
for {set group 0} {$group < 4} {incr group} {
  set net [$block findNet clock_group_$group]
  set gate [sta::sta_to_db_inst [get_cells u_core/u_clock_reset/u_gate_$group/u_cell]]
  set output [$gate findITerm GCLK]
  set buffer [odb::dbInst_create $block $strong_buffer clock_gate_buffer_$group]
  set gate_net [odb::dbNet_create $block clock_gate_$group]
  $gate_net setSigType CLOCK
  $output disconnect
  $output connect $gate_net
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm X] connect $net
  lappend gate_buffers $buffer
}

# SRAM clock pins
# The tree builder gives macros a tree of their own, which clocks them far
# ahead of the flops, so their pins leave the group nets until the trees stand.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# root at the core centre
set root_x [expr {[um [$core xCenter]]}]
set root_y [expr {[um [$core yCenter]]}]
set core_net [db_net u_pad_core_clk/p2c]
set gates {}
set root_flops {}
foreach iterm [$core_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_lgcp_1"} {
    lappend gates [$iterm getInst]
  } else {
    lappend root_flops [$iterm getInst]
  }
}
if {[llength $gates] != 4} {
  utl::error FLW 920 "[llength $gates] group clock gates on the core_clk root"
}

set offset 0
foreach inst [concat $gates $gate_buffers $root_flops] {
  $inst setLocation [expr {round(($root_x + 4.0 + $offset) * $micron)}] [expr {round($root_y * $micron)}]
  $inst setPlacementStatus PLACED
  set offset [expr {$offset + [um [[$inst getMaster] getWidth]] + 1.0}]
}

# core_clk trunk
# From the pad it runs 20 um inside the core's north edge to the west margin,
# down the margin to the centre band and east to the root.
set pad_x [um [lindex [[sta::sta_to_db_pin [get_pins u_pad_core_clk/p2c]] getAvgXY] 1]]
set top_y [expr {[um [$core yMax]] - 20.0}]
set west_x [expr {[um [$core xMin]] + 60.0}]
set trunk [build_chain clock_trunk $core_net \
  [list $pad_x $top_y $west_x $top_y $west_x $root_y $root_x $root_y] 700.0 $strong_buffer]

# the root flops take their own buffer, so the gates see the root buffer alone
set root_net [lindex $trunk end]
set flop_buffer [odb::dbInst_create $block $strong_buffer clock_root_flops]
$flop_buffer setLocation [expr {round(($root_x + 4.0 + $offset) * $micron)}] [expr {round($root_y * $micron)}]
$flop_buffer setPlacementStatus PLACED
set flop_net [odb::dbNet_create $block clock_root_flops_net]
$flop_net setSigType CLOCK
foreach inst $root_flops {
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect $flop_net
}
[$flop_buffer findITerm A] connect $root_net
[$flop_buffer findITerm X] connect $flop_net

# mac_div divider beside its test mux
# The divider output is a clock, so the flow's repair leaves it alone: the
# register sits at the mux, and a buffer takes its other loads.
set mux [sta::sta_to_db_inst [get_cells u_core/u_clock_reset/u_mux_mac/u_cell]]
set divider [sta::sta_to_db_inst [get_cells u_core/u_clock_reset/mac_div_q*]]
set divider_net [[$mux findITerm A0] getNet]
lassign [$mux getLocation] x y
$divider setLocation [expr {$x - [[$divider getMaster] getWidth]}] $y
$divider setPlacementStatus PLACED
set tick_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] mac_div_loads]
$tick_buffer setLocation [expr {$x - [[$divider getMaster] getWidth]}] [expr {$y + [[$mux getMaster] getHeight]}]
$tick_buffer setPlacementStatus PLACED
set tick_net [odb::dbNet_create $block mac_div_loads_net]
foreach iterm [$divider_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $mux} {
    $iterm disconnect
    $iterm connect $tick_net
  }
}
[$tick_buffer findITerm A] connect $divider_net
[$tick_buffer findITerm X] connect $tick_net

# dmd_clk and spi_sclk feeds
# Their pads lie over a millimetre from the test muxes, so the pad nets get
# repeaters too.  The spi_sclk feed climbs the gap between banks 0 and 1.
set dmd_pad [lrange [[sta::sta_to_db_pin [get_pins u_pad_dmd_clk/p2c]] getAvgXY] 1 2]
set dmd_mux [[sta::sta_to_db_inst [get_cells u_core/u_clock_reset/u_mux_dmd/u_cell]] getLocation]
build_chain clock_dmd_feed [db_net u_pad_dmd_clk/p2c] \
  [list [expr {[um [$core xMin]] + 10.0}] [um [lindex $dmd_pad 1]] \
        [um [lindex $dmd_mux 0]] [um [lindex $dmd_mux 1]]] 450.0 [[ord::get_db] findMaster sg13g2_buf_8]

set spi_pad [lrange [[sta::sta_to_db_pin [get_pins u_pad_spi_sclk/p2c]] getAvgXY] 1 2]
set spi_mux [[sta::sta_to_db_inst [get_cells u_core/u_clock_reset/u_mux_spi/u_cell]] getLocation]
set bank_0 [[sta::sta_to_db_inst [get_cells u_core/u_channel_3/u_bank_0/u_sram]] getBBox]
set bank_1 [[sta::sta_to_db_inst [get_cells u_core/u_channel_3/u_bank_1/u_sram]] getBBox]
set gap_x [um [expr {([$bank_0 xMax] + [$bank_1 xMin]) / 2}]]
build_chain clock_spi_feed [db_net u_pad_spi_sclk/p2c] \
  [list [um [lindex $spi_pad 0]] [expr {[um [$core yMin]] + 10.0}] \
        $gap_x [expr {[um [$core yMin]] + 10.0}] \
        $gap_x [um [lindex $spi_mux 1]] \
        [um [lindex $spi_mux 0]] [um [lindex $spi_mux 1]]] 450.0 [[ord::get_db] findMaster sg13g2_buf_8]

# trunk rule, double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [concat $trunk [list $flop_net]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The tree builder moves a net's driving buffer to its own root unless fixed.
global_connect
detailed_placement
foreach net [concat $trunk [list $flop_net]] {
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isPad]} {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}
foreach buffer $gate_buffers {
  $buffer setPlacementStatus FIRM
}
utl::info FLW 921 "core_clk trunk of [expr {[llength $trunk] - 1}] buffers, root at $root_x $root_y um"
