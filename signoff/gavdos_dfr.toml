include = ["signoff/gavdos_dfr.limits.toml", "signoff/gavdos_dfr.common.toml"]
design = "design.json"
patience = 6

# the final layout is the flow variant of the repair rounds on the routed database
[vars]
final = "build/orfs/results/ihp-sg13g2/gavdos_dfr/eco"

[files]
synth = "build/orfs/results/ihp-sg13g2/gavdos_dfr/base/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# spare cells
# The spare_* clusters are the final netlist's only cells with every input tied and no
# output read, because they stand unused for metal-only fixes.  structure reports none of
# them, since each spare input is on a driven tie net and an unloaded pin is no finding,
# so an [[allow]] entry for them fails as matching nothing.  make spare-cells checks them.
