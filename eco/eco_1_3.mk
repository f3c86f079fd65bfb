# Release 1.3: revision field and spare-cell groups on release 1.2's routed layout

ECO13_DIR ?= build/eco13
ECO13_SRC := $(ECO13_DIR)/src
ECO13_SYNTH_DIR := $(ECO13_DIR)/synth
ECO13_FLOW_DIR := $(ECO13_DIR)/flow
ECO13_EQUIV_DIR := $(ECO13_DIR)/equiv
ECO13_PATCHES := eco/release_1_1.patch eco/release_1_3.patch
ECO13_SIGNOFF_OUT = $(SIGNOFF_DIR)/qnt_1_3
ECO13_SCRIPTS := eco/eco_1_3.tcl eco/eco_1_2_func.tcl eco/eco_steps.tcl flow/settings.tcl flow/common.tcl \
  flow/backend.tcl constraints/qnt_capture.sdc $(LAYOUT_SDC)

# The layout checks read the third ECO's files in place, as for release 1.2.
eco13_layout_make = $(MAKE) --no-print-directory FLOW_DIR=$(ECO13_FLOW_DIR) RESET_X_SYNTH_NETLIST=$(ECO13_SYNTH_DIR)/qnt.v \
  VIEWS_DIR=$(ECO13_FLOW_DIR)/views VIEWS_SPEF_DIR=$(ECO13_SIGNOFF_OUT)/parasitics \
  VIEWS_SLACK_REPORT=$(ECO13_SIGNOFF_OUT)/report.json ABUTMENT_SPEF_DIR=$(ECO13_SIGNOFF_OUT)/parasitics \
  ABUTMENT_DIR=$(ECO13_DIR)/abutment RESET_X_DIR=$(ECO13_DIR)/checks/reset_x \
  SCAN_SHIFT_DIR=$(ECO13_DIR)/checks/scan_shift SCAN_CAPTURE_DIR=$(ECO13_DIR)/checks/scan_capture \
  EXCEPTIONS_DIR=$(ECO13_DIR)/checks/exceptions \
  EXCEPTIONS_CONFIG=signoff/qnt_1_3.toml \
  -o $(ECO13_FLOW_DIR)/final.odb -o $(ECO13_FLOW_DIR)/final.gds -o $(ECO13_FLOW_DIR)/eco.odb

.PHONY: eco13-src eco13-bench eco13-synth eco13-layout eco13-equiv eco13-route-check eco13-signoff eco13-signoff-ci \
  eco13-scan-capture eco13-bench-netlist eco13-spares eco13-checks eco13-views eco13-all ci-release-1.3

# copy of the RTL, model and testbench with both functional patches
$(ECO13_SRC)/inputs.sum: FORCE
	$(call content_stamp,$@,$(ECO_SOURCES) $(ECO13_PATCHES) eco/design_json.py)

$(ECO13_SRC)/design.json: $(ECO13_SRC)/inputs.sum
	@echo "eco: applying $(ECO13_PATCHES) to a copy in $(ECO13_SRC)"
	@rm -rf $(ECO13_SRC)/copy && mkdir -p $(ECO13_SRC)/copy
	@cp -r rtl model tb design.json $(ECO13_SRC)/copy/
	@for patch in $(ECO13_PATCHES); do patch -s -p1 -d $(ECO13_SRC)/copy < $$patch || exit 1; done
	@rm -rf $(ECO13_SRC)/rtl $(ECO13_SRC)/model $(ECO13_SRC)/tb
	@mv $(ECO13_SRC)/copy/rtl $(ECO13_SRC)/copy/model $(ECO13_SRC)/copy/tb $(ECO13_SRC)/
	@python3 eco/design_json.py $(ECO13_SRC)/copy/design.json $(ECO13_SRC) > $@
	@rm -rf $(ECO13_SRC)/copy

eco13-src: $(ECO13_SRC)/design.json

# the patched testbench's own runs, with the held-data check
eco13-bench: eco13-src
	@$(MAKE) --no-print-directory bench BENCH_ROOT=$(ECO13_SRC) BENCH_DIR=$(ECO13_DIR)/bench \
	  BENCH_RUNS="$(BENCH_RUNS) ranges"

# synthesis of the patched RTL
$(ECO13_SYNTH_DIR)/inputs.sum: $(ECO13_SRC)/design.json FORCE
	$(call content_stamp,$@,$(ECO13_SRC)/design.json $(wildcard $(ECO13_SRC)/rtl/*.sv) tools/synth.tcl $(LAYOUT_SDC))

$(ECO13_SYNTH_DIR)/qnt.v: $(ECO13_SYNTH_DIR)/inputs.sum
	@mkdir -p $(ECO13_SYNTH_DIR)
	@echo "eco: synthesizing release 1.3's RTL into $(ECO13_SYNTH_DIR)"
	@$(call synth_run_design,$(ECO13_SYNTH_DIR),$(ECO13_SRC)/design.json)

eco13-synth: $(ECO13_SYNTH_DIR)/qnt.v

ifneq ($(FLOW_DIR),$(ECO13_FLOW_DIR))

# the third ECO on release 1.2's routed database, then func's figures
$(ECO13_FLOW_DIR)/inputs.sum: $(ECO12_FLOW_DIR)/final.odb FORCE
	$(call content_stamp,$@,$(ECO12_FLOW_DIR)/final.def $(ECO12_FLOW_DIR)/final.spef $(ECO13_SCRIPTS))

$(ECO13_FLOW_DIR)/final.odb: $(ECO13_FLOW_DIR)/inputs.sum
	@test -n "$(PNR)" || { echo "eco: PNR is not set, include tools/tools.mk"; exit 1; }
	@mkdir -p $(ECO13_FLOW_DIR)
	@echo "eco: revision field and spare groups on $(ECO12_FLOW_DIR)/final.odb"
	@start=$$(date +%s); \
	FLOW_DIR=$(ECO12_FLOW_DIR) ECO_DIR=$(ECO13_FLOW_DIR) $(PNR) -threads $(ECO_THREADS) -exit \
	  -log $(ECO13_FLOW_DIR)/eco.log eco/eco_1_3.tcl > /dev/null \
	  || { tail -20 $(ECO13_FLOW_DIR)/eco.log; exit 1; }; \
	FLOW_DIR=$(ECO13_FLOW_DIR) $(PNR) -threads $(ECO_THREADS) -exit \
	  -log $(ECO13_FLOW_DIR)/eco_func.log eco/eco_1_2_func.tcl > /dev/null \
	  || { tail -20 $(ECO13_FLOW_DIR)/eco_func.log; exit 1; }; \
	grep -h '^eco: \|^flow: capture\|^flow: func' $(ECO13_FLOW_DIR)/eco.log $(ECO13_FLOW_DIR)/eco_func.log; \
	echo "eco: took $$(( $$(date +%s) - start )) s" | tee -a $(ECO13_FLOW_DIR)/eco.log
	@cp $(ECO12_FLOW_DIR)/stitch_chains.txt $(ECO13_FLOW_DIR)/stitch_chains.txt

$(ECO13_FLOW_DIR)/final.gds: $(ECO13_FLOW_DIR)/final.odb flow/stream_gds.py
	$(PYTHON_KLAYOUT) flow/stream_gds.py --def $(ECO13_FLOW_DIR)/final.def --top qnt \
	  --platform $(FLOW_HOME)/platforms/asap7 --black-box fakeram_256x64 --black-box fakeram7_64x256 \
	  --out $@ > $(ECO13_FLOW_DIR)/gds.log 2>&1 || { tail -20 $(ECO13_FLOW_DIR)/gds.log; exit 1; }
	@tail -3 $(ECO13_FLOW_DIR)/gds.log

$(ECO13_FLOW_DIR)/final.png: $(ECO13_FLOW_DIR)/final.odb eco/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(ECO13_FLOW_DIR) ECO_HIGHLIGHT="eco11_* 0 eco12_* 1 eco13_* 2 spare_* 3" \
	  $(OPENROAD) -gui -exit -no_splash eco/picture.tcl

endif

eco13-layout: $(ECO13_FLOW_DIR)/final.odb $(ECO13_FLOW_DIR)/final.gds $(ECO13_FLOW_DIR)/final.png

# the third ECO's netlist against release 1.3's RTL, with its synthesis's
# stages as hints
ECO13_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO13_SRC)/design.json)

$(ECO13_EQUIV_DIR)/reference_no_scan.v: $(ECO13_SRC)/design.json
	@mkdir -p $(ECO13_EQUIV_DIR)
	@echo "eco: reference of release 1.3's RTL without the scan outputs"
	@$(call equiv_reference_no_scan,$@,$(ECO13_RTL)) > $(ECO13_EQUIV_DIR)/reference_no_scan.log 2>&1 || { tail -20 $(ECO13_EQUIV_DIR)/reference_no_scan.log; exit 1; }

$(ECO13_EQUIV_DIR)/route.sum: $(ECO13_FLOW_DIR)/final.odb $(ECO13_EQUIV_DIR)/reference_no_scan.v $(ECO13_SYNTH_DIR)/qnt.v FORCE
	$(call content_stamp,$@,$(ECO13_FLOW_DIR)/final.v $(ECO13_EQUIV_DIR)/reference_no_scan.v tools/equiv_job.yaml \
	  tools/equiv_netlist.py tools/tools.mk)

$(ECO13_EQUIV_DIR)/route.pass: EQUIV_DIR = $(ECO13_EQUIV_DIR)
$(ECO13_EQUIV_DIR)/route.pass: EQUIV_WALL_S = $(EQUIV_LAYOUT_WALL_S)
$(ECO13_EQUIV_DIR)/route.pass: $(ECO13_EQUIV_DIR)/route.sum
	@echo "eco: $(ECO13_FLOW_DIR)/final.v against release 1.3's RTL"
	@rm -f $@
	@$(call equiv_layout_netlist,$(ECO13_FLOW_DIR)/final.v,$(ECO13_EQUIV_DIR)/route.v)
	@$(call equiv_layout_hints,$(ECO13_SYNTH_DIR)/stages,$(ECO13_EQUIV_DIR)/stages_no_scan)
	@$(call equiv_run,$(ECO13_EQUIV_DIR)/reference_no_scan.v,$(ECO13_EQUIV_DIR)/route.v,$(ECO13_EQUIV_DIR)/stages_no_scan,route)
	@cp $(ECO13_EQUIV_DIR)/route.sum $@

eco13-equiv: $(ECO13_EQUIV_DIR)/route.pass

# routed slack of func and capture, router violations and unrouted nets
eco13-route-check: $(ECO13_FLOW_DIR)/final.odb
	tclsh flow/check_slack.tcl $(ECO13_FLOW_DIR)/route_figures.txt signoff/pending route

# sign-off of release 1.3
eco13-signoff: eco13-synth eco13-layout
	$(SIGNOFF) run signoff/qnt_1_3.toml $(SIGNOFF_ARGS) --out $(ECO13_SIGNOFF_OUT)

# release 1.3's function checks, for CI
eco13-signoff-ci: eco13-src
	$(SIGNOFF) run signoff/qnt_1_3.toml -j $(SIGNOFF_CI_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_DIR)/ci_1_3

# Release 1.3's part of CI: the function checks of its configuration, the
# patched copy's own testbench runs and the syntheses that the proofs of the
# ECO netlists take their hints from.
ci-release-1.3: eco13-signoff-ci
	$(MAKE) eco13-bench
	$(MAKE) -j2 eco-synth eco13-synth

# The patched testbench on release 1.3's routed netlist reads release 1.3's
# ID, and on release 1.2's it must fail on the ID alone.
eco13-bench-netlist: eco13-src eco13-layout
	@$(MAKE) --no-print-directory bench-netlist BENCH_ROOT=$(ECO13_SRC) BENCH_NETLIST=$(ECO13_FLOW_DIR)/final.v \
	  BENCH_DIR=$(ECO13_DIR)/bench
	@$(MAKE) --no-print-directory bench-netlist-fault BENCH_ROOT=$(ECO13_SRC) BENCH_NETLIST_FAULT=$(ECO12_FLOW_DIR)/final.v \
	  BENCH_DIR=$(ECO13_DIR)/bench

# spare groups, their ties and reach, and the revision ties on the layout
eco13-spares: eco13-layout
	@$(eco13_layout_make) SPARES_DIR=$(ECO13_DIR)/checks/spares check-spares check-spares-fault

# load, capture and unload every chain of release 1.3's routed netlist
eco13-scan-capture: eco13-layout
	@$(eco13_layout_make) check-scan-capture check-scan-capture-fault

# the project's own checks on the third ECO's layout
eco13-checks: eco13-synth eco13-layout
	@$(eco13_layout_make) check-reset-x check-reset-x-fault check-vt-share
	@$(eco13_layout_make) CHECK_DB=$(ECO13_FLOW_DIR)/final.odb CHECK_WORK=$(ECO13_DIR)/checks check-clock-tree
	@$(eco13_layout_make) CHECK_SPEF=$(ECO13_FLOW_DIR)/final.spef PASS_THROUGH_DIR=$(ECO13_DIR)/checks/pass_through \
	  check-pass-through check-pass-through-fault
	@$(eco13_layout_make) check-scan-shift check-scan-capture check-scan-capture-fault
	@$(MAKE) --no-print-directory eco13-spares eco13-bench-netlist
	@$(eco13_layout_make) SPARES_DIR=$(ECO13_DIR)/checks/spares SPARES_TIMING=$(ECO13_SIGNOFF_OUT)/timing/func/SS/sta.tsv \
	  report-spare-reach
	@FLOW_DIR=$(ECO13_FLOW_DIR) FLOW_CHECK_START=$(FLOW_DIR)/scan_swap.def FLOW_CHECK_PLACED=$(ECO13_FLOW_DIR)/final.def \
	  $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl

# hand-off views of release 1.3, with the boundary, LEF and two-copy checks
eco13-views: eco13-layout
	@$(eco13_layout_make) views $(ECO13_FLOW_DIR)/views/qnt_spares.txt $(ECO13_FLOW_DIR)/views/qnt.def \
	  check-boundary check-boundary-fault check-views-slack check-lef check-lef-fault check-abutment report-exceptions \
	  check-scan-chains check-scan-chains-fault

eco13-all: eco13-signoff eco13-checks eco13-views
