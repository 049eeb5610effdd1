FIX_DIR ?= eco/$(FIX)
FIX_EDIT ?= cells
FIX_SPARE_DISTANCE ?= 250
FIX_TOP_LAYER ?= Metal5
-include $(FIX_DIR)/settings.mk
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

.PHONY: fix-src fix-synth fix-plan fix-edit fix-final fix-gds fix-views fix-views-spef-check fix-masks fix-crosstalk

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

$(FIX_BUILD)/plan.txt: $(FIX_BUILD)/cones.txt $(FIX_START) eco/compare.tcl $(FIX_TOOLS) \
  $(wildcard $(FIX_DIR)/settings.mk)
	ECO_START=$(FIX_START) ECO_CONES=$< ECO_NAME=$(FIX) ECO_PLAN=$@ ECO_REPORT=$(FIX_BUILD)/plan.rpt \
	  ECO_TARGET=$(FIX_EDIT) \
	  $(FIX_OPENROAD) -log $(FIX_BUILD)/compare.log eco/compare.tcl
	cat $(FIX_BUILD)/plan.rpt

# edit, written as the variant's filled database for the flow's final stage
# FIX_EDIT = cells places new cells in filler sites (eco/edit.tcl); spares makes
# them from the start database's spare cells in the metal layers alone
# (eco/spares.tcl), whose routing may take a second try (see there).
fix-edit: $(FIX_RESULTS)/6_1_fill.odb

ifeq ($(FIX_EDIT),spares)
$(FIX_RESULTS)/6_1_fill.odb: $(FIX_BUILD)/plan.txt eco/spares.tcl eco/route_check.tcl eco/patches.tcl eco/cones.tcl \
  $(wildcard $(FIX_DIR)/settings.mk)
	mkdir -p $(FIX_LOGS)
	rm -f $(FIX_BUILD)/release.txt $(FIX_BUILD)/crossed.txt $(FIX_BUILD)/routed.txt
	set -e; for try in 1 2 3 4; do \
	  iterations=64; [ $$try = 1 ] && iterations=16; \
	  if ECO_START=$(FIX_START) ECO_PLAN=$< ECO_OUT=$@.tmp.odb ECO_THREADS=$(NUM_CORES) \
	    ECO_DRC=$(FIX_LOGS)/spares_drc.rpt ECO_MAP=$(FIX_BUILD)/spares.rpt \
	    ECO_SPARE_DISTANCE=$(FIX_SPARE_DISTANCE) ECO_TOP_LAYER=$(FIX_TOP_LAYER) \
	    ECO_ROUTE_ITERATIONS=$$iterations ECO_RELEASE=$(FIX_BUILD)/release.txt \
	    ECO_CROSSED=$(FIX_BUILD)/crossed.txt ECO_ROUTED=$(FIX_BUILD)/routed.txt \
	    $(FIX_OPENROAD) -log $(FIX_LOGS)/spares_$$try.log eco/spares.tcl && \
	    ECO_OUT=$@.tmp.odb ECO_ROUTED=$(FIX_BUILD)/routed.txt ECO_CHECK=$(FIX_LOGS)/route_check_$$try.rpt \
	    ECO_CROSSED=$(FIX_BUILD)/crossed.txt \
	    $(FIX_OPENROAD) -log $(FIX_LOGS)/route_check_$$try.log eco/route_check.tcl; then break; fi; \
	  [ $$try != 4 ] || exit 1; \
	  if [ -f $(FIX_BUILD)/crossed.txt ]; then \
	    cat $(FIX_BUILD)/crossed.txt >> $(FIX_BUILD)/release.txt; rm $(FIX_BUILD)/crossed.txt; \
	  elif [ $$try != 1 ]; then exit 1; fi; \
	done
	cp $(FIX_START_SDC) $(FIX_RESULTS)/6_1_fill.sdc
	cp $(FIX_START_SDC) $(FIX_RESULTS)/5_route.sdc
	mv $@.tmp.odb $@
	cat $(FIX_BUILD)/spares.rpt
else
$(FIX_RESULTS)/6_1_fill.odb: $(FIX_BUILD)/plan.txt eco/edit.tcl
	mkdir -p $(FIX_LOGS)
	ECO_START=$(FIX_START) ECO_PLAN=$< ECO_OUT=$@.tmp.odb ECO_THREADS=$(NUM_CORES) \
	  ECO_DRC=$(FIX_LOGS)/edit_drc.rpt \
	  $(FIX_OPENROAD) -log $(FIX_LOGS)/edit.log eco/edit.tcl
	cp $(FIX_START_SDC) $(FIX_RESULTS)/6_1_fill.sdc
	cp $(FIX_START_SDC) $(FIX_RESULTS)/5_route.sdc
	mv $@.tmp.odb $@
endif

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

# changed masks: every signal wire shape of both databases compared, by layer
fix-masks:
	mkdir -p $(FIX_BUILD)
	ECO_DATABASE=$(FIX_START) ECO_WIRES=$(FIX_BUILD)/wires_start.txt \
	  openroad -no_init -exit -log $(FIX_BUILD)/wires_start.log eco/wires.tcl
	ECO_DATABASE=$(FIX_RESULTS)/6_final.odb ECO_WIRES=$(FIX_BUILD)/wires_fix.txt \
	  openroad -no_init -exit -log $(FIX_BUILD)/wires_fix.log eco/wires.tcl
	LC_ALL=C sort -o $(FIX_BUILD)/wires_start.txt $(FIX_BUILD)/wires_start.txt
	LC_ALL=C sort -o $(FIX_BUILD)/wires_fix.txt $(FIX_BUILD)/wires_fix.txt
	tclsh eco/masks.tcl $(FIX_BUILD)/wires_start.txt $(FIX_BUILD)/wires_fix.txt > $(FIX_BUILD)/masks.txt
	cat $(FIX_BUILD)/masks.txt

# crosstalk bound: the coupling on the changed nets doubled (neighbours switching the other
# way) and taken away (switching with them), in every mode at both corners, from the
# extraction that the repair rounds use, with the wire capacitance that each corner reads
FIX_CROSSTALK = $(FIX_BUILD)/crosstalk

fix-crosstalk:
	rm -rf $(FIX_CROSSTALK)
	mkdir -p $(FIX_CROSSTALK)
	EXTRACT_ODB=$(FIX_RESULTS)/6_final.odb EXTRACT_SPEF=$(FIX_CROSSTALK)/extracted.spef \
	  openroad -no_init -threads 4 -exit -log $(FIX_CROSSTALK)/extract.log flow/scripts/eco_extract.tcl
	set -e; for corner in slow fast; do \
	  wire_cap=1.12; [ $$corner = slow ] || wire_cap=0.88; \
	  python3 eco/coupling.py --spef $(FIX_CROSSTALK)/extracted.spef --changed $(FIX_BUILD)/routed.txt \
	    --c-unit $$wire_cap --neighbours $(FIX_CROSSTALK)/$${corner}_neighbours.txt \
	    --factor 1 --out $(FIX_CROSSTALK)/$${corner}_nominal.spef \
	    --factor 2 --out $(FIX_CROSSTALK)/$${corner}_opposite.spef \
	    --factor 0 --out $(FIX_CROSSTALK)/$${corner}_together.spef; \
	done
	status=0; for corner in slow fast; do for mode in func shift capture; do \
	  ECO_DATABASE=$(FIX_RESULTS)/6_final.odb ECO_LIB_DIR=$(ORFS_WORK)/lib ECO_CORNER=$$corner ECO_MODE=$$mode \
	    ECO_NEIGHBOURS=$(FIX_CROSSTALK)/$${corner}_neighbours.txt ECO_REPORT=$(FIX_CROSSTALK)/$${mode}_$$corner.rpt \
	    ECO_SPEF_NOMINAL=$(FIX_CROSSTALK)/$${corner}_nominal.spef \
	    ECO_SPEF_OPPOSITE=$(FIX_CROSSTALK)/$${corner}_opposite.spef \
	    ECO_SPEF_TOGETHER=$(FIX_CROSSTALK)/$${corner}_together.spef \
	    openroad -no_init -threads 4 -exit -log $(FIX_CROSSTALK)/$${mode}_$$corner.log eco/crosstalk.tcl || status=1; \
	  cat $(FIX_CROSSTALK)/$${mode}_$$corner.rpt || status=1; \
	done; done; exit $$status
