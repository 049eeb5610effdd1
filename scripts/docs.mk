DOCS_ODB ?= $(or $(ECO_RESULTS),build/orfs/results/ihp-sg13g2/gavdos_dfr/eco)/6_final.odb
DOCS_OUT ?= build/docs
DOCS_THREADS ?= 3
DOCS_CHAINS ?= doc/scan_chains.rst

.PHONY: scan_chains

# the chain list is committed, the description and the full shift order stay in build/docs
# SCAN_RUN names the run in the list, for example SCAN_RUN="run 12b"
scan_chains:
	mkdir -p $(DOCS_OUT)
	SCAN_ODB=$(DOCS_ODB) SCAN_DESCRIPTION=$(DOCS_OUT)/gavdos_dfr.scan.json SCAN_ORDER=$(DOCS_OUT)/scan_order.csv \
	  SCAN_CHAINS=$(DOCS_CHAINS) SCAN_RUN="$(SCAN_RUN)" \
	  openroad -no_init -threads $(DOCS_THREADS) -exit -log $(DOCS_OUT)/scan_chains.log scripts/scan_description.tcl

# the spare cell table for the specification and the map under runs/, from the final database
.PHONY: spare-map

spare-map:
	mkdir -p $(DOCS_OUT)
	CHECK_ODB=$(DOCS_ODB) SPARE_TABLE=doc/spare_cells.rst SPARE_BOXES=$(DOCS_OUT)/spare_boxes.txt \
	  $(if $(SPARE_FIX_MAP),SPARE_FIX_MAP=$(SPARE_FIX_MAP)) \
	  openroad -no_init -threads $(DOCS_THREADS) -exit -log $(DOCS_OUT)/spare_map.log scripts/spare_map.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(DOCS_OUT)/spare_boxes.txt -rd png=runs/spare_cells.png -rd size=700
