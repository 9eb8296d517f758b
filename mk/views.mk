# ============================================================================
# views.mk
# Hand-off views of one revision
# ============================================================================

VIEWS          := $(BUILD)/views
VIEW_CORNERS   := SS TT FF
VIEW_MODES     := func shift
VIEW_FILES     := $(VIEWS)/$(REVISION).gds $(VIEWS)/$(REVISION).lef $(VIEWS)/$(REVISION).v \
                  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(REVISION)_$(corner).lib $(VIEWS)/$(REVISION)_$(corner).spef) \
                  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(REVISION)_$(mode).sdc)

# The views of one revision are written with one thread a session, so that
# the three corners can run side by side within make's job count.
VIEW_OPENROAD  := NUM_CORES=1 VIEWS=$(VIEWS) /usr/bin/time -f '%C: %e s' openroad -no_init -exit -threads 1

.PHONY: views views-commit check-abstract check-abstract-selftest

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Layout, abstract and netlist
# ----------------------------------------------------------------------------

$(VIEWS)/$(REVISION).gds: $(FINAL)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(REVISION).lef $(VIEWS)/$(REVISION).v &: $(FINAL)/final.gds flow/scripts/hand_off.tcl
	@mkdir -p $(@D) $(LOGS)
	$(VIEW_OPENROAD) flow/scripts/hand_off.tcl 2>&1 | tee $(LOGS)/views_hand_off.log

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every arc,
# so the models are written from the functional SDC with the driving cell
# on every input but the clocks. The edit must hit exactly one line.
$(VIEWS)/model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $< > $@
	@test "$$(grep -c -- '\[all_inputs -no_clocks\]$$' $@)" = 1 || \
	  { echo "FAIL $@: the clock ports' driving cell was not taken out of $<"; rm -f $@; exit 1; }

$(VIEWS)/$(REVISION)_%.lib: $(FINAL)/final.gds $(VIEWS)/model.sdc flow/scripts/timing_model.tcl
	@mkdir -p $(LOGS)
	CORNER=$* MODEL_SDC=$(VIEWS)/model.sdc $(VIEW_OPENROAD) flow/scripts/timing_model.tcl \
	  2>&1 | tee $(LOGS)/views_model_$*.log

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# ASAP7 ships one set of extraction rules, so the finish stage's one
# extraction serves every corner.
$(VIEWS)/$(REVISION)_%.spef: $(FINAL)/final.gds
	@mkdir -p $(@D)
	cp $(FINAL)/final.spef $@

$(VIEWS)/$(REVISION)_%.sdc: $(FINAL)/final.gds constraints/%.sdc flow/scripts/mode_sdc.tcl
	@mkdir -p $(@D) $(LOGS)
	MODE=$* $(VIEW_OPENROAD) flow/scripts/mode_sdc.tcl 2>&1 | tee $(LOGS)/views_sdc_$*.log

# ----------------------------------------------------------------------------
# Committed copies
# ----------------------------------------------------------------------------

# The abstract and the timing models are committed in views/, and sign-off
# compares them with the ones just built ([[rebuilt]]).
views-commit: $(VIEWS)/$(REVISION).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(REVISION)_$(corner).lib)
	@mkdir -p views
	cp $^ views/

signoff: $(VIEW_FILES)
signoff-scripts: check-abstract check-abstract-selftest

# ----------------------------------------------------------------------------
# Abstract check
# ----------------------------------------------------------------------------

check-abstract: $(VIEWS)/$(REVISION).lef
	DATABASE=$(FINAL)/final.odb ABSTRACT=$< $(OPENROAD) scripts/check_abstract.tcl 2>&1 | \
	  tee $(LOGS)/check_abstract.log

# A copy of the abstract with ing_valid[0] moved one track north and the
# first M3 obstruction dropped must fail on both.
ABSTRACT_FAULT := $(VIEWS)/selftest.lef

check-abstract-selftest: $(VIEWS)/$(REVISION).lef
	awk -v pin='ing_valid[0]' ' \
	  $$1 == "PIN" && $$2 == pin { inside = 1 } \
	  inside && $$1 == "RECT" && !moved { $$3 += 0.048; $$5 += 0.048; moved = 1 } \
	  $$1 == "END" && $$2 == pin { inside = 0 } \
	  $$1 == "OBS" { obstructions = 1 } \
	  obstructions && $$1 == "LAYER" { metal3 = ($$2 == "M3") } \
	  metal3 && $$1 == "RECT" { metal3 = 0; next } \
	  { print }' $< > $(ABSTRACT_FAULT)
	DATABASE=$(FINAL)/final.odb ABSTRACT=$(ABSTRACT_FAULT) $(OPENROAD) scripts/check_abstract.tcl \
	  > $(LOGS)/check_abstract_selftest.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|      )' $(LOGS)/check_abstract_selftest.log; \
	if [ $$status -eq 0 ] || ! grep -qF 'ing_valid[0] is at' $(LOGS)/check_abstract_selftest.log || \
	   ! grep -q '^FAIL  M3 obstructions' $(LOGS)/check_abstract_selftest.log; then \
	  echo "check_abstract did not reject $(ABSTRACT_FAULT)"; exit 1; \
	fi; \
	echo "check_abstract rejected the moved pin and the open M3 as expected"
