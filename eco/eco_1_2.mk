# Release 1.2: hold cells for the capture mode on release 1.1's routed layout

ECO12_DIR ?= build/eco12
ECO12_FLOW_DIR := $(ECO12_DIR)/flow
ECO12_SIGNOFF_OUT = $(SIGNOFF_DIR)/qnt_1_2
ECO12_SCRIPTS := eco/eco_1_2.tcl eco/eco_1_2_func.tcl eco/eco_steps.tcl flow/settings.tcl flow/common.tcl \
  flow/backend.tcl constraints/qnt_capture.sdc $(LAYOUT_SDC)

# The layout checks read the second ECO's files in place, as for release 1.1.
eco12_layout_make = $(MAKE) --no-print-directory FLOW_DIR=$(ECO12_FLOW_DIR) RESET_X_SYNTH_NETLIST=$(ECO_SYNTH_DIR)/qnt.v \
  VIEWS_DIR=$(ECO12_FLOW_DIR)/views VIEWS_SPEF_DIR=$(ECO12_SIGNOFF_OUT)/parasitics \
  VIEWS_SLACK_REPORT=$(ECO12_SIGNOFF_OUT)/report.json ABUTMENT_SPEF_DIR=$(ECO12_SIGNOFF_OUT)/parasitics \
  ABUTMENT_DIR=$(ECO12_DIR)/abutment RESET_X_DIR=$(ECO12_DIR)/checks/reset_x \
  SCAN_SHIFT_DIR=$(ECO12_DIR)/checks/scan_shift SCAN_CAPTURE_DIR=$(ECO12_DIR)/checks/scan_capture \
  EXCEPTIONS_DIR=$(ECO12_DIR)/checks/exceptions \
  EXCEPTIONS_CONFIG=signoff/qnt_1_2.toml \
  -o $(ECO12_FLOW_DIR)/final.odb -o $(ECO12_FLOW_DIR)/final.gds -o $(ECO12_FLOW_DIR)/eco.odb

.PHONY: eco12-layout eco12-equiv eco12-route-check eco12-signoff eco12-signoff-ci eco12-scan-capture eco12-checks \
  eco12-views eco12-all ci-release-1.2

ifneq ($(FLOW_DIR),$(ECO12_FLOW_DIR))

# the second ECO on release 1.1's routed database, then func's figures
$(ECO12_FLOW_DIR)/inputs.sum: $(ECO_FLOW_DIR)/final.odb FORCE
	$(call content_stamp,$@,$(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.spef $(ECO12_SCRIPTS))

$(ECO12_FLOW_DIR)/final.odb: $(ECO12_FLOW_DIR)/inputs.sum
	@test -n "$(PNR)" || { echo "eco: PNR is not set, include tools/tools.mk"; exit 1; }
	@mkdir -p $(ECO12_FLOW_DIR)
	@echo "eco: hold cells on $(ECO_FLOW_DIR)/final.odb"
	@start=$$(date +%s); \
	FLOW_DIR=$(ECO_FLOW_DIR) ECO_DIR=$(ECO12_FLOW_DIR) $(PNR) -threads $(ECO_THREADS) -exit \
	  -log $(ECO12_FLOW_DIR)/eco.log eco/eco_1_2.tcl > /dev/null \
	  || { tail -20 $(ECO12_FLOW_DIR)/eco.log; exit 1; }; \
	FLOW_DIR=$(ECO12_FLOW_DIR) $(PNR) -threads $(ECO_THREADS) -exit \
	  -log $(ECO12_FLOW_DIR)/eco_func.log eco/eco_1_2_func.tcl > /dev/null \
	  || { tail -20 $(ECO12_FLOW_DIR)/eco_func.log; exit 1; }; \
	grep -h '^eco: \|^flow: capture\|^flow: func' $(ECO12_FLOW_DIR)/eco.log $(ECO12_FLOW_DIR)/eco_func.log; \
	echo "eco: took $$(( $$(date +%s) - start )) s" | tee -a $(ECO12_FLOW_DIR)/eco.log
	@cp $(ECO_FLOW_DIR)/stitch_chains.txt $(ECO12_FLOW_DIR)/stitch_chains.txt

$(ECO12_FLOW_DIR)/final.gds: $(ECO12_FLOW_DIR)/final.odb flow/stream_gds.py
	$(PYTHON_KLAYOUT) flow/stream_gds.py --def $(ECO12_FLOW_DIR)/final.def --top qnt \
	  --platform $(FLOW_HOME)/platforms/asap7 --black-box fakeram_256x64 --black-box fakeram7_64x256 \
	  --out $@ > $(ECO12_FLOW_DIR)/gds.log 2>&1 || { tail -20 $(ECO12_FLOW_DIR)/gds.log; exit 1; }
	@tail -3 $(ECO12_FLOW_DIR)/gds.log

$(ECO12_FLOW_DIR)/final.png: $(ECO12_FLOW_DIR)/final.odb eco/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(ECO12_FLOW_DIR) ECO_HIGHLIGHT="eco11_* 0 eco12_* 1" \
	  $(OPENROAD) -gui -exit -no_splash eco/picture.tcl

endif

eco12-layout: $(ECO12_FLOW_DIR)/final.odb $(ECO12_FLOW_DIR)/final.gds $(ECO12_FLOW_DIR)/final.png

# the second ECO's netlist against the patched RTL, as for release 1.1
ECO12_EQUIV_DIR := $(ECO12_DIR)/equiv

$(ECO12_EQUIV_DIR)/route.sum: $(ECO12_FLOW_DIR)/final.odb $(ECO_EQUIV_DIR)/reference_no_scan.v $(ECO_SYNTH_DIR)/qnt.v FORCE
	$(call content_stamp,$@,$(ECO12_FLOW_DIR)/final.v $(ECO_EQUIV_DIR)/reference_no_scan.v tools/equiv_job.yaml \
	  tools/equiv_netlist.py tools/tools.mk)

$(ECO12_EQUIV_DIR)/route.pass: EQUIV_DIR = $(ECO12_EQUIV_DIR)
$(ECO12_EQUIV_DIR)/route.pass: EQUIV_WALL_S = $(EQUIV_LAYOUT_WALL_S)
$(ECO12_EQUIV_DIR)/route.pass: $(ECO12_EQUIV_DIR)/route.sum
	@echo "eco: $(ECO12_FLOW_DIR)/final.v against the patched RTL"
	@rm -f $@
	@$(call equiv_layout_netlist,$(ECO12_FLOW_DIR)/final.v,$(ECO12_EQUIV_DIR)/route.v)
	@$(call equiv_layout_hints,$(ECO_SYNTH_DIR)/stages,$(ECO12_EQUIV_DIR)/stages_no_scan)
	@$(call equiv_run,$(ECO_EQUIV_DIR)/reference_no_scan.v,$(ECO12_EQUIV_DIR)/route.v,$(ECO12_EQUIV_DIR)/stages_no_scan,route)
	@cp $(ECO12_EQUIV_DIR)/route.sum $@

eco12-equiv: $(ECO12_EQUIV_DIR)/route.pass

# routed slack of both modes, router violations and unrouted nets
eco12-route-check: $(ECO12_FLOW_DIR)/final.odb
	tclsh flow/check_slack.tcl $(ECO12_FLOW_DIR)/route_figures.txt signoff/pending route

# sign-off of release 1.2
eco12-signoff: eco-synth eco12-layout
	$(SIGNOFF) run signoff/qnt_1_2.toml $(SIGNOFF_ARGS) --out $(ECO12_SIGNOFF_OUT)

# release 1.2's function checks, for CI; its design is release 1.1's
eco12-signoff-ci: eco-src
	$(SIGNOFF) run signoff/qnt_1_2.toml -j $(SIGNOFF_CI_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_DIR)/ci_1_2

# Release 1.2's part of CI: the function checks of its configuration, the
# patched copy's own testbench runs and the synthesis that the proofs of
# the ECO netlists take their hints from.
ci-release-1.2: eco12-signoff-ci
	$(MAKE) eco-bench
	$(MAKE) eco-synth

# load, capture and unload every chain of release 1.2's routed netlist, and
# the capture check's failing cases
eco12-scan-capture: eco12-layout
	@$(eco12_layout_make) check-scan-capture check-scan-capture-fault

# the project's own checks on the second ECO's layout
eco12-checks: eco-synth eco12-layout
	@$(eco12_layout_make) check-reset-x check-reset-x-fault check-vt-share
	@$(eco12_layout_make) CHECK_DB=$(ECO12_FLOW_DIR)/final.odb CHECK_WORK=$(ECO12_DIR)/checks check-clock-tree
	@$(eco12_layout_make) CHECK_SPEF=$(ECO12_FLOW_DIR)/final.spef check-pass-through
	@$(eco12_layout_make) check-scan-shift check-scan-capture check-scan-capture-fault
	@FLOW_DIR=$(ECO12_FLOW_DIR) FLOW_CHECK_START=$(FLOW_DIR)/scan_swap.def FLOW_CHECK_PLACED=$(ECO12_FLOW_DIR)/final.def \
	  $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl

# hand-off views of release 1.2, with the boundary, LEF and two-copy checks
eco12-views: eco12-layout
	@$(eco12_layout_make) views check-boundary check-boundary-fault check-views-slack check-lef check-lef-fault check-abutment report-exceptions

eco12-all: eco12-signoff eco12-checks eco12-views
