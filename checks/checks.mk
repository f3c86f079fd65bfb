# Project checks on the RTL and the final layout

FLOW_DIR ?= build/flow
FLOW_THREADS ?= 8
RESET_X_DIR ?= build/checks/reset_x
RESET_X_RTL ?= $(RTL_FILES)
export FLOW_DIR

.PHONY: check-reset-x check-pass-through check-vt-share

# Simulate the RTL from unknown state through both resets, in four states,
# with the kit cells and SRAM models of the testbench.
check-reset-x:
	@$(if $(value sim_four_state),true,echo "check: FAIL sim_four_state is not set (include tools/tools.mk)"; exit 1)
	@test -n "$(RESET_X_RTL)" || { echo "check: FAIL no RTL files, RTL_FILES is not set"; exit 1; }
	@mkdir -p $(RESET_X_DIR)
	@echo "check: four-state simulation of $(words $(RESET_X_RTL)) RTL files in $(RESET_X_DIR)"
	@$(call sim_four_state,reset_x_tb,$(BENCH_CELLS) $(RESET_X_RTL) $(BENCH_MODELS) checks/reset_x/reset_x_tb.sv,$(FLOW_THREADS)) \
	  > $(RESET_X_DIR)/run.log 2>&1; status=$$?; \
	grep -h '^check: ' $(RESET_X_DIR)/run.log; \
	if [ $$status -ne 0 ] || ! grep -q '^check: PASS ' $(RESET_X_DIR)/run.log; then \
	  grep -v '^check: ' $(RESET_X_DIR)/run.log | tail -20; \
	  echo "check: FAIL simulation exited $$status without a pass, see $(RESET_X_DIR)/run.log"; exit 1; \
	fi

# time scan_en and test_mode to their north outputs on the routed layout at SS
check-pass-through:
	@test -n "$(PNR)" || { echo "check: FAIL PNR is not set, include tools/tools.mk"; exit 1; }
	$(PNR) -threads $(FLOW_THREADS) -exit checks/pass_through.tcl

# count the SLVT share of the cells in the final layout
check-vt-share:
	@test -n "$(PNR)" || { echo "check: FAIL PNR is not set, include tools/tools.mk"; exit 1; }
	$(PNR) -threads $(FLOW_THREADS) -exit checks/vt_share.tcl
