add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*/u_sram} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*/u_sram} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*/u_sram} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and mesh
# The rings stand 5 um apart, because TopMetal2 lines over 5 um wide need 5 um of space
# along a run of more than 50 um (rule TM2.bR). The inner ring takes the 2 um from its
# core offset, so that the outer ring stays in line with the pad straps. Moved outward,
# the outer ring lost its east corners to the tool's trimming.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 2.0 \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 25.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 25.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM straps
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them.  A
# 40 um pitch puts a VDD strap over the 38 um of VDD! pins at the pin edge in
# either orientation.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -voltage_domains CORE \
  -halo {4.0 4.0 4.0 4.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 5.0 -spacing 18.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
