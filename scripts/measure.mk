MEASURE_RESULTS ?= $(or $(ORFS_RESULTS),build/orfs/results/ihp-sg13g2/gavdos_dfr/base)
MEASURE_FINAL ?= $(or $(ECO_RESULTS),build/orfs/results/ihp-sg13g2/gavdos_dfr/eco)/6_final.odb
MEASURE_OUT ?= build/measure
MEASURE_THREADS ?= 3
MEASURE_OPENROAD = openroad -no_init -threads $(MEASURE_THREADS) -exit

# newest database past the clock tree, and past placement for utilization: a
# final database left from an earlier run is not taken over a newer routed one
measure_newest = $(or $(if $(wildcard $(1)),$(firstword $(shell ls -t $(wildcard $(1))))),$(MEASURE_FINAL))
MEASURE_ODB ?= $(call measure_newest,$(MEASURE_FINAL) $(addprefix $(MEASURE_RESULTS)/,5_route.odb 4_cts.odb))
MEASURE_PLACED_ODB ?= $(call measure_newest,$(MEASURE_FINAL) \
  $(addprefix $(MEASURE_RESULTS)/,5_route.odb 4_cts.odb 3_place.odb))

.PHONY: reset-x clock-tree hold-buffers utilization shift-ir spare-cells wide-space

reset-x:
	scripts/reset_x_sim/run.sh $(MEASURE_OUT)/reset_x

clock-tree:
	mkdir -p $(MEASURE_OUT)
	CHECK_ODB=$(MEASURE_ODB) $(MEASURE_OPENROAD) -log $(MEASURE_OUT)/clock_tree.log scripts/clock_tree.tcl

hold-buffers:
	mkdir -p $(MEASURE_OUT)
	CHECK_ODB=$(MEASURE_ODB) $(MEASURE_OPENROAD) -log $(MEASURE_OUT)/hold_buffers.log scripts/hold_buffers.tcl

utilization:
	mkdir -p $(MEASURE_OUT)
	CHECK_ODB=$(MEASURE_PLACED_ODB) $(MEASURE_OPENROAD) -log $(MEASURE_OUT)/utilization.log scripts/utilization.tcl

# SPARE_FIX_MAP names the spares that a metal fix has put to use (its spares.rpt)
spare-cells:
	mkdir -p $(MEASURE_OUT)
	CHECK_ODB=$(MEASURE_ODB) $(if $(SPARE_FIX_MAP),SPARE_FIX_MAP=$(SPARE_FIX_MAP)) $(MEASURE_OPENROAD) -log $(MEASURE_OUT)/spare_cells.log scripts/spare_map.tcl

# sealed and filled layout
MEASURE_GDS ?= $(MEASURE_FINAL:.odb=.gds)

wide-space:
	scripts/wide_space.sh $(MEASURE_GDS) $(MEASURE_OUT)/wide_space

shift-ir:
	CHECK_ODB=$(MEASURE_ODB) MEASURE_THREADS=$(MEASURE_THREADS) scripts/shift_ir/run.sh $(MEASURE_OUT)/shift_ir

.PHONY: bist-sim

bist-sim:
	BIST_ODB=$(MEASURE_ODB) scripts/bist_sim/run.sh $(MEASURE_OUT)/bist_sim

# pictures of the layout and of the clock distribution, committed under runs/
.PHONY: pictures

pictures:
	mkdir -p $(MEASURE_OUT)
	PICTURE_ODB=$(MEASURE_ODB) PICTURE_BOXES=$(MEASURE_OUT)/boxes.txt $(MEASURE_OPENROAD) scripts/dump_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(MEASURE_OUT)/boxes.txt -rd png=runs/layout.png
	PICTURE_ODB=$(MEASURE_ODB) PICTURE_LINES=$(MEASURE_OUT)/clock_lines.txt $(MEASURE_OPENROAD) scripts/clock_picture.tcl
	klayout -zz -r scripts/clock_picture.py -rd lines=$(MEASURE_OUT)/clock_lines.txt -rd png=runs/clock_tree.png
