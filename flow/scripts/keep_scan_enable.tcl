# scan enable buffer
# The floorplan and global placement strip every buffer, and this one must stay
# as the root of the SCE tree that the stitch builds.
set scan_enable [get_cells -quiet u_core/u_clock_reset/u_scan_enable/u_cell]
if {[llength $scan_enable] != 1} {
  utl::error FLW 912 "no scan enable buffer u_core/u_clock_reset/u_scan_enable/u_cell"
}
set_dont_touch $scan_enable
