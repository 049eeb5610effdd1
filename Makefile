SIGNOFF_CONFIG := signoff/gavdos_dfr.toml
NUM_CORES ?= 8
export NUM_CORES

.PHONY: all bench mutants coverage model ci signoff clean

all: place

-include flow/Makefile.inc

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

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES)

clean:
	rm -rf build/orfs build/signoff
