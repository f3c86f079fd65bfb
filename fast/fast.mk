# Release 2.0: the fast speed grade, release 1.4's function from RTL at 1.6335 GHz

FAST_DIR ?= build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_SYNTH_DIR := $(FAST_DIR)/synth
FAST_FLOW_DIR := $(FAST_DIR)/flow
FAST_EQUIV_DIR := $(FAST_DIR)/equiv
FAST_PATCHES := eco/release_1_1.patch eco/release_1_3.patch eco/release_1_4.patch fast/release_2_0.patch
FAST_SDC := constraints/qnt_fast_func.sdc
FAST_SETTINGS := fast/settings.tcl
FAST_SIGNOFF_OUT = $(SIGNOFF_DIR)/qnt_fast
FAST_BENCH_RUNS = $(BENCH_RUNS) ranges error_addr

# the layout stages in the fast grade's own folder, with its netlist,
# constraints and settings
FAST_FLOW_VARS = FLOW_DIR=$(FAST_FLOW_DIR) FLOW_NETLIST=$(FAST_SYNTH_DIR)/qnt.v FLOW_SDC=$(FAST_SDC) \
  FLOW_SETTINGS=$(FAST_SETTINGS)

.PHONY: fast-src fast-bench fast-synth fast-place fast-report fast-backend fast-route-check

# copy of the RTL, model and testbench with release 1.4's patches and the fast grade's own
$(FAST_SRC)/inputs.sum: FORCE
	$(call content_stamp,$@,$(ECO_SOURCES) $(FAST_PATCHES) eco/design_json.py)

$(FAST_SRC)/design.json: $(FAST_SRC)/inputs.sum
	@echo "fast: applying $(FAST_PATCHES) to a copy in $(FAST_SRC)"
	@rm -rf $(FAST_SRC)/copy && mkdir -p $(FAST_SRC)/copy
	@cp -r rtl model tb design.json $(FAST_SRC)/copy/
	@for patch in $(FAST_PATCHES); do patch -s -p1 -d $(FAST_SRC)/copy < $$patch || exit 1; done
	@rm -rf $(FAST_SRC)/rtl $(FAST_SRC)/model $(FAST_SRC)/tb
	@mv $(FAST_SRC)/copy/rtl $(FAST_SRC)/copy/model $(FAST_SRC)/copy/tb $(FAST_SRC)/
	@python3 eco/design_json.py $(FAST_SRC)/copy/design.json $(FAST_SRC) > $@
	@rm -rf $(FAST_SRC)/copy

fast-src: $(FAST_SRC)/design.json

# the patched testbench's own runs, with the held-data check
fast-bench: fast-src
	@$(MAKE) --no-print-directory bench BENCH_ROOT=$(FAST_SRC) BENCH_DIR=$(FAST_DIR)/bench \
	  BENCH_RUNS="$(FAST_BENCH_RUNS)"

# synthesis at the fast clock
$(FAST_SYNTH_DIR)/inputs.sum: $(FAST_SRC)/design.json FORCE
	$(call content_stamp,$@,$(FAST_SRC)/design.json $(wildcard $(FAST_SRC)/rtl/*.sv) tools/synth.tcl $(LAYOUT_SDC))

$(FAST_SYNTH_DIR)/qnt.v: $(FAST_SYNTH_DIR)/inputs.sum
	@mkdir -p $(FAST_SYNTH_DIR)
	@echo "fast: synthesizing release 2.0's RTL at 612.1 ps into $(FAST_SYNTH_DIR)"
	@SYNTH_SDC=$(FAST_SDC) $(call synth_run_design,$(FAST_SYNTH_DIR),$(FAST_SRC)/design.json)

fast-synth: $(FAST_SYNTH_DIR)/qnt.v

# floorplan to placement in release 1.4's outline
fast-place: fast-synth
	@$(MAKE) --no-print-directory flow $(FAST_FLOW_VARS)

fast-report: fast-place
	@$(MAKE) --no-print-directory flow-report $(FAST_FLOW_VARS)

# clock tree, routing, the timing ECO stage and the GDS
fast-backend: fast-place
	@$(MAKE) --no-print-directory backend $(FAST_FLOW_VARS)

fast-route-check: fast-backend
	tclsh flow/check_slack.tcl $(FAST_FLOW_DIR)/route_figures.txt signoff/pending route
