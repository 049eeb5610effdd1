RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300
BUILD ?= ../build/murphi

MODELS := bank_messages bank_pipeline
DEPTHS := 1 2
RUNS := $(foreach m,$(MODELS),$(foreach d,$(DEPTHS),$(BUILD)/$(m)_wb$(d).log))

.PHONY: model clean
.DELETE_ON_ERROR:
.SECONDARY:

model: $(RUNS)
	@grep -H -E "states, .* rules fired" $(RUNS)

# the write buffer depth is set by rewriting the constant, since rumur has no -D
$(BUILD)/%.m: $(MODELS:=.m)
	@mkdir -p $(BUILD)
	sed "s/^  WB_DEPTH: 1;/  WB_DEPTH: $(lastword $(subst _wb, ,$*));/" $(firstword $(subst _wb, ,$*)).m > $@
	grep -q "^  WB_DEPTH: $(lastword $(subst _wb, ,$*));" $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# a time-out or any reported error fails the run
$(BUILD)/%.log: $(BUILD)/%.bin
	timeout $(TIME_LIMIT) $< > $@.tmp 2>&1 || { tail -60 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@

clean:
	rm -rf $(BUILD)
