include = ["signoff/gavdos_dfr.limits.toml", "signoff/gavdos_dfr.common.toml"]
design = "build/realign/src/design.json"
patience = 6

# functional ECO realign (release 1.1) on release 1.0's final database
[vars]
start = "build/orfs/results/ihp-sg13g2/gavdos_dfr/eco"
final = "build/orfs/results/ihp-sg13g2/gavdos_dfr/realign"

# the patched RTL resynthesized, and the edited layout
[files]
synth = "$final/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# Logic and netlist change by design.  New cells take the sites of fillers
# beside their cones, and no other cell moves or goes.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]

# the patch as eco/realign/compare.tcl writes it from release 1.0's final
# database: 16 logic cells, 29 fillers in the rest of the 25 fillers that they
# displace, 10 pins moved, and 105 nets to route (28 with changed pins, 16 new,
# and the 61 clock nets of the wide-wire rule, which the router cannot keep)
[[goal]]
figure = "cells_added"
max = 45

[[goal]]
figure = "cells_removed"
max = 25

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 105

# slack in every mode and corner no worse than release 1.0's (run 16) by more than 20 ps
[[goal]]
figure = "func_slow_setup_against_release_1_0_ns"
value = "setup_slack_func_slow_1p08V_125C_ns - 0.264274"
min = -0.020

[[goal]]
figure = "func_typ_setup_against_release_1_0_ns"
value = "setup_slack_func_typ_1p20V_25C_ns - 3.610621"
min = -0.020

[[goal]]
figure = "func_fast_setup_against_release_1_0_ns"
value = "setup_slack_func_fast_1p32V_m40C_ns - 5.074416"
min = -0.020

[[goal]]
figure = "shift_slow_setup_against_release_1_0_ns"
value = "setup_slack_shift_slow_1p08V_125C_ns - 0.324997"
min = -0.020

[[goal]]
figure = "shift_typ_setup_against_release_1_0_ns"
value = "setup_slack_shift_typ_1p20V_25C_ns - 2.442951"
min = -0.020

[[goal]]
figure = "shift_fast_setup_against_release_1_0_ns"
value = "setup_slack_shift_fast_1p32V_m40C_ns - 3.545246"
min = -0.020

[[goal]]
figure = "capture_slow_setup_against_release_1_0_ns"
value = "setup_slack_capture_slow_1p08V_125C_ns - 0.324997"
min = -0.020

[[goal]]
figure = "capture_typ_setup_against_release_1_0_ns"
value = "setup_slack_capture_typ_1p20V_25C_ns - 2.442951"
min = -0.020

[[goal]]
figure = "capture_fast_setup_against_release_1_0_ns"
value = "setup_slack_capture_fast_1p32V_m40C_ns - 3.545246"
min = -0.020

[[goal]]
figure = "func_slow_hold_against_release_1_0_ns"
value = "hold_slack_func_slow_1p08V_125C_ns - 0.155884"
min = -0.020

[[goal]]
figure = "func_typ_hold_against_release_1_0_ns"
value = "hold_slack_func_typ_1p20V_25C_ns - 0.094609"
min = -0.020

[[goal]]
figure = "func_fast_hold_against_release_1_0_ns"
value = "hold_slack_func_fast_1p32V_m40C_ns - 0.050166"
min = -0.020

[[goal]]
figure = "shift_slow_hold_against_release_1_0_ns"
value = "hold_slack_shift_slow_1p08V_125C_ns - 0.362729"
min = -0.020

[[goal]]
figure = "shift_typ_hold_against_release_1_0_ns"
value = "hold_slack_shift_typ_1p20V_25C_ns - 0.206023"
min = -0.020

[[goal]]
figure = "shift_fast_hold_against_release_1_0_ns"
value = "hold_slack_shift_fast_1p32V_m40C_ns - 0.072646"
min = -0.020

[[goal]]
figure = "capture_slow_hold_against_release_1_0_ns"
value = "hold_slack_capture_slow_1p08V_125C_ns - 0.343611"
min = -0.020

[[goal]]
figure = "capture_typ_hold_against_release_1_0_ns"
value = "hold_slack_capture_typ_1p20V_25C_ns - 0.192676"
min = -0.020

[[goal]]
figure = "capture_fast_hold_against_release_1_0_ns"
value = "hold_slack_capture_fast_1p32V_m40C_ns - 0.072646"
min = -0.020
