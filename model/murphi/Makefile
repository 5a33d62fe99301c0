# Murphi models of the resequencer, checked with rumur
BUILD ?= ../../build/murphi
THREADS ?= 2
LIMIT ?= 300

MODELS := reseq_message reseq_pipeline

.PHONY: all $(MODELS)
.SECONDARY:

all: $(MODELS)

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --value-type int32_t --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run that errs, finds no verdict or passes the time limit fails.
$(MODELS): %: $(BUILD)/%
	timeout $(LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { tail -40 $(BUILD)/$@.log; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log
	grep -A2 "State Space Explored" $(BUILD)/$@.log

$(BUILD):
	mkdir -p $@
