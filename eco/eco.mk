# Release 1.1: functional ECO on release 1.0's routed layout

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_PATCH := eco/release_1_1.patch
ECO_THREADS ?= 8
ECO_SIGNOFF_OUT = $(SIGNOFF_DIR)/qnt_eco
ECO_SOURCES = design.json $(RTL_FILES) $(wildcard model/*.sv) $(wildcard tb/*.sv tb/*.svh tb/models/*.v)
ECO_SCRIPTS := eco/eco.tcl eco/eco_steps.tcl flow/settings.tcl flow/common.tcl flow/backend.tcl \
  $(LAYOUT_SDC)

# The layout checks read the ECO's files in place; -o keeps make from
# rebuilding the release 1.0 stages under the ECO's folder.
eco_layout_make = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) RESET_X_SYNTH_NETLIST=$(ECO_SYNTH_DIR)/qnt.v \
  VIEWS_DIR=$(ECO_FLOW_DIR)/views VIEWS_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
  VIEWS_SLACK_REPORT=$(ECO_SIGNOFF_OUT)/report.json ABUTMENT_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
  ABUTMENT_DIR=$(ECO_DIR)/abutment RESET_X_DIR=$(ECO_DIR)/checks/reset_x \
  SCAN_SHIFT_DIR=$(ECO_DIR)/checks/scan_shift EXCEPTIONS_DIR=$(ECO_DIR)/checks/exceptions \
  SCAN_CAPTURE_DIR=$(ECO_DIR)/checks/scan_capture \
  EXCEPTIONS_CONFIG=signoff/qnt_eco.toml \
  -o $(ECO_FLOW_DIR)/final.odb -o $(ECO_FLOW_DIR)/final.gds -o $(ECO_FLOW_DIR)/eco.odb

.PHONY: eco-src eco-bench eco-synth eco-layout eco-equiv eco-route-check eco-signoff eco-signoff-ci eco-checks eco-views \
  eco-all

# patched copy of the RTL, model and testbench, with its design description
$(ECO_SRC)/inputs.sum: FORCE
	$(call content_stamp,$@,$(ECO_SOURCES) $(ECO_PATCH) eco/design_json.py)

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sum
	@echo "eco: applying $(ECO_PATCH) to a copy in $(ECO_SRC)"
	@rm -rf $(ECO_SRC)/copy && mkdir -p $(ECO_SRC)/copy
	@cp -r rtl model tb design.json $(ECO_SRC)/copy/
	@patch -s -p1 -d $(ECO_SRC)/copy < $(ECO_PATCH)
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb
	@mv $(ECO_SRC)/copy/rtl $(ECO_SRC)/copy/model $(ECO_SRC)/copy/tb $(ECO_SRC)/
	@python3 eco/design_json.py $(ECO_SRC)/copy/design.json $(ECO_SRC) > $@
	@rm -rf $(ECO_SRC)/copy

eco-src: $(ECO_SRC)/design.json

# the patched testbench's own runs, with the held-data check
eco-bench: eco-src
	@$(MAKE) --no-print-directory bench BENCH_ROOT=$(ECO_SRC) BENCH_DIR=$(ECO_DIR)/bench BENCH_RUNS="$(BENCH_RUNS) ranges"

# synthesis of the patched RTL
$(ECO_SYNTH_DIR)/inputs.sum: $(ECO_SRC)/design.json FORCE
	$(call content_stamp,$@,$(ECO_SRC)/design.json $(wildcard $(ECO_SRC)/rtl/*.sv) tools/synth.tcl $(LAYOUT_SDC))

$(ECO_SYNTH_DIR)/qnt.v: $(ECO_SYNTH_DIR)/inputs.sum
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "eco: synthesizing the patched RTL into $(ECO_SYNTH_DIR)"
	@$(call synth_run_design,$(ECO_SYNTH_DIR),$(ECO_SRC)/design.json)

eco-synth: $(ECO_SYNTH_DIR)/qnt.v

# The layout checks run make again with FLOW_DIR at the ECO's folder, where
# these rules would clash with the flow's own.
ifneq ($(FLOW_DIR),$(ECO_FLOW_DIR))

# the ECO on release 1.0's routed database
$(ECO_FLOW_DIR)/inputs.sum: $(FLOW_DIR)/final.odb FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/final.def $(ECO_SCRIPTS))

$(ECO_FLOW_DIR)/final.odb: $(ECO_FLOW_DIR)/inputs.sum
	@test -n "$(PNR)" || { echo "eco: PNR is not set, include tools/tools.mk"; exit 1; }
	@mkdir -p $(ECO_FLOW_DIR)
	@echo "eco: gates on $(FLOW_DIR)/final.odb"
	@start=$$(date +%s); \
	ECO_DIR=$(ECO_FLOW_DIR) $(PNR) -threads $(ECO_THREADS) -exit -log $(ECO_FLOW_DIR)/eco.log eco/eco.tcl > /dev/null \
	  || { tail -20 $(ECO_FLOW_DIR)/eco.log; exit 1; }; \
	grep -h '^eco: \|^flow: eco' $(ECO_FLOW_DIR)/eco.log; \
	echo "eco: took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FLOW_DIR)/eco.log
	@cp $(FLOW_DIR)/stitch_chains.txt $(ECO_FLOW_DIR)/stitch_chains.txt

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.odb flow/stream_gds.py
	$(PYTHON_KLAYOUT) flow/stream_gds.py --def $(ECO_FLOW_DIR)/final.def --top qnt \
	  --platform $(FLOW_HOME)/platforms/asap7 --black-box fakeram_256x64 --black-box fakeram7_64x256 \
	  --out $@ > $(ECO_FLOW_DIR)/gds.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/gds.log; exit 1; }
	@tail -3 $(ECO_FLOW_DIR)/gds.log

$(ECO_FLOW_DIR)/final.png: $(ECO_FLOW_DIR)/final.odb eco/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(ECO_FLOW_DIR) $(OPENROAD) -gui -exit -no_splash eco/picture.tcl

endif

eco-layout: $(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/final.gds $(ECO_FLOW_DIR)/final.png

# ECO netlist against the patched RTL, both without the scan outputs, with
# the patched synthesis's stages as hints
ECO_EQUIV_DIR := $(ECO_DIR)/equiv
ECO_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SRC)/design.json)

$(ECO_EQUIV_DIR)/reference_no_scan.v: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_EQUIV_DIR)
	@echo "eco: reference of the patched RTL without the scan outputs"
	@$(call equiv_reference_no_scan,$@,$(ECO_RTL)) > $(ECO_EQUIV_DIR)/reference_no_scan.log 2>&1 \
	  || { tail -20 $(ECO_EQUIV_DIR)/reference_no_scan.log; exit 1; }

$(ECO_EQUIV_DIR)/route.sum: $(ECO_FLOW_DIR)/final.odb $(ECO_EQUIV_DIR)/reference_no_scan.v $(ECO_SYNTH_DIR)/qnt.v FORCE
	$(call content_stamp,$@,$(ECO_FLOW_DIR)/final.v $(ECO_EQUIV_DIR)/reference_no_scan.v tools/equiv_job.yaml \
	  tools/equiv_netlist.py tools/tools.mk)

$(ECO_EQUIV_DIR)/route.pass: EQUIV_DIR = $(ECO_EQUIV_DIR)
$(ECO_EQUIV_DIR)/route.pass: EQUIV_WALL_S = $(EQUIV_LAYOUT_WALL_S)
$(ECO_EQUIV_DIR)/route.pass: $(ECO_EQUIV_DIR)/route.sum
	@echo "eco: $(ECO_FLOW_DIR)/final.v against the patched RTL"
	@rm -f $@
	@$(call equiv_layout_netlist,$(ECO_FLOW_DIR)/final.v,$(ECO_EQUIV_DIR)/route.v)
	@$(call equiv_layout_hints,$(ECO_SYNTH_DIR)/stages,$(ECO_EQUIV_DIR)/stages_no_scan)
	@$(call equiv_run,$(ECO_EQUIV_DIR)/reference_no_scan.v,$(ECO_EQUIV_DIR)/route.v,$(ECO_EQUIV_DIR)/stages_no_scan,route)
	@cp $(ECO_EQUIV_DIR)/route.sum $@

eco-equiv: $(ECO_EQUIV_DIR)/route.pass

# routed slack, router violations and unrouted nets of the ECO layout
eco-route-check: $(ECO_FLOW_DIR)/final.odb
	tclsh flow/check_slack.tcl $(ECO_FLOW_DIR)/route_figures.txt signoff/pending route

# sign-off of the ECO configuration
eco-signoff: eco-synth eco-layout
	$(SIGNOFF) run signoff/qnt_eco.toml $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT)

# the ECO configuration's function checks, for CI
eco-signoff-ci: eco-src
	$(SIGNOFF) run signoff/qnt_eco.toml -j $(SIGNOFF_CI_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_DIR)/ci_eco


# the project's own checks on the ECO layout and its synthesized netlist
eco-checks: eco-synth eco-layout
	@$(eco_layout_make) check-reset-x check-reset-x-fault check-vt-share
	@$(eco_layout_make) CHECK_DB=$(ECO_FLOW_DIR)/final.odb CHECK_WORK=$(ECO_DIR)/checks check-clock-tree
	@$(eco_layout_make) CHECK_SPEF=$(ECO_FLOW_DIR)/final.spef check-pass-through
	@$(eco_layout_make) check-scan-shift
	@$(eco_layout_make) check-scan-capture check-scan-capture-fault
	@FLOW_DIR=$(ECO_FLOW_DIR) FLOW_CHECK_START=$(FLOW_DIR)/scan_swap.def FLOW_CHECK_PLACED=$(ECO_FLOW_DIR)/final.def \
	  $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl

# hand-off views of the ECO layout, with the boundary, LEF and two-copy checks
eco-views: eco-layout
	@$(eco_layout_make) views check-boundary check-views-slack check-lef check-lef-fault check-abutment report-exceptions

eco-all: eco-signoff eco-checks eco-views
