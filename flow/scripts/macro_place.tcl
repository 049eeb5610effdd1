set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set micron [$block getDbUnitsPerMicron]

set sram_width [expr {round(784.48 * $micron)}]
set sram_height [expr {round(336.46 * $micron)}]
set end_margin [expr {round(100.0 * $micron)}]
set logic_channel [expr {round(220.0 * $micron)}]
set gap [expr {([$core dx] - 2 * $end_margin - 3 * $sram_width) / 2}]
set gap [expr {$gap - $gap % $grid}]
set x0 [expr {[$core xMin] + $end_margin}]
set x0 [expr {$x0 - $x0 % $grid}]

# rows N1, N2, S2, S1 hold channels 0 to 3; pins face the logic channels
set n1 [expr {[$core yMax] - $sram_height}]
set n2 [expr {$n1 - $logic_channel - $sram_height}]
set s1 [$core yMin]
set s2 [expr {$s1 + $sram_height + $logic_channel}]
set rows [list \
  0 $n1 R0 \
  1 $n2 MX \
  2 $s2 R0 \
  3 $s1 MX]

foreach {channel y orient} $rows {
  for {set bank 0} {$bank < 3} {incr bank} {
    set name u_core/u_channel_$channel/u_bank_$bank/u_sram
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      utl::error FLW 900 "macro $name not found"
    }
    set inst [sta::sta_to_db_inst $cell]
    set x [expr {$x0 + $bank * ($sram_width + $gap)}]
    $inst setOrient $orient
    $inst setLocation $x [expr {$y - $y % $grid}]
    $inst setPlacementStatus FIRM
  }
}

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isFixed]} {
    incr placed
  }
}
if {$placed != 12} {
  utl::error FLW 901 "$placed of 12 SRAMs placed"
}

# soft blockages across each row
# Registers stay in the three bands, so that every clock sink lies in a band
# and the leaf trees never climb a gap.  Repair and tree buffers may still
# be placed in the gaps and end margins.
foreach {channel y orient} $rows {
  set y [expr {$y - $y % $grid}]
  set blockage [odb::dbBlockage_create $block [$core xMin] $y [$core xMax] [expr {$y + $sram_height}]]
  $blockage setSoft
}
