SIGNOFF_CONFIG := signoff/gavdos_dfr.toml
NUM_CORES ?= 8
export NUM_CORES

.PHONY: all bench mutants coverage model ci signoff clean

all: place

-include flow/Makefile.inc
include scripts/measure.mk
include scripts/docs.mk
include scripts/reports.mk
include scripts/views.mk
include eco/fix.mk

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench -j $(NUM_CORES)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants -j $(NUM_CORES)

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage -j $(NUM_CORES)

model:
	$(MAKE) -C murphi

ci:
	scripts/ci.sh

signoff: gds
	scripts/signoff.sh

clean:
	rm -rf build/orfs build/signoff

# scan
ORFS_WORK ?= $(CURDIR)/build/orfs

.PHONY: chain_check scan_description shift_sim

chain_check: place
	ORFS_WORK=$(ORFS_WORK) openroad -no_init -threads 4 -exit scripts/check_chains.tcl

scan_description: place
	ORFS_WORK=$(ORFS_WORK) openroad -no_init -threads 4 -exit scripts/scan_description.tcl

shift_sim: scan_description
	ORFS_WORK=$(ORFS_WORK) scripts/shift_sim/run.sh
