# ============================================================================
# Makefile
# Build, flow and check targets of icicle_hrr
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME   ?= /opt/orfs/flow
NUM_CORES   := 8
REVISION    ?= icicle_hrr_a
BUILD       := build/$(REVISION)
RESULTS     := $(BUILD)/results/asap7/icicle_hrr/base
LOGS        := $(BUILD)/logs
RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The platform sets DONT_USE_CELLS itself, so the whole list is given here.
# DFFHQx4 has no scan twin, and the scan swap needs DFFHQN flops.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export FLOW_HOME BUILD RESULTS REVISION
export DONT_USE_CELLS  := $(DONT_USE)
export SDC_FILE        := constraints/func.sdc
export QT_QPA_PLATFORM := offscreen

ORFS        := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_ROOT=$(CURDIR) \
               WORK_HOME=$(CURDIR)/$(BUILD) NUM_CORES=$(NUM_CORES) \
               RTL_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(DONT_USE)"
OPENROAD    := /usr/bin/time -f '%C: %e s' openroad -no_init -exit -threads $(NUM_CORES)

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its committed inputs changes, not their
# dates, so a fresh checkout rebuilds once and an edit back and forth does too.
STAGE_SCRIPTS    := flow/scripts/setup.tcl Makefile
INPUTS_synth     := $(RTL_FILES) constraints/func.sdc flow/config.mk Makefile
INPUTS_scan      := $(STAGE_SCRIPTS) flow/scripts/scan_swap.tcl
INPUTS_floorplan := $(STAGE_SCRIPTS) flow/scripts/floorplan.tcl
INPUTS_pdn       := $(STAGE_SCRIPTS) flow/scripts/pdn.tcl
INPUTS_place     := $(STAGE_SCRIPTS) flow/scripts/place.tcl constraints/func.sdc

INPUTS_stitch    := $(STAGE_SCRIPTS) flow/scripts/scan_stitch.tcl constraints/func.sdc
INPUTS_cts       := $(STAGE_SCRIPTS) flow/scripts/cts.tcl constraints/func.sdc
INPUTS_route     := $(STAGE_SCRIPTS) flow/scripts/route.tcl constraints/func.sdc
INPUTS_finish    := $(STAGE_SCRIPTS) flow/scripts/finish.tcl constraints/func.sdc

$(BUILD)/stamps/%: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Flow through global placement
# ----------------------------------------------------------------------------

.PHONY: synth scan floorplan pdn place

synth: $(RESULTS)/1_2_yosys.v
scan: $(BUILD)/1_scan.odb
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb

$(RESULTS)/1_2_yosys.v: $(BUILD)/stamps/synth
	$(ORFS) clean_synth
	$(ORFS) synth

$(BUILD)/1_scan.odb: $(RESULTS)/1_2_yosys.v $(BUILD)/stamps/scan
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/scripts/scan_swap.tcl 2>&1 | tee $(LOGS)/1_scan.log

$(BUILD)/2_floorplan.odb: $(BUILD)/1_scan.odb $(BUILD)/stamps/floorplan
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(BUILD)/stamps/pdn
	$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

$(BUILD)/4_place.odb: $(BUILD)/3_pdn.odb $(BUILD)/stamps/place
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(LOGS)/4_place.log

# ----------------------------------------------------------------------------
# Scan stitching, clock tree, routing and streaming
# ----------------------------------------------------------------------------

.PHONY: stitch cts route finish

stitch: $(BUILD)/5_scan.odb
cts: $(BUILD)/6_cts.odb
route: $(BUILD)/7_route.odb
finish: $(BUILD)/final/final.gds

$(BUILD)/5_scan.odb: $(BUILD)/4_place.odb $(BUILD)/stamps/stitch
	$(OPENROAD) flow/scripts/scan_stitch.tcl 2>&1 | tee $(LOGS)/5_scan.log

$(BUILD)/6_cts.odb: $(BUILD)/5_scan.odb $(BUILD)/stamps/cts
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(LOGS)/6_cts.log

$(BUILD)/7_route.odb: $(BUILD)/6_cts.odb $(BUILD)/stamps/route
	$(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(LOGS)/7_route.log

$(BUILD)/final/final.gds: $(BUILD)/7_route.odb $(BUILD)/stamps/finish
	$(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(LOGS)/8_finish.log

# Cells by unit come from a separate hierarchical synthesis, since the flow's
# own netlist is flat.
.PHONY: synth-units
synth-units:
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth
	awk -f scripts/synth_units.awk $(BUILD)/reports/asap7/icicle_hrr/units/synth_stat.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: early check-floorplan check-floorplan-selftest

early: $(BUILD)/4_place.odb
	signoff run signoff/$(REVISION).toml --early $< --out $(BUILD)/early -j $(NUM_CORES)

check-floorplan: $(BUILD)/4_place.odb
	DATABASE=$< $(OPENROAD) scripts/check_floorplan.tcl

# A copy of the placed database with one macro turned R180 must fail the
# check, and on that macro's orientation.
check-floorplan-selftest: $(BUILD)/4_place.odb
	DATABASE=$< COPY=$(BUILD)/selftest.odb $(OPENROAD) scripts/rotate_macro.tcl
	DATABASE=$(BUILD)/selftest.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(LOGS)/check_floorplan_selftest.log 2>&1; \
	status=$$?; \
	grep '^FAIL .*orientation R180' $(LOGS)/check_floorplan_selftest.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL .*orientation R180' $(LOGS)/check_floorplan_selftest.log; then \
	  echo "check_floorplan did not reject the rotated macro"; exit 1; \
	fi; \
	echo "check_floorplan rejected the rotated macro as expected"

# ----------------------------------------------------------------------------
# Models, bench and CI
# ----------------------------------------------------------------------------

.PHONY: model bench ci

model:
	$(MAKE) -C model

# Sign-off checks that need only the sources, each with its own out folder.
bench:
	signoff run signoff/icicle_hrr_a.toml --only lock,design,bench,mutants \
	  --out build/signoff_bench -j $(NUM_CORES)

ci:
	$(MAKE) bench
	$(MAKE) synth
	$(MAKE) scan
	$(MAKE) floorplan
	$(MAKE) pdn
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-selftest
