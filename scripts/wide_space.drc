# TopMetal2 lines wider than 5 um need 5 um of space along a run of more than 50 um (rule
# TM2.bR). The kit's deck measures this as a separation between TopMetal2 and its own wide
# part, which finds nothing where the two layers overlap, so the space is measured here on
# the whole layer and kept where a wide line takes part.
source($input, $top_cell)
report("TopMetal2 wide-line spacing", $report)
flat

topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
close = topmetal2.space(5.0.um, projection, projection_limits(50.001.um, nil)).interacting(wide)
close.output("TM2.bR", "TopMetal2 space under 5.0 um beside a line wider than 5.0 um, parallel run over 50.0 um")
log("wide-line spacing: #{topmetal2.count} TopMetal2 shapes, #{wide.count} wide, #{close.count} markers")
