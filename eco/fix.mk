FIX_DIR ?= eco/$(FIX)
FIX_TREE ?= .
FIX_START ?= $(ECO_RESULTS)/6_final.odb
FIX_START_SDC ?= $(FIX_START:.odb=.sdc)
FIX_BUILD ?= build/fix/$(FIX)

ifneq ($(filter fix-%,$(MAKECMDGOALS)),)
ifeq ($(strip $(FIX)),)
$(error fix: FIX is not set, name the fix as in make fix-plan FIX=realign)
endif
ifneq ($(filter base eco,$(FIX)),)
$(error fix: FIX=$(FIX) would write over the flow's own variant $(FIX))
endif
ifeq ($(wildcard $(FIX_DIR)/rtl.patch),)
$(error fix: $(FIX_DIR)/rtl.patch is missing)
endif
endif

# patched copy of the tree
FIX_SRC = $(FIX_BUILD)/src
FIX_PATCHES = $(FIX_DIR)/rtl.patch $(wildcard $(addprefix $(FIX_DIR)/,model.patch bench.patch scripts.patch))

.PHONY: fix-src fix-synth fix-plan fix-edit fix-final fix-gds fix-views fix-views-spef-check

fix-src: $(FIX_SRC)/design.json

$(FIX_SRC)/design.json: $(FIX_TREE)/design.json $(FIX_PATCHES) \
  $(wildcard $(addprefix $(FIX_TREE)/,rtl/*.sv model/*.sv tb/*.sv scripts/*/*))
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	cp -r $(addprefix $(FIX_TREE)/,rtl model tb scripts) $(FIX_SRC)/
	set -e; for patch in $(FIX_PATCHES); do \
	  patch -d $(FIX_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch; \
	done
	sed -e 's|"rtl/|"$(FIX_SRC)/rtl/|' -e 's|"model/|"$(FIX_SRC)/model/|' \
	    -e 's|"tb/|"$(FIX_SRC)/tb/|' $(FIX_TREE)/design.json > $@.tmp
	mv $@.tmp $@

# resynthesis
# Only the RTL patch is applied here, because a change of the testbench must not
# move the layout.
FIX_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/gavdos_dfr/$(FIX)
FIX_LOGS = $(ORFS_WORK)/logs/ihp-sg13g2/gavdos_dfr/$(FIX)
FIX_ORFS = $(ORFS) FLOW_VARIANT=$(FIX)

fix-synth: $(FIX_RESULTS)/1_2_yosys.v

$(FIX_RESULTS)/1_2_yosys.v: $(FIX_DIR)/rtl.patch $(wildcard $(FIX_TREE)/rtl/*.sv)
	rm -rf $(FIX_BUILD)/rtl
	mkdir -p $(FIX_BUILD)
	cp -r $(FIX_TREE)/rtl $(FIX_BUILD)/rtl
	patch -d $(FIX_BUILD) -p1 --no-backup-if-mismatch --forward --batch < $(FIX_DIR)/rtl.patch
	$(FIX_ORFS) VERILOG_FILES="$$(ls $(abspath $(FIX_BUILD))/rtl/*.sv | sort | tr '\n' ' ')" synth

# plan
FIX_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FIX_LIBS = $(FIX_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FIX_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(ORFS_WORK)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
FIX_OPENROAD = env ECO_LIBS="$(FIX_LIBS)" openroad -no_init -threads $(NUM_CORES) -exit
FIX_TOOLS = eco/cones.tcl $(FIX_DIR)/modules.tcl

fix-plan: $(FIX_BUILD)/plan.txt

$(FIX_BUILD)/cones.txt: $(FIX_RESULTS)/1_2_yosys.v eco/dump_cones.tcl $(FIX_TOOLS)
	ECO_NETLIST=$(FIX_RESULTS)/1_synth.odb ECO_MODULES=$(FIX_DIR)/modules.tcl ECO_CONES=$@ \
	  $(FIX_OPENROAD) -log $(FIX_BUILD)/dump_cones.log eco/dump_cones.tcl

$(FIX_BUILD)/plan.txt: $(FIX_BUILD)/cones.txt $(FIX_START) eco/compare.tcl $(FIX_TOOLS)
	ECO_START=$(FIX_START) ECO_CONES=$< ECO_NAME=$(FIX) ECO_PLAN=$@ ECO_REPORT=$(FIX_BUILD)/plan.rpt \
	  $(FIX_OPENROAD) -log $(FIX_BUILD)/compare.log eco/compare.tcl
	cat $(FIX_BUILD)/plan.rpt

# edit, written as the variant's filled database for the flow's final stage
fix-edit: $(FIX_RESULTS)/6_1_fill.odb

$(FIX_RESULTS)/6_1_fill.odb: $(FIX_BUILD)/plan.txt eco/edit.tcl
	mkdir -p $(FIX_LOGS)
	ECO_START=$(FIX_START) ECO_PLAN=$< ECO_OUT=$@.tmp.odb ECO_THREADS=$(NUM_CORES) \
	  ECO_DRC=$(FIX_LOGS)/edit_drc.rpt \
	  $(FIX_OPENROAD) -log $(FIX_LOGS)/edit.log eco/edit.tcl
	cp $(FIX_START_SDC) $(FIX_RESULTS)/6_1_fill.sdc
	cp $(FIX_START_SDC) $(FIX_RESULTS)/5_route.sdc
	mv $@.tmp.odb $@

fix-final: $(FIX_RESULTS)/6_final.odb

$(FIX_RESULTS)/6_final.odb: $(FIX_RESULTS)/6_1_fill.odb
	$(FIX_ORFS) do-6_final.sdc do-6_report do-gds

# seal ring and fill
fix-gds: $(FIX_RESULTS)/6_final.gds.sealed

$(FIX_RESULTS)/6_final.gds.sealed: $(FIX_RESULTS)/6_final.odb $(FLOW_DIR)/scripts/seal_fill.py
	rm -f $@
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r $(FLOW_DIR)/scripts/seal_fill.py -rd def=$(FIX_RESULTS)/6_final.def \
	  -rd input=$(FIX_RESULTS)/6_1_merged.gds \
	  -rd output=$(FIX_RESULTS)/6_final.gds
	touch $@

# views
fix-views:
	$(MAKE) views VIEWS_FINAL=$(FIX_RESULTS) VIEWS_OUT=build/views/$(FIX)

fix-views-spef-check:
	$(MAKE) views-spef-check VIEWS_FINAL=$(FIX_RESULTS) VIEWS_OUT=build/views/$(FIX) \
	  VIEWS_SIGNOFF_SPEF=build/signoff/gavdos_dfr_$(FIX)/parasitics
