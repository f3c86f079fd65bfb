# Release 1.4: ERROR_ADDR from spare cells, a metal-only change on release 1.3's routed layout

ECO14_DIR ?= build/eco14
ECO14_SRC := $(ECO14_DIR)/src
ECO14_SYNTH_DIR := $(ECO14_DIR)/synth
ECO14_FLOW_DIR := $(ECO14_DIR)/flow
ECO14_EQUIV_DIR := $(ECO14_DIR)/equiv
ECO14_PATCHES := eco/release_1_1.patch eco/release_1_3.patch eco/release_1_4.patch
ECO14_SIGNOFF_OUT = $(SIGNOFF_DIR)/qnt_1_4
ECO14_BENCH_RUNS = $(BENCH_RUNS) ranges error_addr

.PHONY: eco14-src eco14-bench eco14-synth

# copy of the RTL, model and testbench with the three functional patches
$(ECO14_SRC)/inputs.sum: FORCE
	$(call content_stamp,$@,$(ECO_SOURCES) $(ECO14_PATCHES) eco/design_json.py)

$(ECO14_SRC)/design.json: $(ECO14_SRC)/inputs.sum
	@echo "eco: applying $(ECO14_PATCHES) to a copy in $(ECO14_SRC)"
	@rm -rf $(ECO14_SRC)/copy && mkdir -p $(ECO14_SRC)/copy
	@cp -r rtl model tb design.json $(ECO14_SRC)/copy/
	@for patch in $(ECO14_PATCHES); do patch -s -p1 -d $(ECO14_SRC)/copy < $$patch || exit 1; done
	@rm -rf $(ECO14_SRC)/rtl $(ECO14_SRC)/model $(ECO14_SRC)/tb
	@mv $(ECO14_SRC)/copy/rtl $(ECO14_SRC)/copy/model $(ECO14_SRC)/copy/tb $(ECO14_SRC)/
	@python3 eco/design_json.py $(ECO14_SRC)/copy/design.json $(ECO14_SRC) > $@
	@rm -rf $(ECO14_SRC)/copy

eco14-src: $(ECO14_SRC)/design.json

# the patched testbench's own runs, with the held-data check
eco14-bench: eco14-src
	@$(MAKE) --no-print-directory bench BENCH_ROOT=$(ECO14_SRC) BENCH_DIR=$(ECO14_DIR)/bench \
	  BENCH_RUNS="$(ECO14_BENCH_RUNS)"

# synthesis of the patched RTL
$(ECO14_SYNTH_DIR)/inputs.sum: $(ECO14_SRC)/design.json FORCE
	$(call content_stamp,$@,$(ECO14_SRC)/design.json $(wildcard $(ECO14_SRC)/rtl/*.sv) tools/synth.tcl $(LAYOUT_SDC))

$(ECO14_SYNTH_DIR)/qnt.v: $(ECO14_SYNTH_DIR)/inputs.sum
	@mkdir -p $(ECO14_SYNTH_DIR)
	@echo "eco: synthesizing release 1.4's RTL into $(ECO14_SYNTH_DIR)"
	@$(call synth_run_design,$(ECO14_SYNTH_DIR),$(ECO14_SRC)/design.json)

eco14-synth: $(ECO14_SYNTH_DIR)/qnt.v
include eco/eco_1_4_bench.mk

ECO14_SCRIPTS := eco/eco_1_4.tcl eco/release_1_4_plan.txt eco/eco_1_2_func.tcl eco/eco_steps.tcl flow/settings.tcl \
  flow/common.tcl flow/backend.tcl constraints/qnt_capture.sdc $(LAYOUT_SDC)

.PHONY: eco14-layout

ifneq ($(FLOW_DIR),$(ECO14_FLOW_DIR))

# the fourth ECO on release 1.3's routed database, then func's figures
$(ECO14_FLOW_DIR)/inputs.sum: $(ECO13_FLOW_DIR)/final.odb FORCE
	$(call content_stamp,$@,$(ECO13_FLOW_DIR)/final.def $(ECO13_FLOW_DIR)/final.spef $(ECO14_SCRIPTS))

$(ECO14_FLOW_DIR)/final.odb: $(ECO14_FLOW_DIR)/inputs.sum
	@test -n "$(PNR)" || { echo "eco: PNR is not set, include tools/tools.mk"; exit 1; }
	@mkdir -p $(ECO14_FLOW_DIR)
	@echo "eco: ERROR_ADDR from spare cells on $(ECO13_FLOW_DIR)/final.odb"
	@start=$$(date +%s); \
	FLOW_DIR=$(ECO13_FLOW_DIR) ECO_DIR=$(ECO14_FLOW_DIR) $(PNR) -threads $(ECO_THREADS) -exit \
	  -log $(ECO14_FLOW_DIR)/eco.log eco/eco_1_4.tcl > /dev/null \
	  || { tail -20 $(ECO14_FLOW_DIR)/eco.log; exit 1; }; \
	FLOW_DIR=$(ECO14_FLOW_DIR) $(PNR) -threads $(ECO_THREADS) -exit \
	  -log $(ECO14_FLOW_DIR)/eco_func.log eco/eco_1_2_func.tcl > /dev/null \
	  || { tail -20 $(ECO14_FLOW_DIR)/eco_func.log; exit 1; }; \
	grep -h '^eco: \|^flow: capture\|^flow: func' $(ECO14_FLOW_DIR)/eco.log $(ECO14_FLOW_DIR)/eco_func.log; \
	echo "eco: took $$(( $$(date +%s) - start )) s" | tee -a $(ECO14_FLOW_DIR)/eco.log
	@cp $(ECO13_FLOW_DIR)/stitch_chains.txt $(ECO14_FLOW_DIR)/stitch_chains.txt

$(ECO14_FLOW_DIR)/final.gds: $(ECO14_FLOW_DIR)/final.odb flow/stream_gds.py
	$(PYTHON_KLAYOUT) flow/stream_gds.py --def $(ECO14_FLOW_DIR)/final.def --top qnt \
	  --platform $(FLOW_HOME)/platforms/asap7 --black-box fakeram_256x64 --black-box fakeram7_64x256 \
	  --out $@ > $(ECO14_FLOW_DIR)/gds.log 2>&1 || { tail -20 $(ECO14_FLOW_DIR)/gds.log; exit 1; }
	@tail -3 $(ECO14_FLOW_DIR)/gds.log

$(ECO14_FLOW_DIR)/final.png: $(ECO14_FLOW_DIR)/final.odb eco/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(ECO14_FLOW_DIR) ECO_HIGHLIGHT="eco11_* 0 eco12_* 1 eco13_* 2 spare_* 3" \
	  $(OPENROAD) -gui -exit -no_splash eco/picture.tcl

endif

eco14-layout: $(ECO14_FLOW_DIR)/final.odb $(ECO14_FLOW_DIR)/final.gds $(ECO14_FLOW_DIR)/final.png

.PHONY: eco14-equiv eco14-route-check eco14-signoff eco14-signoff-ci ci-release-1.4 eco14-bench-netlist

# the fourth ECO's netlist against release 1.4's RTL, with its synthesis's
# stages as hints
ECO14_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO14_SRC)/design.json)

$(ECO14_EQUIV_DIR)/reference_no_scan.v: $(ECO14_SRC)/design.json
	@mkdir -p $(ECO14_EQUIV_DIR)
	@echo "eco: reference of release 1.4's RTL without the scan outputs"
	@$(call equiv_reference_no_scan,$@,$(ECO14_RTL)) > $(ECO14_EQUIV_DIR)/reference_no_scan.log 2>&1 || { tail -20 $(ECO14_EQUIV_DIR)/reference_no_scan.log; exit 1; }

$(ECO14_EQUIV_DIR)/route.sum: $(ECO14_FLOW_DIR)/final.odb $(ECO14_EQUIV_DIR)/reference_no_scan.v $(ECO14_SYNTH_DIR)/qnt.v FORCE
	$(call content_stamp,$@,$(ECO14_FLOW_DIR)/final.v $(ECO14_EQUIV_DIR)/reference_no_scan.v tools/equiv_job.yaml \
	  tools/equiv_netlist.py tools/tools.mk eco/rename_registers.py eco/eco_1_4.mk)

$(ECO14_EQUIV_DIR)/route.pass: EQUIV_DIR = $(ECO14_EQUIV_DIR)
$(ECO14_EQUIV_DIR)/route.pass: EQUIV_WALL_S = $(EQUIV_LAYOUT_WALL_S)
$(ECO14_EQUIV_DIR)/route.pass: $(ECO14_EQUIV_DIR)/route.sum
	@echo "eco: $(ECO14_FLOW_DIR)/final.v against release 1.4's RTL"
	@rm -f $@
	@$(call equiv_layout_netlist,$(ECO14_FLOW_DIR)/final.v,$(ECO14_EQUIV_DIR)/route.v)
	@python3 eco/rename_registers.py $(ECO14_EQUIV_DIR)/route.v $(ECO14_EQUIV_DIR)/route.v $(ECO14_REGISTER_MAP)
	@$(call equiv_layout_hints,$(ECO14_SYNTH_DIR)/stages,$(ECO14_EQUIV_DIR)/stages_no_scan)
	@$(call equiv_run,$(ECO14_EQUIV_DIR)/reference_no_scan.v,$(ECO14_EQUIV_DIR)/route.v,$(ECO14_EQUIV_DIR)/stages_no_scan,route)
	@cp $(ECO14_EQUIV_DIR)/route.sum $@

eco14-equiv: $(ECO14_EQUIV_DIR)/route.pass

# The spare flip-flops of ERROR_ADDR under the names that synthesis gives
# its registers, so that the proof pairs them by name.
ECO14_REGISTER_MAP = $(foreach pair,g26_ff0:0 g23_ff0:1 g26_ff1:2 g01_ff0:3 g40_ff0:4 g01_ff1:5 g40_ff1:6 g23_ff1:7,\
  'spare_$(word 1,$(subst :, ,$(pair)))=u_ring.error_addr_q[$(word 2,$(subst :, ,$(pair)))]$$_DFFE_PP_')

# routed slack of func and capture, router violations and unrouted nets
eco14-route-check: $(ECO14_FLOW_DIR)/final.odb
	tclsh flow/check_slack.tcl $(ECO14_FLOW_DIR)/route_figures.txt signoff/pending route

# sign-off of release 1.4
eco14-signoff: eco14-synth eco14-layout
	$(SIGNOFF) run signoff/qnt_1_4.toml $(SIGNOFF_ARGS) --out $(ECO14_SIGNOFF_OUT)

# release 1.4's function checks, for CI
eco14-signoff-ci: eco14-src
	$(SIGNOFF) run signoff/qnt_1_4.toml -j $(SIGNOFF_CI_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_DIR)/ci_1_4

# Release 1.4's part of CI: the function checks of its configuration, the
# patched copy's own testbench runs with the mutants of the new register,
# and the syntheses that the proofs of the ECO netlists take their hints from.
ci-release-1.4: eco14-signoff-ci
	$(MAKE) eco14-bench
	$(MAKE) eco14-bench-mutants
	$(MAKE) -j2 eco-synth eco14-synth

# The patched testbench on release 1.4's routed netlist reads release 1.4's
# ID and ERROR_ADDR; on release 1.3's it must fail on the ID and the new
# register's reads alone.
ECO14_NETLIST_RUNS = malformed error_addr
ECO14_NETLIST_NEW = addr 03 data\|MISMATCH error_addr: 

eco14-bench-netlist: eco14-src eco14-layout
	@$(MAKE) --no-print-directory bench-netlist BENCH_ROOT=$(ECO14_SRC) BENCH_NETLIST=$(ECO14_FLOW_DIR)/final.v \
	  BENCH_DIR=$(ECO14_DIR)/bench BENCH_NETLIST_RUNS="$(ECO14_NETLIST_RUNS)"
	@$(MAKE) --no-print-directory bench-netlist-fault BENCH_ROOT=$(ECO14_SRC) BENCH_NETLIST_FAULT=$(ECO13_FLOW_DIR)/final.v \
	  BENCH_NETLIST_FAULT_ID=514e5413 BENCH_NETLIST_FAULT_NEW="$(ECO14_NETLIST_NEW)" BENCH_DIR=$(ECO14_DIR)/bench \
	  BENCH_NETLIST_RUNS="$(ECO14_NETLIST_RUNS)"

# mask layers changed from release 1.3, and the failing case of one cell moved
MASKS_BEFORE = $(ECO13_FLOW_DIR)/final.gds
MASKS_AFTER = $(ECO14_FLOW_DIR)/final.gds
MASKS_PREVIOUS = $(ECO12_FLOW_DIR)/final.gds
MASKS_FAULT_SOURCE = $(ECO14_FLOW_DIR)/final.gds
MASKS_DIR = $(ECO14_DIR)/masks
include checks/masks/masks.mk

.PHONY: eco14-masks

eco14-masks: eco14-layout $(ECO13_FLOW_DIR)/final.gds $(ECO12_FLOW_DIR)/final.gds
	@$(MAKE) --no-print-directory check-masks check-masks-fault check-components check-components-fault

# The layout checks read the fourth ECO's files in place, with the plan that
# tells used spare cells from free ones.
ECO14_PLAN := eco/release_1_4_plan.txt
eco14_layout_make = $(MAKE) --no-print-directory FLOW_DIR=$(ECO14_FLOW_DIR) RESET_X_SYNTH_NETLIST=$(ECO14_SYNTH_DIR)/qnt.v \
  VIEWS_DIR=$(ECO14_FLOW_DIR)/views VIEWS_SPEF_DIR=$(ECO14_SIGNOFF_OUT)/parasitics \
  VIEWS_SLACK_REPORT=$(ECO14_SIGNOFF_OUT)/report.json ABUTMENT_SPEF_DIR=$(ECO14_SIGNOFF_OUT)/parasitics \
  ABUTMENT_DIR=$(ECO14_DIR)/abutment RESET_X_DIR=$(ECO14_DIR)/checks/reset_x \
  SCAN_SHIFT_DIR=$(ECO14_DIR)/checks/scan_shift SCAN_CAPTURE_DIR=$(ECO14_DIR)/checks/scan_capture \
  EXCEPTIONS_DIR=$(ECO14_DIR)/checks/exceptions EXCEPTIONS_CONFIG=signoff/qnt_1_4.toml \
  SPARES_PLAN=$(ECO14_PLAN) SPARES_REVISION=0x14 SPARES_LIST=$(ECO13_FLOW_DIR)/spares.txt \
  SPARES_START_DEF=$(ECO13_FLOW_DIR)/final.def SPARES_FAULT_GROUP=spare_g02 \
  -o $(ECO14_FLOW_DIR)/final.odb -o $(ECO14_FLOW_DIR)/final.gds -o $(ECO14_FLOW_DIR)/eco.odb

.PHONY: eco14-spares eco14-scan-capture eco14-checks eco14-views eco14-all

# spare cells against the plan, their ties, and the revision ties on the layout
eco14-spares: eco14-layout
	@$(eco14_layout_make) SPARES_DIR=$(ECO14_DIR)/checks/spares check-spares check-spares-fault

# load, capture and unload every chain of release 1.4's routed netlist
eco14-scan-capture: eco14-layout
	@$(eco14_layout_make) check-scan-capture check-scan-capture-fault

# the project's own checks on the fourth ECO's layout
eco14-checks: eco14-synth eco14-layout
	@$(eco14_layout_make) check-reset-x check-reset-x-fault check-vt-share
	@$(eco14_layout_make) CHECK_DB=$(ECO14_FLOW_DIR)/final.odb CHECK_WORK=$(ECO14_DIR)/checks check-clock-tree
	@$(eco14_layout_make) CHECK_DB=$(ECO14_FLOW_DIR)/final.odb CHECK_WORK=$(ECO14_DIR)/checks/ring_clk \
	  CHECK_CLOCK=ring_clk CHECK_SRAMS=0 check-clock-tree
	@$(eco14_layout_make) CHECK_SPEF=$(ECO14_FLOW_DIR)/final.spef PASS_THROUGH_DIR=$(ECO14_DIR)/checks/pass_through \
	  check-pass-through check-pass-through-fault
	@$(eco14_layout_make) check-scan-shift check-scan-capture check-scan-capture-fault
	@$(MAKE) --no-print-directory eco14-spares eco14-bench-netlist eco14-masks eco14-nets
	@$(eco14_layout_make) SPARES_DIR=$(ECO14_DIR)/checks/spares SPARES_TIMING=$(ECO14_SIGNOFF_OUT)/timing/func/SS/sta.tsv \
	  report-spare-reach
	@FLOW_DIR=$(ECO14_FLOW_DIR) FLOW_CHECK_START=$(FLOW_DIR)/scan_swap.def FLOW_CHECK_PLACED=$(ECO14_FLOW_DIR)/final.def \
	  $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl

# hand-off views of release 1.4, with the boundary, LEF and two-copy checks
eco14-views: eco14-layout
	@$(eco14_layout_make) views $(ECO14_FLOW_DIR)/views/qnt_spares.txt $(ECO14_FLOW_DIR)/views/qnt.def \
	  check-boundary check-boundary-fault check-views-slack check-lef check-lef-fault check-abutment report-exceptions \
	  check-scan-chains check-scan-chains-fault

eco14-all: eco14-signoff eco14-checks eco14-views

# The nets whose pins or wires differ from release 1.3's DEF must be exactly
# the ones that the change lists, within the goal of nets routed again, and
# the comparison must fail on a list without its first net.
ECO14_NETS_GOAL = 157

.PHONY: eco14-nets

eco14-nets: eco14-layout
	@echo "check: nets of $(ECO13_FLOW_DIR)/final.def against $(ECO14_FLOW_DIR)/final.def"
	@python3 checks/masks/nets.py $(ECO13_FLOW_DIR)/final.def $(ECO14_FLOW_DIR)/final.def \
	  $(ECO14_FLOW_DIR)/eco_touched.txt --goal $(ECO14_NETS_GOAL)
	@mkdir -p $(ECO14_DIR)/checks/nets
	@grep -v '^#' $(ECO14_FLOW_DIR)/eco_touched.txt | sed 1d > $(ECO14_DIR)/checks/nets/short.txt
	@first=$$(grep -v '^#' $(ECO14_FLOW_DIR)/eco_touched.txt | head -1); \
	if python3 checks/masks/nets.py $(ECO13_FLOW_DIR)/final.def $(ECO14_FLOW_DIR)/final.def \
	     $(ECO14_DIR)/checks/nets/short.txt > $(ECO14_DIR)/checks/nets/fault.log 2>&1; then \
	  echo "check: FAIL the comparison passes a list without $$first"; exit 1; \
	elif grep -qxF "nets: $$first differs but is not in the change's list" $(ECO14_DIR)/checks/nets/fault.log; then \
	  echo "check: PASS the comparison fails on a list without $$first, and names it"; \
	else \
	  tail -3 $(ECO14_DIR)/checks/nets/fault.log; echo "check: FAIL the comparison did not name $$first"; exit 1; \
	fi
