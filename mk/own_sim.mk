# ============================================================================
# own_sim.mk
# Scan shift, four-state reset and crossing simulations
# ============================================================================

NETLIST         ?= build/icicle_hrr_a/final/final.v
CHAINS          ?= flow/scan_chains.txt

OWN_SIM         := build/own_sim
OWN_SIM_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OWN_SIM_CELLS    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_SIM_MODELS   = $(wildcard $(OWN_SIM_CELLS)/asap7sc7p5t_*_RVT_*.v)
OWN_SIM_SEQ      = $(wildcard $(OWN_SIM_CELLS)/asap7sc7p5t_SEQ_RVT_*.v)

.PHONY: scan-sim scan-sim-selftest reset-sim reset-sim-selftest reset-sim-netlist cdc-sim cdc-sim-selftest

# ----------------------------------------------------------------------------
# Cell models for netlists
# ----------------------------------------------------------------------------

# The kit has models for RVT cells only. The LVT and SLVT cells have the same
# functions, so renamed copies stand in for them. Flop outputs get 10 ps of
# delay, so that a flop deep in the zero-delay clock tree can never take
# data that another flop launched at the same edge.
# $(1) folder
define cell_models
	@rm -rf $(1) && mkdir -p $(1)
	@for suffix in R L SL; do \
	  for model in $(OWN_SIM_MODELS) $(OWN_SIM_CELLS)/empty.v; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$suffix/g" \
	        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' \
	      $$model > $(1)/$$suffix.$$(basename $$model) || exit 1; \
	  done; \
	done
endef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Chains are simulated in groups, one Icarus run each, in parallel. A run
# holds only the cells that can reach its scan outputs, with every D and
# clock gate enable left open (X), which shift mode must ignore.
SCAN_GROUPS     := 0-4 5-9 10-15 16

# $(1) folder, $(2) netlist, $(3) chain file
define scan_sim_steps
	@rm -rf $(1) && mkdir -p $(1)
	$(call cell_models,$(1)/cells)

	-python3 scripts/scan_trace.py --netlist $(2) --chains $(3) \
	  --models $(OWN_SIM_MODELS) sim/fakeram7_64x256.sv \
	  --sim-dir $(1) --groups $(SCAN_GROUPS) > $(1)/trace.log 2>&1; \
	  echo $$? > $(1)/trace.status; cat $(1)/trace.log

	-@for group in $$(ls $(1)/group_*.v 2>/dev/null); do \
	  name=$$(basename $$group .v); \
	  ( iverilog -g2012 -o $(1)/$$name.vvp -s scan_shift_tb tb/scan_shift_tb.sv $$group $(1)/cells/*.v \
	      > $(1)/$$name.build.log 2>&1 \
	    && /usr/bin/time -f "$$name: %e s" timeout 600 vvp -n $(1)/$$name.vvp +chains=$(1)/$$name.mem \
	      > $(1)/$$name.log 2>$(1)/$$name.time; \
	    echo $$? > $(1)/$$name.status ) & \
	done; \
	wait; \
	for group in $$(ls $(1)/group_*.v 2>/dev/null); do \
	  name=$$(basename $$group .v); \
	  grep -v 'sorry: ifnone' $(1)/$$name.build.log; cat $(1)/$$name.log $(1)/$$name.time; \
	done
endef

# Every group must have run and passed, and the trace must agree.
# $(1) folder
define scan_sim_faults
	for index in $$(seq 0 $$(( $(words $(SCAN_GROUPS)) - 1 ))); do \
	  name=group_$$index; \
	  if [ ! -f $(1)/$$name.log ]; then echo "group $$index did not run"; \
	  elif [ "$$(cat $(1)/$$name.status 2>/dev/null)" != 0 ]; then \
	    echo "group $$index: $$(grep -m1 '^FAIL' $(1)/$$name.log || echo 'simulation did not finish')"; \
	  elif ! tail -1 $(1)/$$name.log | grep -q '^PASS'; then echo "group $$index: $$(tail -1 $(1)/$$name.log)"; \
	  fi; \
	done; \
	if [ "$$(cat $(1)/trace.status)" != 0 ]; then echo "$$(tail -1 $(1)/trace.log)"; fi
endef

scan-sim:
	@test -f $(NETLIST) || { echo "FAIL scan-sim: $(NETLIST) is missing"; exit 1; }
	@test -f $(CHAINS) || { echo "FAIL scan-sim: $(CHAINS) is missing"; exit 1; }
	$(call scan_sim_steps,$(OWN_SIM)/scan,$(NETLIST),$(CHAINS))
	@faults="$$($(call scan_sim_faults,$(OWN_SIM)/scan))"; \
	if [ -n "$$faults" ]; then echo "$$faults" | sed 's/^/FAIL scan-sim: /'; exit 1; fi; \
	echo "PASS scan-sim: $(NETLIST) shifts through every chain of $(CHAINS) in order"

# Flop 100 of chain 5 takes its scan input from flop 100 of chain 6. The
# trace must then reach scan_in[6] from scan_out[5], scan_out[5] must carry
# the pattern of scan_in[6], and nothing else may fail.
SCAN_FAULT      := $(OWN_SIM)/scan_selftest_input

scan-sim-selftest:
	@test -f $(NETLIST) || { echo "FAIL scan-sim-selftest: $(NETLIST) is missing"; exit 1; }
	@rm -rf $(SCAN_FAULT) && mkdir -p $(SCAN_FAULT)
	python3 scripts/scan_fault.py --netlist $(NETLIST) --chains $(CHAINS) \
	  --chain 5 --source 6 --position 100 --out $(SCAN_FAULT)/netlist.v
	$(call scan_sim_steps,$(OWN_SIM)/scan_selftest,$(SCAN_FAULT)/netlist.v,$(CHAINS))
	@faults="$$($(call scan_sim_faults,$(OWN_SIM)/scan_selftest))"; \
	echo "$$faults" | sed 's/^/expected: /'; \
	if ! echo "$$faults" | grep -q '^group [0-9]*: FAIL scan shift: scan_out\[5\] carries the pattern of scan_in\[6\]'; then \
	  echo "FAIL scan-sim-selftest: the simulation missed the moved scan input"; exit 1; \
	elif ! grep -q '^FAIL chain 5: netlist trace reaches port scan_in\[6\]' $(OWN_SIM)/scan_selftest/trace.log; then \
	  echo "FAIL scan-sim-selftest: the trace missed the moved scan input"; exit 1; \
	elif [ "$$(echo "$$faults" | wc -l)" != 2 ] || [ "$$(cat $(OWN_SIM)/scan_selftest/group_*.log | grep -c '^FAIL')" != 2 ]; then \
	  echo "FAIL scan-sim-selftest: other faults were reported too"; exit 1; \
	fi; \
	echo "PASS scan-sim-selftest: trace and simulation both reject the moved scan input of chain 5"

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

# Cases are clk_ring phase and the place of the ring pulse, in ps: its delay
# after the start of the core pulse, or its lead on the end of the core
# pulse. Both pulses together at two phases, the ring pulse first with and
# without overlap, and the core pulse first by as much as power-up allows
# (ring asserted 30 ns before the core release).
RESET_CASES     := 0:delay=0 1234:delay=0 4321:delay=-25000 777:delay=-60000 5555:lead=30000

# $(1) folder, $(2) sources of the design
define reset_sim_steps
	iverilog -g2012 -o $(1)/reset_x_tb.vvp -s reset_x_tb tb/reset_x_tb.sv $(2) \
	  sim/fakeram7_64x256.sv > $(1)/build.log 2>&1 \
	  || { grep -v 'sorry:' $(1)/build.log; echo "FAIL: the reset bench did not build"; exit 1; }
	-@for case in $(RESET_CASES); do \
	  phase=$${case%%:*}; place=$${case##*:}; \
	  /usr/bin/time -f "case $$case: %e s" timeout 600 vvp -n $(1)/reset_x_tb.vvp \
	    +ring_phase_ps=$$phase +ring_$${place%%=*}_ps=$${place#*=} > $(1)/case_$$phase.log 2> $(1)/case_$$phase.time; \
	  echo $$? > $(1)/case_$$phase.status; \
	  cat $(1)/case_$$phase.log $(1)/case_$$phase.time; \
	done
endef

# Every case must end on PASS.
# $(1) folder, $(2) target
define reset_sim_verdict
	@for case in $(RESET_CASES); do \
	  phase=$${case%%:*}; \
	  if [ "$$(cat $(1)/case_$$phase.status)" != 0 ] || ! tail -1 $(1)/case_$$phase.log | grep -q '^PASS'; then \
	    echo "FAIL $(2): case $$case: $$(grep -m1 '^FAIL' $(1)/case_$$phase.log || echo 'simulation did not finish')"; \
	    exit 1; \
	  fi; \
	done; \
	echo "PASS $(2): no control output X or Z after reset in $(words $(RESET_CASES)) cases"
endef

reset-sim:
	@rm -rf $(OWN_SIM)/reset && mkdir -p $(OWN_SIM)/reset
	$(call reset_sim_steps,$(OWN_SIM)/reset,$(OWN_SIM_RTL) $(OWN_SIM_SEQ))
	$(call reset_sim_verdict,$(OWN_SIM)/reset,reset-sim)

# A copy of the egress skid whose egr_valid ignores its reset must fail, and
# on egr_valid.
RESET_FAULT     := $(OWN_SIM)/reset_selftest_input

reset-sim-selftest:
	@rm -rf $(RESET_FAULT) $(OWN_SIM)/reset_selftest && mkdir -p $(RESET_FAULT) $(OWN_SIM)/reset_selftest
	sed "s/egr_valid <= 1'b0;/egr_valid <= valid_next[0];/" rtl/hrr_egress.sv > $(RESET_FAULT)/hrr_egress.sv
	@test "$$(diff rtl/hrr_egress.sv $(RESET_FAULT)/hrr_egress.sv | grep -c '^>')" = 1 \
	  || { echo "FAIL reset-sim-selftest: the egr_valid reset was not found"; exit 1; }
	$(call reset_sim_steps,$(OWN_SIM)/reset_selftest,$(patsubst rtl/hrr_egress.sv,$(RESET_FAULT)/hrr_egress.sv,$(OWN_SIM_RTL)) $(OWN_SIM_SEQ))
	@cd $(OWN_SIM)/reset_selftest; \
	for case in $(RESET_CASES); do \
	  phase=$${case%%:*}; \
	  if [ "$$(cat case_$$phase.status)" != 0 ] || tail -1 case_$$phase.log | grep -q '^PASS' \
	     || ! tail -1 case_$$phase.log | grep -q '^FAIL reset: egr_valid\['; then \
	    echo "FAIL reset-sim-selftest: case $$case did not fail on egr_valid"; exit 1; \
	  fi; \
	done; \
	echo "PASS reset-sim-selftest: every case rejects the egress skid without its egr_valid reset"

# The same bench on a netlist, with scan_en held at 0. Fill and tap cells
# are left out of the copy that is simulated.
reset-sim-netlist:
	@test -f $(NETLIST) || { echo "FAIL reset-sim-netlist: $(NETLIST) is missing"; exit 1; }
	@rm -rf $(OWN_SIM)/reset_netlist && mkdir -p $(OWN_SIM)/reset_netlist
	$(call cell_models,$(OWN_SIM)/reset_netlist/cells)
	python3 scripts/sim_netlist.py --netlist $(NETLIST) --models $(OWN_SIM_MODELS) sim/fakeram7_64x256.sv \
	  --out $(OWN_SIM)/reset_netlist/netlist.v
	$(call reset_sim_steps,$(OWN_SIM)/reset_netlist,$(OWN_SIM)/reset_netlist/netlist.v $(OWN_SIM)/reset_netlist/cells/*.v)
	$(call reset_sim_verdict,$(OWN_SIM)/reset_netlist,reset-sim-netlist)

# ----------------------------------------------------------------------------
# Crossings under core reset pulses
# ----------------------------------------------------------------------------

# Cases are the clk_ring phase in ps and the seed of the delays before the
# falls of rst_core_n. The four cases run side by side.
CDC_CASES       := 3217:1 777:2 6100:3 9432:4
CDC_PULSES      := 80

# $(1) folder
define cdc_sim_build
	iverilog -g2012 -o $(1)/cdc_reset_tb.vvp -s cdc_reset_tb tb/cdc_reset_tb.sv $(OWN_SIM_RTL) \
	  sim/fakeram7_64x256.sv $(OWN_SIM_SEQ) > $(1)/build.log 2>&1 \
	  || { grep -v 'sorry:' $(1)/build.log; echo "FAIL: the crossing bench did not build"; exit 1; }
endef

# One case in the background: $(1) folder, $(2) case name, $(3) plusargs
cdc_sim_case     = ( /usr/bin/time -f "$(2): %e s" timeout 600 vvp -n $(1)/cdc_reset_tb.vvp $(3) \
                     > $(1)/$(2).log 2> $(1)/$(2).time; echo $$? > $(1)/$(2).status ) &

cdc-sim:
	@rm -rf $(OWN_SIM)/cdc && mkdir -p $(OWN_SIM)/cdc
	$(call cdc_sim_build,$(OWN_SIM)/cdc)
	-@for case in $(CDC_CASES); do \
	  phase=$${case%%:*}; seed=$${case##*:}; \
	  $(call cdc_sim_case,$(OWN_SIM)/cdc,case_$$phase,+ring_phase_ps=$$phase +seed=$$seed +pulses=$(CDC_PULSES)) \
	done; \
	wait; \
	for case in $(CDC_CASES); do \
	  phase=$${case%%:*}; cat $(OWN_SIM)/cdc/case_$$phase.log $(OWN_SIM)/cdc/case_$$phase.time; \
	done
	@for case in $(CDC_CASES); do \
	  phase=$${case%%:*}; \
	  if [ "$$(cat $(OWN_SIM)/cdc/case_$$phase.status)" != 0 ] || ! tail -1 $(OWN_SIM)/cdc/case_$$phase.log | grep -q '^PASS'; then \
	    echo "FAIL cdc-sim: case $$case: $$(grep -m1 '^FAIL' $(OWN_SIM)/cdc/case_$$phase.log || echo 'simulation did not finish')"; \
	    exit 1; \
	  fi; \
	done; \
	echo "PASS cdc-sim: no crossing load under the core port reset in $(words $(CDC_CASES)) cases of $(CDC_PULSES) pulses"

# The snapshot and the shadow registers are each loaded once, by force,
# inside the port reset of the last pulse, and the snapshot once at the
# last clk_core edge before a mirror load. Each case must fail on its own
# fault, and at that pulse.
CDC_FAULTS      := snapshot shadow mirror

cdc-sim-selftest:
	@rm -rf $(OWN_SIM)/cdc_selftest && mkdir -p $(OWN_SIM)/cdc_selftest
	$(call cdc_sim_build,$(OWN_SIM)/cdc_selftest)
	-@for fault in $(CDC_FAULTS); do \
	  $(call cdc_sim_case,$(OWN_SIM)/cdc_selftest,$$fault,+pulses=4 +force=$$fault +force_pulse=3) \
	done; \
	wait; \
	for fault in $(CDC_FAULTS); do \
	  cat $(OWN_SIM)/cdc_selftest/$$fault.log $(OWN_SIM)/cdc_selftest/$$fault.time; \
	done
	@cd $(OWN_SIM)/cdc_selftest; \
	for fault in $(CDC_FAULTS); do \
	  case $$fault in \
	    snapshot) line='^FAIL cdc: snapshot loaded at .* of pulse 3, with rst_core_port asserted' ;; \
	    shadow)   line='^FAIL cdc: shadow registers loaded at .* of pulse 3, with rst_core_port asserted' ;; \
	    mirror)   line='^FAIL cdc: snapshot changed [0-9]* ps before the mirror load at .* (pulse 3)' ;; \
	  esac; \
	  if [ "$$(cat $$fault.status)" != 0 ] || ! tail -1 $$fault.log | grep -q '^FAIL' \
	     || ! grep -q "$$line" $$fault.log; then \
	    echo "FAIL cdc-sim-selftest: the forced $$fault load was not rejected"; exit 1; \
	  fi; \
	done; \
	echo "PASS cdc-sim-selftest: each forced load, two under the port reset and one before a mirror load, is rejected"
