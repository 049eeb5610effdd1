# functional ECO realign (release 1.1) on release 1.0's routed database
# Release 1.0's RTL, bench, flow and scripts stay as they are.  The ECO's RTL,
# model, bench and the two simulation benches that read the ID are the patches
# here, applied to a copy under build/realign.

REALIGN_DIR = eco/realign
REALIGN_BUILD = build/realign
REALIGN_SRC = $(REALIGN_BUILD)/src
REALIGN_PATCHES = $(REALIGN_DIR)/rtl.patch $(REALIGN_DIR)/model.patch $(REALIGN_DIR)/bench.patch \
  $(REALIGN_DIR)/scripts.patch

.PHONY: realign-src

# patched copy
# design.json of the copy names the patched sources, the rest is release 1.0's
realign-src: $(REALIGN_SRC)/design.json

$(REALIGN_SRC)/design.json: design.json $(REALIGN_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv) \
  $(wildcard scripts/*/*)
	rm -rf $(REALIGN_SRC)
	mkdir -p $(REALIGN_SRC)
	cp -r rtl model tb scripts $(REALIGN_SRC)/
	set -e; for patch in $(REALIGN_PATCHES); do \
	  patch -d $(REALIGN_SRC) -p1 --no-backup-if-mismatch --forward --batch < $$patch; \
	done
	sed -e 's|"rtl/|"$(REALIGN_SRC)/rtl/|' -e 's|"model/|"$(REALIGN_SRC)/model/|' \
	    -e 's|"tb/|"$(REALIGN_SRC)/tb/|' design.json > $@.tmp
	mv $@.tmp $@

# resynthesis of the patched RTL
# The same flow settings as release 1.0, in the flow variant realign, on a copy
# of the RTL with the RTL patch alone, so that a change of the bench leaves the
# layout alone.
REALIGN_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/gavdos_dfr/realign
REALIGN_LOGS = $(ORFS_WORK)/logs/ihp-sg13g2/gavdos_dfr/realign
REALIGN_ORFS = $(ORFS) FLOW_VARIANT=realign

.PHONY: realign-synth

realign-synth: $(REALIGN_RESULTS)/1_2_yosys.v

$(REALIGN_RESULTS)/1_2_yosys.v: $(REALIGN_DIR)/rtl.patch $(wildcard rtl/*.sv)
	rm -rf $(REALIGN_BUILD)/rtl
	mkdir -p $(REALIGN_BUILD)
	cp -r rtl $(REALIGN_BUILD)/rtl
	patch -d $(REALIGN_BUILD) -p1 --no-backup-if-mismatch --forward --batch < $(REALIGN_DIR)/rtl.patch
	$(REALIGN_ORFS) VERILOG_FILES="$$(ls $(abspath $(REALIGN_BUILD))/rtl/*.sv | sort | tr '\n' ' ')" synth

# the patch: cones of the patched modules' registers in the resynthesized
# netlist, compared with release 1.0's final database
REALIGN_START = $(ECO_RESULTS)/6_final.odb
REALIGN_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
REALIGN_LIBS = $(REALIGN_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(REALIGN_PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(ORFS_WORK)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
REALIGN_OPENROAD = env REALIGN_LIBS="$(REALIGN_LIBS)" openroad -no_init -threads $(NUM_CORES) -exit
REALIGN_SCRIPTS = $(REALIGN_DIR)/cones.tcl $(REALIGN_DIR)/modules.tcl

.PHONY: realign-plan realign realign-final realign-gds

realign-plan: $(REALIGN_BUILD)/plan.txt

$(REALIGN_BUILD)/cones.txt: $(REALIGN_RESULTS)/1_2_yosys.v $(REALIGN_DIR)/dump_cones.tcl $(REALIGN_SCRIPTS)
	REALIGN_NETLIST=$(REALIGN_RESULTS)/1_synth.odb REALIGN_CONES=$@ \
	  $(REALIGN_OPENROAD) -log $(REALIGN_BUILD)/dump_cones.log $(REALIGN_DIR)/dump_cones.tcl

$(REALIGN_BUILD)/plan.txt: $(REALIGN_BUILD)/cones.txt $(REALIGN_START) $(REALIGN_DIR)/compare.tcl $(REALIGN_SCRIPTS)
	REALIGN_START=$(REALIGN_START) REALIGN_CONES=$< REALIGN_PLAN=$@ REALIGN_REPORT=$(REALIGN_BUILD)/plan.rpt \
	  $(REALIGN_OPENROAD) -log $(REALIGN_BUILD)/compare.log $(REALIGN_DIR)/compare.tcl
	cat $(REALIGN_BUILD)/plan.rpt

# the edit on release 1.0's final database, written as the variant's filled
# database with release 1.0's constraints, for the flow's final stage
realign: $(REALIGN_RESULTS)/6_1_fill.odb

$(REALIGN_RESULTS)/6_1_fill.odb: $(REALIGN_BUILD)/plan.txt $(REALIGN_DIR)/edit.tcl
	mkdir -p $(REALIGN_LOGS)
	REALIGN_START=$(REALIGN_START) REALIGN_PLAN=$< REALIGN_OUT=$@.tmp.odb REALIGN_THREADS=$(NUM_CORES) \
	  REALIGN_DRC=$(REALIGN_LOGS)/edit_drc.rpt \
	  $(REALIGN_OPENROAD) -log $(REALIGN_LOGS)/edit.log $(REALIGN_DIR)/edit.tcl
	cp $(ECO_RESULTS)/6_final.sdc $(REALIGN_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(REALIGN_RESULTS)/5_route.sdc
	mv $@.tmp.odb $@

realign-final: $(REALIGN_RESULTS)/6_final.odb

$(REALIGN_RESULTS)/6_final.odb: $(REALIGN_RESULTS)/6_1_fill.odb
	$(REALIGN_ORFS) do-6_final.sdc do-6_report do-gds

# seal ring and fill, as release 1.0's layout has them
realign-gds: $(REALIGN_RESULTS)/6_final.gds.sealed

$(REALIGN_RESULTS)/6_final.gds.sealed: $(REALIGN_RESULTS)/6_final.odb $(FLOW_DIR)/scripts/seal_fill.py
	rm -f $@
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r $(FLOW_DIR)/scripts/seal_fill.py -rd def=$(REALIGN_RESULTS)/6_final.def \
	  -rd input=$(REALIGN_RESULTS)/6_1_merged.gds \
	  -rd output=$(REALIGN_RESULTS)/6_final.gds
	touch $@

# make signoff builds release 1.0 first, then the ECO on its final database
signoff: realign-src realign-gds

# release 1.1's views, each read back once, beside release 1.0's; make views
# builds both
.PHONY: realign-views realign-views-spef-check

ifeq ($(VIEWS_OUT),build/views)
views: realign-views
endif

realign-views:
	$(MAKE) views VIEWS_FINAL=$(REALIGN_RESULTS) VIEWS_OUT=build/views/realign

realign-views-spef-check:
	$(MAKE) views-spef-check VIEWS_FINAL=$(REALIGN_RESULTS) VIEWS_OUT=build/views/realign \
	  VIEWS_SIGNOFF_SPEF=build/signoff/gavdos_dfr_realign/parasitics
