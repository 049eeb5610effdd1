include = ["signoff/gavdos_dfr.limits.toml", "signoff/gavdos_dfr.common.toml"]
design = "build/fix/bist_end_irq/src/design.json"
patience = 6

# metal-only fix bist_end_irq (release 2.1) on release 2.0's final database
[vars]
start = "build/orfs/results/ihp-sg13g2/gavdos_dfr/eco"
final = "build/orfs/results/ihp-sg13g2/gavdos_dfr/bist_end_irq"

# the patched RTL resynthesized, and the edited layout
[files]
synth = "$final/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# The new logic is release 2.0's spare gates rewired, so the netlist changes and no cell is
# added, removed, moved or resized.  The grid's layers stay as they are, and the new wires
# keep to Metal1 to Metal4 (eco/bist_end_irq/settings.mk), so Via4 and Metal5 stay too.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on release 2.0's base layers"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the edit's own count (build/fix/bist_end_irq/spares.rpt): 15 nets whose pins change (four
# new gate outputs, five nets that gain or lose a gate pin, five tie nets, and the net that
# the cut inverter no longer drives, which is removed), and two held nets whose wires crossed
# the only access of a spare pin and were routed again with them
[[goal]]
figure = "nets_rerouted"
max = 17

# slack in every mode and corner no worse than release 2.0's (run 18) by more than 20 ps

[[goal]]
figure = "func_slow_setup_against_release_2_0_ns"
value = "setup_slack_func_slow_1p08V_125C_ns - 0.607454"
min = -0.020

[[goal]]
figure = "func_typ_setup_against_release_2_0_ns"
value = "setup_slack_func_typ_1p20V_25C_ns - 3.621926"
min = -0.020

[[goal]]
figure = "func_fast_setup_against_release_2_0_ns"
value = "setup_slack_func_fast_1p32V_m40C_ns - 5.069922"
min = -0.020

[[goal]]
figure = "shift_slow_setup_against_release_2_0_ns"
value = "setup_slack_shift_slow_1p08V_125C_ns - 0.662505"
min = -0.020

[[goal]]
figure = "shift_typ_setup_against_release_2_0_ns"
value = "setup_slack_shift_typ_1p20V_25C_ns - 2.619939"
min = -0.020

[[goal]]
figure = "shift_fast_setup_against_release_2_0_ns"
value = "setup_slack_shift_fast_1p32V_m40C_ns - 3.646672"
min = -0.020

[[goal]]
figure = "capture_slow_setup_against_release_2_0_ns"
value = "setup_slack_capture_slow_1p08V_125C_ns - 0.662505"
min = -0.020

[[goal]]
figure = "capture_typ_setup_against_release_2_0_ns"
value = "setup_slack_capture_typ_1p20V_25C_ns - 2.619939"
min = -0.020

[[goal]]
figure = "capture_fast_setup_against_release_2_0_ns"
value = "setup_slack_capture_fast_1p32V_m40C_ns - 3.646672"
min = -0.020

[[goal]]
figure = "func_slow_hold_against_release_2_0_ns"
value = "hold_slack_func_slow_1p08V_125C_ns - 0.173034"
min = -0.020

[[goal]]
figure = "func_typ_hold_against_release_2_0_ns"
value = "hold_slack_func_typ_1p20V_25C_ns - 0.097635"
min = -0.020

[[goal]]
figure = "func_fast_hold_against_release_2_0_ns"
value = "hold_slack_func_fast_1p32V_m40C_ns - 0.051801"
min = -0.020

[[goal]]
figure = "shift_slow_hold_against_release_2_0_ns"
value = "hold_slack_shift_slow_1p08V_125C_ns - 0.357615"
min = -0.020

[[goal]]
figure = "shift_typ_hold_against_release_2_0_ns"
value = "hold_slack_shift_typ_1p20V_25C_ns - 0.202882"
min = -0.020

[[goal]]
figure = "shift_fast_hold_against_release_2_0_ns"
value = "hold_slack_shift_fast_1p32V_m40C_ns - 0.0916"
min = -0.020

[[goal]]
figure = "capture_slow_hold_against_release_2_0_ns"
value = "hold_slack_capture_slow_1p08V_125C_ns - 0.357638"
min = -0.020

[[goal]]
figure = "capture_typ_hold_against_release_2_0_ns"
value = "hold_slack_capture_typ_1p20V_25C_ns - 0.202926"
min = -0.020

[[goal]]
figure = "capture_fast_hold_against_release_2_0_ns"
value = "hold_slack_capture_fast_1p32V_m40C_ns - 0.0916"
min = -0.020
