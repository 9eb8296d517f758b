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
OPENROAD    := /usr/bin/time -f '%C: %e s, %M kB peak' openroad -no_init -exit -threads $(NUM_CORES)

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# A stage reruns when the content of its committed inputs changes, not their
# dates, so a fresh checkout rebuilds once and an edit back and forth does too.
# The Makefile itself is left out, and only the settings that reach the tools
# are written into each stamp, so that a new target reruns nothing.
STAGE_SCRIPTS    := flow/scripts/setup.tcl
INPUTS_synth     := $(RTL_FILES) constraints/func.sdc flow/config.mk
INPUTS_scan      := $(STAGE_SCRIPTS) flow/scripts/scan_swap.tcl
INPUTS_floorplan := $(STAGE_SCRIPTS) flow/scripts/floorplan.tcl
INPUTS_pdn       := $(STAGE_SCRIPTS) flow/scripts/pdn.tcl
INPUTS_place     := $(STAGE_SCRIPTS) flow/scripts/place.tcl constraints/func.sdc

INPUTS_stitch    := $(STAGE_SCRIPTS) flow/scripts/scan_procs.tcl flow/scripts/scan_stitch.tcl constraints/func.sdc
INPUTS_cts       := $(STAGE_SCRIPTS) flow/scripts/sta_procs.tcl flow/scripts/clock_cells.tcl \
                    flow/scripts/scan_procs.tcl flow/scripts/hold_classes.tcl flow/scripts/cts.tcl \
                    constraints/func.sdc
INPUTS_groute    := $(STAGE_SCRIPTS) flow/scripts/sta_procs.tcl flow/scripts/clock_cells.tcl \
                    flow/scripts/hold_classes.tcl flow/scripts/leaf_offsets.tcl flow/scripts/groute.tcl \
                    constraints/func.sdc
INPUTS_route     := $(STAGE_SCRIPTS) flow/scripts/route.tcl flow/scripts/drc_markers.tcl
INPUTS_eco       := $(STAGE_SCRIPTS) flow/scripts/sta_procs.tcl flow/scripts/clock_cells.tcl \
                    flow/scripts/extract.tcl flow/scripts/leaf_offsets.tcl flow/scripts/eco.tcl \
                    constraints/func.sdc
INPUTS_eco_route := $(STAGE_SCRIPTS) flow/scripts/eco_route.tcl flow/scripts/drc_markers.tcl
INPUTS_eco_swap  := $(STAGE_SCRIPTS) flow/scripts/sta_procs.tcl flow/scripts/extract.tcl flow/scripts/eco_swap.tcl \
                    constraints/func.sdc
INPUTS_finish    := $(STAGE_SCRIPTS) flow/scripts/sta_procs.tcl flow/scripts/finish.tcl constraints/func.sdc
SETTINGS         := threads $(NUM_CORES), dont_use $(DONT_USE)
SETTINGS_route    = route threads $(ROUTE_THREADS)
SETTINGS_eco_route = route threads $(ROUTE_THREADS)

$(BUILD)/stamps/%: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*); echo '$(SETTINGS)'$(if $(SETTINGS_$*), '$(SETTINGS_$*)'); } > $@.new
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

.PHONY: stitch cts groute route eco-repair eco eco-swap finish

stitch: $(BUILD)/5_scan.odb
cts: $(BUILD)/6_cts.odb
groute: $(BUILD)/7_groute.odb
route: $(BUILD)/8_route.odb
eco-repair: $(BUILD)/8_eco_placed.odb
eco: $(BUILD)/8_eco.odb
eco-swap: $(BUILD)/8_eco_swap.odb
finish: $(BUILD)/final/final.gds

$(BUILD)/5_scan.odb: $(BUILD)/4_place.odb $(BUILD)/stamps/stitch
	$(OPENROAD) flow/scripts/scan_stitch.tcl 2>&1 | tee $(LOGS)/5_scan.log

$(BUILD)/6_cts.odb: $(BUILD)/5_scan.odb $(BUILD)/stamps/cts
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(LOGS)/6_cts.log

# Each leaf's clock arrival is read at SS and at FF in sessions of one
# corner each, side by side, for the leaf trims of the global route and ECO
# stages (clock_cells.tcl): $(1) database, $(2) its SPEF or nothing for a
# global route, $(3) report and $(4) log, each less its _SS.txt or _FF.txt
# and .log ending.
LEAF_OFFSET = CORNER=$(5) DATABASE=$(1) SPEF=$(2) OUT=$(3)_$(5).txt \
              NUM_CORES=4 /usr/bin/time -f '%C: %e s, %M kB peak' openroad -no_init -exit -threads 4 \
              flow/scripts/leaf_offsets.tcl > $(4)_$(5).log 2>&1
LEAF_OFFSETS = mkdir -p $(BUILD)/reports $(LOGS); \
	$(call LEAF_OFFSET,$(1),$(2),$(3),$(4),SS) & slow=$$!; \
	$(call LEAF_OFFSET,$(1),$(2),$(3),$(4),FF) & fast=$$!; \
	status=0; wait $$slow || status=1; wait $$fast || status=1; \
	tail -n 2 $(4)_SS.log $(4)_FF.log; exit $$status

$(BUILD)/7_groute.odb: $(BUILD)/6_cts.odb $(BUILD)/stamps/groute
	$(call LEAF_OFFSETS,$(BUILD)/6_cts.odb,,$(BUILD)/reports/6_cts_leaves,$(LOGS)/7_leaf_offsets)
	$(OPENROAD) flow/scripts/groute.tcl 2>&1 | tee $(LOGS)/7_groute.log

# Detailed routing runs at 8 threads. At 12 threads run a15's route peaked
# at 47.8 GB and the machine swapped; the router's memory grows with its
# threads. Its result depends on the thread count, which is therefore fixed
# here and in the stamp.
ROUTE_THREADS := 8

# route.tcl saves its database before it counts the router's markers. A
# route that fails only on markers goes on to the ECO stage, which keeps
# clear of the region round each marker; any other failure stops here.
$(BUILD)/8_route.odb: $(BUILD)/7_groute.odb $(BUILD)/stamps/route
	NUM_CORES=$(ROUTE_THREADS) /usr/bin/time -f '%C: %e s, %M kB peak' openroad -no_init -exit -threads $(ROUTE_THREADS) \
	  flow/scripts/route.tcl 2>&1 | tee $(LOGS)/8_route.log || \
	  grep '^ERROR: detailed route left [0-9]* DRC markers' $(LOGS)/8_route.log

# The ECO stage extracts the detailed route in a session of its own, reads
# each leaf's clock arrival on that extraction at SS and FF for its leaf
# trim, then repairs timing and clocks on those parasitics and takes the
# wires off the nets whose pins changed or moved. A new repair empties the
# list of pins on which the ECO route stopped.
#
# eco_route.tcl then routes the whole database, keeping every clean wire.
# Where the detailed router stops with DRT-1231 (a pin without access
# point), the pin that its log names goes into 8_eco_release_pins.txt and
# the route runs again with that pin's net unrouted too, at most five times
# in one make; the list is kept for the next make of the same repair. A
# route that fails only on markers goes on, with its error line in the log
# and its count in reports/8_eco_route.rpt; any other failure stops here.
$(BUILD)/8_eco_placed.odb: $(BUILD)/8_route.odb $(BUILD)/stamps/eco
	DATABASE=$(BUILD)/8_route.odb SPEF=$(BUILD)/8_route.spef \
	  $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(LOGS)/8_extract.log
	$(call LEAF_OFFSETS,$(BUILD)/8_route.odb,$(BUILD)/8_route.spef,$(BUILD)/reports/8_route_leaves,$(LOGS)/8_leaf_offsets)
	$(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(LOGS)/8_eco.log
	: > $(BUILD)/8_eco_release_pins.txt

ACCESS_STOP := sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p'

$(BUILD)/8_eco.odb: $(BUILD)/8_eco_placed.odb $(BUILD)/stamps/eco_route
	touch $(BUILD)/8_eco_release_pins.txt
	for run in 1 2 3 4 5; do \
	  NUM_CORES=$(ROUTE_THREADS) /usr/bin/time -f '%C: %e s, %M kB peak' openroad -no_init -exit -threads $(ROUTE_THREADS) \
	    flow/scripts/eco_route.tcl 2>&1 | tee $(LOGS)/8_eco_route_$$run.log; status=$$?; \
	  cp $(LOGS)/8_eco_route_$$run.log $(LOGS)/8_eco_route.log; \
	  [ $$status -ne 0 ] || break; \
	  pin=$$($(ACCESS_STOP) $(LOGS)/8_eco_route_$$run.log | head -n 1); \
	  [ -n "$$pin" ] || break; \
	  if grep -qxF "$$pin" $(BUILD)/8_eco_release_pins.txt; then \
	    echo "ECO route stopped again on released pin $$pin"; break; \
	  fi; \
	  echo "$$pin" >> $(BUILD)/8_eco_release_pins.txt; \
	  echo "ECO route stopped with DRT-1231 on $$pin; its net loses its wire in the next run"; \
	done; \
	[ $$status -eq 0 ] || grep '^ERROR: ECO route left [0-9]* DRC markers' $(LOGS)/8_eco_route.log

# The swap stage extracts the ECO route in a session of its own and gives
# the cells on paths under their slack targets another threshold-voltage
# flavor of the same drawing, so that no wire changes (eco_swap.tcl).
$(BUILD)/8_eco_swap.odb: $(BUILD)/8_eco.odb $(BUILD)/stamps/eco_swap
	DATABASE=$(BUILD)/8_eco.odb SPEF=$(BUILD)/8_eco.spef \
	  $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(LOGS)/8_eco_extract.log
	$(OPENROAD) flow/scripts/eco_swap.tcl 2>&1 | tee $(LOGS)/8_eco_swap.log

$(BUILD)/final/final.gds: $(BUILD)/8_eco_swap.odb $(BUILD)/stamps/finish
	$(OPENROAD) flow/scripts/finish.tcl 2>&1 | tee $(LOGS)/9_finish.log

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

# The floorplan check on a bad copy must fail, on the expected line:
# $(1) database, $(2) log, $(3) line.
define floorplan_check_fails
	DATABASE=$(1) $(OPENROAD) scripts/check_floorplan.tcl > $(2) 2>&1; \
	status=$$?; \
	grep '$(3)' $(2); \
	if [ $$status -eq 0 ] || ! grep -q '$(3)' $(2); then \
	  echo "check_floorplan did not reject $(1)"; exit 1; \
	fi; \
	echo "check_floorplan rejected $(1) as expected"
endef

# A copy of the placed database with one macro turned R180 must fail the
# check, and on that macro's orientation.
check-floorplan-selftest: $(BUILD)/4_place.odb
	DATABASE=$< COPY=$(BUILD)/selftest.odb $(OPENROAD) scripts/rotate_macro.tcl
	$(call floorplan_check_fails,$(BUILD)/selftest.odb,$(LOGS)/check_floorplan_selftest.log,^FAIL .*orientation R180)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

FINAL   := $(BUILD)/final
CORNERS := SS TT FF

# The whole run's DRC works in windows and its timing in one session for
# each mode and corner, side by side, so it takes 12 jobs beside the own
# scripts (run a09's whole run took 2 h 16 min with 8).
SIGNOFF_JOBS := 12

.PHONY: signoff signoff-scripts check-final check-final-selftest check-clock check-clock-selftest

# The command and the project's own scripts run side by side, and any
# failure fails the target. The command's figures go to runs/signoff.csv.
signoff: $(FINAL)/final.gds
	status=0; \
	signoff run signoff/$(REVISION).toml --out build/signoff/$(REVISION) -j $(SIGNOFF_JOBS) --record \
	  > $(LOGS)/signoff.log 2>&1 & \
	command=$$!; \
	$(MAKE) -k signoff-scripts 2>&1 | tee $(LOGS)/signoff_scripts.log || status=1; \
	wait $$command || status=1; \
	cat $(LOGS)/signoff.log; \
	exit $$status

signoff-scripts: check-final check-final-selftest check-clock check-clock-selftest scan-sim scan-sim-selftest \
                 reset-sim reset-sim-selftest reset-sim-netlist cdc-sim cdc-sim-selftest

check-final: $(FINAL)/final.gds
	DATABASE=$(FINAL)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

# A copy of the final database with one scan input cut must fail the chain
# trace.
check-final-selftest: $(FINAL)/final.gds
	DATABASE=$(FINAL)/final.odb COPY=$(BUILD)/selftest_chain.odb $(OPENROAD) scripts/break_chain.tcl
	$(call floorplan_check_fails,$(BUILD)/selftest_chain.odb,$(LOGS)/check_final_selftest.log,^FAIL .*chains hold every scan flop)

check-clock: $(FINAL)/final.gds
	status=0; \
	for corner in $(CORNERS); do \
	  CORNER=$$corner DATABASE=$(FINAL)/final.odb SPEF=$(FINAL)/final.spef \
	    $(OPENROAD) scripts/check_clock.tcl 2>&1 | tee $(LOGS)/check_clock_$$corner.log || status=1; \
	done; \
	exit $$status

# A copy of the final database with one register clocked late must fail on
# clk_core skew, with a skew at least 100 ps above the unchanged database's.
SKEW_FIGURE := sed -n 's/^.*SS clk_core skew \([0-9.]*\) ps.*$$/\1/p'

check-clock-selftest: $(FINAL)/final.gds
	DATABASE=$(FINAL)/final.odb COPY=$(BUILD)/selftest_clock.odb $(OPENROAD) scripts/delay_register_clock.tcl
	CORNER=SS DATABASE=$(FINAL)/final.odb SPEF=$(FINAL)/final.spef \
	  $(OPENROAD) scripts/check_clock.tcl > $(LOGS)/check_clock_selftest_good.log 2>&1; \
	CORNER=SS DATABASE=$(BUILD)/selftest_clock.odb SPEF=$(FINAL)/final.spef \
	  $(OPENROAD) scripts/check_clock.tcl > $(LOGS)/check_clock_selftest.log 2>&1; \
	status=$$?; \
	good=$$($(SKEW_FIGURE) $(LOGS)/check_clock_selftest_good.log); \
	bad=$$($(SKEW_FIGURE) $(LOGS)/check_clock_selftest.log); \
	grep '^FAIL .*clk_core skew' $(LOGS)/check_clock_selftest.log; \
	if [ $$status -eq 0 ] || [ -z "$$good" ] || [ -z "$$bad" ] || \
	   ! awk -v good=$$good -v bad=$$bad 'BEGIN { exit !(bad >= good + 100) }'; then \
	  echo "check_clock did not reject the late register (skew $$good ps, then $$bad ps)"; exit 1; \
	fi; \
	echo "check_clock rejected the late register as expected (skew $$good ps, then $$bad ps)"

include mk/own_sim.mk
include mk/revision_b.mk
include mk/views.mk

# ----------------------------------------------------------------------------
# Models, bench and CI
# ----------------------------------------------------------------------------

.PHONY: model bench ci

model:
	$(MAKE) -C model

# Sign-off checks that need only the sources, each with its own out folder.
bench:
	signoff run signoff/icicle_hrr_a.toml --only lock,design,bench,mutants,coverage \
	  --out build/signoff_bench -j $(NUM_CORES)

ci:
	$(MAKE) bench
	$(MAKE) reset-sim
	$(MAKE) reset-sim-selftest
	$(MAKE) cdc-sim
	$(MAKE) cdc-sim-selftest
	$(MAKE) synth
	$(MAKE) scan
	$(MAKE) floorplan
	$(MAKE) pdn
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-selftest

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Cells by unit and guide demand of a new global route, from the global
# route stage's database, for the README.
PYTHON_EXE ?= python3

.PHONY: pictures
pictures: $(BUILD)/7_groute.odb
	DATABASE=$< OUT=$(BUILD)/pictures $(OPENROAD) scripts/layout_pictures.tcl
	$(PYTHON_EXE) scripts/unit_picture.py $(BUILD)/pictures/units.txt doc/images/$(REVISION)_units.png \
	  $(BUILD)/pictures/guides.txt doc/images/$(REVISION)_congestion.png
