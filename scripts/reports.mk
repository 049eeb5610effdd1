REPORTS_SIGNOFF ?= build/signoff/gavdos_dfr
REPORTS_MEASURE ?= build/measure
REPORTS_FINAL ?= build/orfs/results/ihp-sg13g2/gavdos_dfr/eco
REPORTS_ROUTED ?= $(REPORTS_FINAL)/../base/5_route.odb
REPORTS_OUT ?= build/reports
REPORTS_EXCERPTS ?=
REPORTS_RUN ?=
REPORTS_THREADS ?= 3
REPORTS_PYTHON ?= $(PYTHON_EXE)

.PHONY: reports

# reads what sign-off and the measurements wrote, and never starts either of them
reports:
	@test -n "$(REPORTS_PYTHON)" || { echo "reports: FAIL, no Python with KLayout (PYTHON_EXE or REPORTS_PYTHON)"; exit 1; }
	mkdir -p $(REPORTS_OUT)
	rm -f $(REPORTS_OUT)/hold_cells.tsv
	REPORTS_FINAL=$(REPORTS_FINAL) REPORTS_ROUTED=$(REPORTS_ROUTED) REPORTS_OUT=$(REPORTS_OUT) \
	  openroad -no_init -threads $(REPORTS_THREADS) -exit -log $(REPORTS_OUT)/hold_cells.log \
	  scripts/reports/hold_cells.tcl
	$(REPORTS_PYTHON) scripts/reports/build.py --signoff $(REPORTS_SIGNOFF) --measure $(REPORTS_MEASURE) \
	  --final $(REPORTS_FINAL) --out $(REPORTS_OUT) \
	  $(if $(REPORTS_EXCERPTS),--excerpts $(REPORTS_EXCERPTS) --run "$(REPORTS_RUN)")
