# ============================================================================
# Makefile
# Murphi models of the spill ordering protocol
# ============================================================================

RUMUR      ?= rumur
CC         ?= cc
BUILD      ?= ../build/model
THREADS    := 4
TIME_LIMIT := 300
BROKEN     ?= 0

MODELS     := spill_msgs alloc_pipe

.PHONY: all clean $(MODELS)

all: $(MODELS)

# BROKEN=n switches off settled rule n in the copy that is checked, so a
# negative run is expected to stop with an error trace.
$(MODELS): %: %.m
	mkdir -p $(BUILD)
	sed 's/^  BROKEN\( *\): 0;/  BROKEN\1: $(BROKEN);/' $< > $(BUILD)/$*.m
	grep -q '^  BROKEN *: $(BROKEN);' $(BUILD)/$*.m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck \
	  --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 \
	  || { grep -v 'liveness constraints proved' $(BUILD)/$*.log | tail -60; \
	       echo "$*: FAILED (see $(BUILD)/$*.log)"; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1
	@echo "$*: PASSED"

clean:
	rm -rf $(BUILD)
