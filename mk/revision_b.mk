# ============================================================================
# revision_b.mk
# Revision B pin check and its link to revision A
# ============================================================================

REVISION_A     := build/icicle_hrr_a
REVISION_B     := build/icicle_hrr_b

# Revision A is the reference layout and revision B the one judged. Either
# may be named by hand, such as revision B's placed database before it is
# routed.
PINS_REFERENCE ?= $(REVISION_A)/final/final.odb
PINS_LAYOUT    ?= $(REVISION_B)/final/final.odb

.PHONY: check-pins check-pins-selftest revision-a revision-b

# ----------------------------------------------------------------------------
# The other revision
# ----------------------------------------------------------------------------

# The finish stage writes the database with the GDS.
$(FINAL)/final.odb: $(FINAL)/final.gds ;

# The other revision is built by a make of its own, so that both never
# build the same stage at once. Revision B's sign-off reads revision A's
# layout ([frozen]) and hand-off netlist (the reference of equiv), and
# revision B's own scan shift runs on its own netlist.
ifeq ($(REVISION),icicle_hrr_b)
$(REVISION_A)/final/final.odb $(REVISION_A)/views/icicle_hrr_a.v: revision-a ;

revision-a:
	$(MAKE) REVISION=icicle_hrr_a views

signoff: $(REVISION_A)/final/final.odb $(REVISION_A)/views/icicle_hrr_a.v
signoff-scripts: check-pins check-pins-selftest

NETLIST := $(FINAL)/final.v
else
$(REVISION_B)/final/final.odb: revision-b ;

revision-b:
	$(MAKE) REVISION=icicle_hrr_b finish
endif

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

check-pins: $(PINS_REFERENCE) $(PINS_LAYOUT)
	@mkdir -p $(LOGS)
	REFERENCE=$(PINS_REFERENCE) LAYOUT=$(PINS_LAYOUT) $(OPENROAD) scripts/check_pins.tcl 2>&1 | \
	  tee $(LOGS)/check_pins.log

# A copy of the layout with its westmost south pin moved one track must
# fail, on that pin.
PINS_FAULT := $(REVISION_B)/selftest_pins.odb

check-pins-selftest: $(PINS_REFERENCE) $(PINS_LAYOUT)
	@mkdir -p $(LOGS)
	DATABASE=$(PINS_LAYOUT) COPY=$(PINS_FAULT) $(OPENROAD) scripts/move_pin.tcl 2>&1 | \
	  tee $(LOGS)/check_pins_selftest_copy.log
	pin=$$(sed -n 's/^moved \(.*\) by [0-9]* database units$$/\1/p' $(LOGS)/check_pins_selftest_copy.log); \
	REFERENCE=$(PINS_REFERENCE) LAYOUT=$(PINS_FAULT) $(OPENROAD) scripts/check_pins.tcl \
	  > $(LOGS)/check_pins_selftest.log 2>&1; \
	status=$$?; \
	grep '^FAIL' $(LOGS)/check_pins_selftest.log; \
	if [ $$status -eq 0 ] || [ -z "$$pin" ] || ! grep -qF "FAIL  $$pin is at" $(LOGS)/check_pins_selftest.log; then \
	  echo "check_pins did not reject the moved pin '$$pin'"; exit 1; \
	fi; \
	echo "check_pins rejected the moved pin $$pin as expected"
