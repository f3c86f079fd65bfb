# Project checks on the RTL and the final layout

FLOW_DIR ?= build/flow
FLOW_THREADS ?= 8
export FLOW_DIR

.PHONY: check-pass-through check-pass-through-fault check-vt-share

# four-state reset check of the netlists
RESET_X_DIR ?= build/checks/reset_x
RESET_X_SYNTH_NETLIST ?= $(SYNTH_DIR)/qnt.v
RESET_X_ROUTE_NETLIST ?= $(FLOW_DIR)/final.v
RESET_X_THREADS ?= 4
RESET_X_WALL_S ?= 600
RESET_X_SEED ?= 1
RESET_X_ROUNDS ?= 64

# The phase flop toggles in every cycle, so without its reset it stays
# unknown for good.
RESET_X_FAULT_FLOP ?= phase
RESET_X_FAULT_DOMAIN ?= core

.PHONY: check-reset-x check-reset-x-synth check-reset-x-route check-reset-x-fault

# Copy netlist $(2) into folder $(1) with prepare options $(3), simulate it,
# and leave the exit status in $(1)/status. The simulation's own lines pass
# through as it runs.
define reset_x_simulate
	@$(if $(value sim_four_state_netlist),true,echo "check: FAIL sim_four_state_netlist is not set (include tools/tools.mk)"; exit 1)
	@rm -rf $(1) && mkdir -p $(1)
	@echo "check: netlist $(2)"
	@python3 checks/reset_x/prepare.py --netlist $(2) --work $(1) $(3)
	@start=$$(date +%s); \
	{ timeout $(RESET_X_WALL_S) $(call sim_four_state_netlist,reset_x_tb,+incdir+$(1) -f $(1)/sources.f \
	    checks/reset_x/reset_x_tb.sv +seed=$(RESET_X_SEED) +rounds=$(RESET_X_ROUNDS),$(RESET_X_THREADS)); \
	  echo $$? > $(1)/status; } 2>&1 | tee $(1)/run.log | { grep --line-buffered '^check: ' || true; }; \
	echo "check: simulation exited $$(cat $(1)/status) after $$(( $$(date +%s) - start )) s"
endef

# Pass only on the simulation's own pass line and a clean exit. A time-out,
# a compile error or a missing line fails.
define reset_x_verdict
	@status=$$(cat $(1)/status); \
	if [ "$$status" = 124 ]; then \
	  echo "check: FAIL $(2) timed out after $(RESET_X_WALL_S) s"; exit 1; \
	elif [ "$$status" != 0 ] || ! grep -q '^check: PASS ' $(1)/run.log || grep -q '^check: FAIL' $(1)/run.log; then \
	  grep -v '^check: ' $(1)/run.log | tail -20; \
	  echo "check: FAIL $(2) exited $$status without a pass, see $(1)/run.log"; exit 1; \
	fi; \
	echo "check: PASS $(2)"
endef

check-reset-x-synth:
	$(call reset_x_simulate,$(RESET_X_DIR)/synth,$(RESET_X_SYNTH_NETLIST))
	$(call reset_x_verdict,$(RESET_X_DIR)/synth,synthesized netlist)

check-reset-x-route:
	$(call reset_x_simulate,$(RESET_X_DIR)/route,$(RESET_X_ROUTE_NETLIST))
	$(call reset_x_verdict,$(RESET_X_DIR)/route,routed netlist)

check-reset-x:
	@$(MAKE) --no-print-directory check-reset-x-synth
	@$(MAKE) --no-print-directory check-reset-x-route

# Remove the reset of one core flop in a copy of the synthesized netlist. The
# check passes here only when the simulation reports failed control outputs.
check-reset-x-fault:
	$(call reset_x_simulate,$(RESET_X_DIR)/fault,$(RESET_X_SYNTH_NETLIST),--fault-flop '$(RESET_X_FAULT_FLOP)' --fault-domain $(RESET_X_FAULT_DOMAIN))
	@status=$$(cat $(RESET_X_DIR)/fault/status); \
	if [ "$$status" = 1 ] && grep -q '^check: FAIL .*[0-9] failed samples of control outputs' $(RESET_X_DIR)/fault/run.log \
	   && ! grep -q '^check: PASS \|did not start unknown' $(RESET_X_DIR)/fault/run.log; then \
	  echo "check: PASS the reset check fails on the copy without the reset of $(RESET_X_FAULT_FLOP)"; \
	else \
	  echo "check: FAIL the reset check did not report the removed reset of $(RESET_X_FAULT_FLOP) (exit $$status)"; exit 1; \
	fi

# time scan_en and test_mode to their north outputs on the routed layout at SS
check-pass-through:
	@test -n "$(PNR)" || { echo "check: FAIL PNR is not set, include tools/tools.mk"; exit 1; }
	$(PNR) -threads $(FLOW_THREADS) -exit checks/pass_through.tcl

# Run the same check with a limit of 150 ps, between the two pairs' usual
# figures. It passes here only when scan_en fails and test_mode does not.
PASS_THROUGH_DIR ?= build/checks/pass_through
PASS_THROUGH_FAULT_LIMIT ?= 150

check-pass-through-fault:
	@test -n "$(PNR)" || { echo "check: FAIL PNR is not set, include tools/tools.mk"; exit 1; }
	@mkdir -p $(PASS_THROUGH_DIR)
	@CHECK_PASS_THROUGH_LIMIT=$(PASS_THROUGH_FAULT_LIMIT) $(PNR) -threads $(FLOW_THREADS) -exit \
	  checks/pass_through.tcl > $(PASS_THROUGH_DIR)/fault.log 2>&1; \
	status=$$?; log=$(PASS_THROUGH_DIR)/fault.log; grep '^check: ' $$log; \
	if [ $$status = 1 ] && grep -q '^check: FAIL scan_en to scan_en_out [0-9.]* ps over $(PASS_THROUGH_FAULT_LIMIT) ps' $$log \
	   && grep -q '^check: pass test_mode to test_mode_out ' $$log; then \
	  echo "check: PASS the pass-through check fails on scan_en at a limit of $(PASS_THROUGH_FAULT_LIMIT) ps"; \
	else \
	  echo "check: FAIL the pass-through check did not fail on scan_en alone at $(PASS_THROUGH_FAULT_LIMIT) ps (exit $$status)"; exit 1; \
	fi

# count the SLVT share of the cells in the final layout
check-vt-share:
	@test -n "$(PNR)" || { echo "check: FAIL PNR is not set, include tools/tools.mk"; exit 1; }
	$(PNR) -threads $(FLOW_THREADS) -exit checks/vt_share.tcl
