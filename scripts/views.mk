VIEWS_FINAL ?= build/orfs/results/ihp-sg13g2/gavdos_dfr/eco
VIEWS_OUT ?= build/views
VIEWS_THREADS ?= 3
VIEWS_ODB = $(VIEWS_FINAL)/6_final.odb
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STA = sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# corners
# Standard cells and the SRAM come from the platform, the pads from the kit as
# signoff/gavdos_dfr.toml names them.  The SRAM views give A_DOUT a
# max_capacitance in farads, so the views read a copy with 0.064 pF, as the flow
# and sign-off do.
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_IO_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
VIEWS_SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
VIEWS_SRAM_LIB = $(VIEWS_OUT)/work/lib
VIEWS_LIBS_slow_1p08V_125C = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(VIEWS_IO_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib $(VIEWS_SRAM_LIB)/$(VIEWS_SRAM)_slow_1p08V_125C.lib
VIEWS_LIBS_typ_1p20V_25C = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(VIEWS_IO_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib $(VIEWS_SRAM_LIB)/$(VIEWS_SRAM)_typ_1p20V_25C.lib
VIEWS_LIBS_fast_1p32V_m40C = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(VIEWS_IO_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(VIEWS_SRAM_LIB)/$(VIEWS_SRAM)_fast_1p32V_m55C.lib
VIEWS_SRAM_LIBS = $(addprefix $(VIEWS_SRAM_LIB)/$(VIEWS_SRAM)_,slow_1p08V_125C.lib typ_1p20V_25C.lib fast_1p32V_m55C.lib)
# wire capacitance against the typical extraction, as sign-off scales it
VIEWS_CAP_slow_1p08V_125C = 1.12
VIEWS_CAP_fast_1p32V_m40C = 0.88

VIEWS_MODES = func shift capture

VIEWS_GDS = $(VIEWS_OUT)/gavdos_dfr.gds
VIEWS_NETLISTS = $(VIEWS_OUT)/gavdos_dfr.v $(VIEWS_OUT)/gavdos_dfr.pg.v
VIEWS_LEF = $(VIEWS_OUT)/gavdos_dfr.lef
VIEWS_TYP_SPEF = $(VIEWS_OUT)/gavdos_dfr_typ_1p20V_25C.spef
VIEWS_SCALED_SPEFS = $(VIEWS_OUT)/gavdos_dfr_slow_1p08V_125C.spef $(VIEWS_OUT)/gavdos_dfr_fast_1p32V_m40C.spef
VIEWS_SPEFS = $(VIEWS_TYP_SPEF) $(VIEWS_SCALED_SPEFS)
VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/gavdos_dfr_$(mode).sdc)
VIEWS_MODELS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/gavdos_dfr_$(corner).lib)

# readbacks
# plain.CORNER.MODE reads the netlist without supplies, pg.CORNER.MODE the other
VIEWS_STA_READBACKS = $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),plain.$(corner).$(mode))) \
  pg.slow_1p08V_125C.func
VIEWS_READBACKS = $(VIEWS_OUT)/logs/readback_gds.log $(VIEWS_OUT)/logs/readback_lef.log \
  $(foreach run,$(VIEWS_STA_READBACKS),$(VIEWS_OUT)/logs/readback_$(run).log) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/logs/readback_model_$(corner).log)
# a readback passes with its own passed line and no warning or error from the tool
VIEWS_PASSED = grep -q '^readback: .*passed$$' $@.tmp && ! grep -E '^(Warning|Error|\[WARNING|\[ERROR)' $@.tmp && mv $@.tmp $@

.PHONY: views views-inputs views-spef-check

views: views-inputs $(VIEWS_OUT)/readback.log

# The views never run the flow.  The layout must be the one that make gds
# sealed and filled: the flow's own gds step writes the unfilled layout over it.
views-inputs:
	@for file in $(VIEWS_ODB) $(VIEWS_FINAL)/6_final.gds; do \
	  test -s $$file || { echo "views: $$file is missing, run make gds first"; exit 1; }; \
	done
	@test -f $(VIEWS_FINAL)/6_final.gds.sealed || \
	  { echo "views: $(VIEWS_FINAL)/6_final.gds has no seal ring and fill, run make gds"; exit 1; }
	@test ! $(VIEWS_FINAL)/6_final.gds -nt $(VIEWS_FINAL)/6_final.gds.sealed || \
	  { echo "views: $(VIEWS_FINAL)/6_final.gds is newer than its seal ring and fill, run make gds"; exit 1; }

$(VIEWS_SRAM_LIBS): $(VIEWS_SRAM_LIB)/%.lib: $(VIEWS_PLATFORM)/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@.tmp
	! grep -q '6.4e-14' $@.tmp
	mv $@.tmp $@

# layout
$(VIEWS_GDS): $(VIEWS_FINAL)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# netlists
$(VIEWS_NETLISTS) &: $(VIEWS_ODB) scripts/views/netlist.tcl
	mkdir -p $(VIEWS_OUT)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST=$(VIEWS_OUT)/gavdos_dfr.v VIEWS_PG_NETLIST=$(VIEWS_OUT)/gavdos_dfr.pg.v \
	  $(VIEWS_OPENROAD) -log $(VIEWS_OUT)/logs/netlist.log scripts/views/netlist.tcl > /dev/null

# abstract
$(VIEWS_LEF): $(VIEWS_ODB) scripts/views/abstract.tcl
	mkdir -p $(VIEWS_OUT)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUTPUT=$@.tmp $(VIEWS_OPENROAD) -log $(VIEWS_OUT)/logs/abstract.log \
	  scripts/views/abstract.tcl > /dev/null
	mv $@.tmp $@

# parasitics
$(VIEWS_TYP_SPEF): $(VIEWS_ODB) flow/scripts/eco_extract.tcl
	mkdir -p $(VIEWS_OUT)/logs
	EXTRACT_ODB=$(VIEWS_ODB) EXTRACT_SPEF=$@.tmp $(VIEWS_OPENROAD) -log $(VIEWS_OUT)/logs/extract.log \
	  flow/scripts/eco_extract.tcl > /dev/null
	mv $@.tmp $@

$(VIEWS_SCALED_SPEFS): $(VIEWS_OUT)/gavdos_dfr_%.spef: $(VIEWS_TYP_SPEF)
	test "$$(grep -c '^\*C_UNIT 1 PF$$' $<)" = 1
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEWS_CAP_$*) PF/' $< > $@.tmp
	grep -q '^\*C_UNIT $(VIEWS_CAP_$*) PF$$' $@.tmp
	mv $@.tmp $@

# constraints
$(VIEWS_SDCS): $(VIEWS_OUT)/gavdos_dfr_%.sdc: flow/sdc/%.sdc $(wildcard flow/sdc/*.sdc) $(VIEWS_ODB) \
  scripts/views/sdc.tcl $(VIEWS_SRAM_LIBS)
	mkdir -p $(VIEWS_OUT)/logs
	VIEWS_LIBS="$(VIEWS_LIBS_slow_1p08V_125C)" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$< VIEWS_OUTPUT=$@.tmp \
	  $(VIEWS_OPENROAD) -log $(VIEWS_OUT)/logs/sdc_$*.log scripts/views/sdc.tcl > /dev/null
	mv $@.tmp $@

# timing models
# write_timing_model adds the driving cell of the clock port into every arc,
# so the models' constraints drop set_driving_cell.  They also drop the
# forwarded clock mac_clk, from which the tool writes arcs that start at the
# output itself.  Each model is written in a session with its own corner
# alone: with several corners loaded, the fast model takes the slow corner's
# clock-to-output and hides hold misses at the top.
$(VIEWS_OUT)/work/model_func.sdc: $(VIEWS_OUT)/gavdos_dfr_func.sdc
	mkdir -p $(@D)
	grep -v -e '^set_driving_cell ' -e mac_clk $< > $@.tmp
	! grep -q -e set_driving_cell -e mac_clk $@.tmp
	mv $@.tmp $@

$(VIEWS_MODELS): $(VIEWS_OUT)/gavdos_dfr_%.lib: $(VIEWS_OUT)/gavdos_dfr_%.spef $(VIEWS_OUT)/work/model_func.sdc \
  $(VIEWS_ODB) scripts/views/timing_model.tcl $(VIEWS_SRAM_LIBS)
	VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$< VIEWS_SDC=$(VIEWS_OUT)/work/model_func.sdc \
	  VIEWS_CORNER=$* VIEWS_OUTPUT=$@.tmp \
	  $(VIEWS_OPENROAD) -log $(VIEWS_OUT)/logs/model_$*.log scripts/views/timing_model.tcl > /dev/null
	mv $@.tmp $@

# readbacks
$(VIEWS_OUT)/logs/readback_gds.log: $(VIEWS_GDS) scripts/views/gds_readback.py
	mkdir -p $(@D)
	klayout -b -r scripts/views/gds_readback.py -rd gds=$< -rd top=gavdos_dfr > $@.tmp 2>&1
	$(VIEWS_PASSED)

$(VIEWS_OUT)/logs/readback_lef.log: $(VIEWS_LEF) scripts/views/lef_readback.tcl
	mkdir -p $(@D)
	VIEWS_KIT_LEFS="$(addprefix $(VIEWS_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_io.lef bondpad_70x70.lef)" \
	  VIEWS_LEF=$< $(VIEWS_OPENROAD) scripts/views/lef_readback.tcl > $@.tmp 2>&1
	$(VIEWS_PASSED)

$(VIEWS_OUT)/logs/readback_%.log: $(VIEWS_NETLISTS) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_SRAM_LIBS) \
  scripts/views/netlist_readback.tcl
	VIEWS_NETLIST=$(VIEWS_OUT)/gavdos_dfr$(if $(filter pg.%,$*),.pg).v \
	  VIEWS_CORNER=$(word 2,$(subst ., ,$*)) VIEWS_MODE=$(word 3,$(subst ., ,$*)) \
	  VIEWS_LIBS="$(VIEWS_LIBS_$(word 2,$(subst ., ,$*)))" \
	  VIEWS_SPEF=$(VIEWS_OUT)/gavdos_dfr_$(word 2,$(subst ., ,$*)).spef \
	  VIEWS_SDC=$(VIEWS_OUT)/gavdos_dfr_$(word 3,$(subst ., ,$*)).sdc \
	  $(VIEWS_STA) scripts/views/netlist_readback.tcl > $@.tmp 2>&1
	$(VIEWS_PASSED)

$(VIEWS_OUT)/logs/readback_model_%.log: $(VIEWS_OUT)/gavdos_dfr_%.lib scripts/views/model_readback.tcl
	VIEWS_MODEL=$< VIEWS_WRAPPER=$(VIEWS_OUT)/work/wrapper_$*.v $(VIEWS_STA) scripts/views/model_readback.tcl \
	  > $@.tmp 2>&1
	$(VIEWS_PASSED)

$(VIEWS_OUT)/readback.log: $(VIEWS_READBACKS)
	echo "views of $(VIEWS_FINAL), read back" > $@.tmp
	grep -h '^readback:' $^ >> $@.tmp
	mv $@.tmp $@
	@grep -c ': passed$$' $@ | xargs echo "views: readbacks passed:"

# extraction against sign-off's own, once sign-off has run
VIEWS_SIGNOFF_SPEF ?= build/signoff/gavdos_dfr/parasitics

views-spef-check: $(VIEWS_SPEFS)
	for corner in $(VIEWS_CORNERS); do \
	  scripts/views/spef_compare.py $(VIEWS_OUT)/gavdos_dfr_$$corner.spef $(VIEWS_SIGNOFF_SPEF)/$$corner.spef || exit 1; \
	done
