export DESIGN_NAME = gavdos_dfr
export DESIGN_NICKNAME = gavdos_dfr
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
IHP_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(FLOW_DIR)/sdc/flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIER_SEPARATOR = /
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 9765
export REMOVE_ABC_BUFFERS = 1

# abc would otherwise use input pads as buffers
export DONT_USE_CELLS += sg13g2_IOPad*

# libraries and corners
export ADDITIONAL_LEFS = $(IHP_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(IHP_DIR)/gds/$(SRAM).gds

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 pF, a farad value in
# a picofarad library, which stops repair_design.  The flow reads a run-time
# copy with 0.064 pF; sign-off keeps the kit's view.
SRAM_LIB_DIR = $(WORK_HOME)/lib
SRAM_SLOW_LIB = $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
SRAM_FAST_LIB = $(SRAM_LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib
$(foreach lib,$(SRAM_SLOW_LIB) $(SRAM_FAST_LIB),$(shell mkdir -p $(SRAM_LIB_DIR) && test -s $(lib) || \
  sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $(IHP_DIR)/lib/$(notdir $(lib)) > $(lib)))

export SLOW_LIB_FILES = $(IHP_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(IHP_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(SRAM_SLOW_LIB)
export FAST_LIB_FILES = $(IHP_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(IHP_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(SRAM_FAST_LIB)
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# floorplan
# The core is 2736 um square, 52% utilization with 0.730 mm2 of cells and
# 3.167 mm2 of SRAM.  With the 350 um of core ring, pad, bond pad and seal
# ring on each side the die is 3436 um, 11.81 mm2.
export DIE_AREA = 0 0 3436 3436
export CORE_AREA = 350 350 3086 3086
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pad_ring.tcl
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/route_layers.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/keep_scan_enable.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
export DONT_BUFFER_PORTS = 1

# macro placement and rows
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/rows.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/scripts/power_grid.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/connect_supplies.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/connect_supplies.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# a clock mux ahead of the port budgets' reference pins stalls report_checks -from
export SKIP_REPORT_METRICS = 1

# clock tree
# flow/scripts/clock_distribution.tcl builds the whole distribution, trunk to
# leaves, and leaves the flow's tree builder nothing to do.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_distribution.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/clock_repair.tcl
# spare cells are placed first in the repair hook, beside the logic they serve
export SPARE_CELLS_TCL = $(FLOW_DIR)/scripts/spare_cells.tcl
export TREE_SDC_FILE = $(FLOW_DIR)/sdc/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.2

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_setup.tcl

# fill and final
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
