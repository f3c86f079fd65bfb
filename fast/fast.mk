# Release 2.1: the fast speed grade at 1.6335 GHz, built from RTL

FAST_DIR ?= build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_SYNTH_DIR := $(FAST_DIR)/synth
FAST_FLOW_DIR := $(FAST_DIR)/flow
FAST_EQUIV_DIR := $(FAST_DIR)/equiv
FAST_PRIOR_PATCHES := eco/release_1_1.patch eco/release_1_3.patch eco/release_1_4.patch fast/release_2_0.patch
FAST_PATCHES := $(FAST_PRIOR_PATCHES) fast/release_2_1.patch
FAST_SOURCES = design.json $(RTL_FILES) $(wildcard model/*.sv) $(wildcard tb/*.sv tb/*.svh tb/models/*.v)
FAST_SDC := constraints/qnt_fast_func.sdc
FAST_SETTINGS := fast/settings.tcl
FAST_CONFIG := signoff/qnt_2_1.toml
FAST_SIGNOFF_OUT = $(SIGNOFF_DIR)/qnt_2_1
FAST_BENCH_RUNS = $(BENCH_RUNS) ranges error_addr skip_fields bank_reset

# the layout stages in the fast grade's own folder, with its netlist,
# constraints and settings
FAST_FLOW_VARS = FLOW_DIR=$(FAST_FLOW_DIR) FLOW_NETLIST=$(FAST_SYNTH_DIR)/qnt.v FLOW_SDC=$(FAST_SDC) \
  FLOW_SETTINGS=$(FAST_SETTINGS)

.PHONY: fast-src fast-bench fast-synth fast-place fast-report fast-backend fast-route-check

# copy of the RTL, model and testbench with the patches of every release up to 2.1
$(FAST_SRC)/inputs.sum: FORCE
	$(call content_stamp,$@,$(FAST_SOURCES) $(FAST_PATCHES) eco/design_json.py)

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
	@echo "fast: synthesizing release 2.1's RTL at 612.1 ps into $(FAST_SYNTH_DIR)"
	@SYNTH_SDC=$(FAST_SDC) $(call synth_run_design,$(FAST_SYNTH_DIR),$(FAST_SRC)/design.json)

fast-synth: $(FAST_SYNTH_DIR)/qnt.v

# floorplan to placement in release 1.4's outline
fast-place: fast-synth
	@$(MAKE) --no-print-directory flow $(FAST_FLOW_VARS)

fast-report: fast-place
	@$(MAKE) --no-print-directory flow-report $(FAST_FLOW_VARS)

# clock tree, routing, the timing ECO stage, the spare groups and the GDS
fast-backend: fast-place
	@$(MAKE) --no-print-directory flow-spares backend-gds backend-picture $(FAST_FLOW_VARS)

# routed slack of func and capture, router violations and unrouted nets
fast-route-check: fast-backend
	tclsh flow/check_slack.tcl $(FAST_FLOW_DIR)/route_figures.txt signoff/pending route
	tclsh flow/check_slack.tcl $(FAST_FLOW_DIR)/capture_figures.txt signoff/pending capture

# Spare groups

# The fast grade has no ECO history, so its own last stage places the spare
# groups on the routed layout, after the timing ECO, and fills the rows in
# place of the finish stage. The stage list goes on the command line of
# each make of the fast grade's layout, because the backend stages are
# defined before this file is read. The stage before spares must be the one
# that spares_start in the fast grade's settings names.
FAST_FLOW_VARS += BACKEND_STAGES="stitch cts grt drt eco capture spares" backend_previous_capture=eco \
  backend_previous_spares=capture backend_output_spares=final backend_inputs_capture=constraints/qnt_capture.sdc

# Release 2.1 uses no spare cell, so the check and its failing copies take
# no plan.
FAST_SPARES_VARS = SPARES_DIR=$(FAST_DIR)/checks/spares SPARES_LIST=$(FAST_FLOW_DIR)/spares.txt \
  SPARES_REVISION=0x21 SPARES_PLAN= SPARES_FAULT_GROUP=spare_g00

.PHONY: fast-spares fast-spare-reach

# Spare groups, their ties and reach, and the revision ties on the layout.
# The layout is made in the recipe, because FAST_LAYOUT_MAKE is set further
# down.
fast-spares:
	@$(if $(fast_routed),$(MAKE) --no-print-directory $(fast_routed))
	@$(fast_layout_make) $(FAST_SPARES_VARS) check-spares check-spares-fault

# how far each register's data input can reach a spare gate within its own
# slack, from release 2.1's sign-off timing at SS
fast-spare-reach:
	@$(fast_layout_make) $(FAST_SPARES_VARS) SPARES_TIMING=$(FAST_SIGNOFF_OUT)/timing/func/SS/sta.tsv \
	  SPARES_DEF=$(FAST_FLOW_DIR)/final.def report-spare-reach

# Release 2.1's own checks

.PHONY: fast-bench-netlist fast-equiv fast-equiv-place fast-bench-mutants fast-signoff-ci

# Each check makes the layouts that it reads first. With FAST_LAYOUT_MAKE
# empty it reads them as they stand, and fails on a missing one.
FAST_LAYOUT_MAKE ?= 1
fast_placed = $(if $(FAST_LAYOUT_MAKE),fast-place)
fast_routed = $(if $(FAST_LAYOUT_MAKE),fast-backend)

# Release 2.0's sources and synthesized netlist, which release 2.1's
# testbench must refuse
FAST_PRIOR_DIR = $(FAST_DIR)/release_2_0
FAST_PRIOR_SRC = $(FAST_PRIOR_DIR)/src

$(FAST_PRIOR_SRC)/inputs.sum: FORCE
	$(call content_stamp,$@,$(FAST_SOURCES) $(FAST_PRIOR_PATCHES) eco/design_json.py)

$(FAST_PRIOR_SRC)/design.json: $(FAST_PRIOR_SRC)/inputs.sum
	@echo "fast: applying $(FAST_PRIOR_PATCHES) to a copy in $(FAST_PRIOR_SRC)"
	@rm -rf $(FAST_PRIOR_SRC)/copy && mkdir -p $(FAST_PRIOR_SRC)/copy
	@cp -r rtl model tb design.json $(FAST_PRIOR_SRC)/copy/
	@for patch in $(FAST_PRIOR_PATCHES); do patch -s -p1 -d $(FAST_PRIOR_SRC)/copy < $$patch || exit 1; done
	@rm -rf $(FAST_PRIOR_SRC)/rtl $(FAST_PRIOR_SRC)/model $(FAST_PRIOR_SRC)/tb
	@mv $(FAST_PRIOR_SRC)/copy/rtl $(FAST_PRIOR_SRC)/copy/model $(FAST_PRIOR_SRC)/copy/tb $(FAST_PRIOR_SRC)/
	@python3 eco/design_json.py $(FAST_PRIOR_SRC)/copy/design.json $(FAST_PRIOR_SRC) > $@
	@rm -rf $(FAST_PRIOR_SRC)/copy

$(FAST_PRIOR_DIR)/synth/inputs.sum: $(FAST_PRIOR_SRC)/design.json FORCE
	$(call content_stamp,$@,$(FAST_PRIOR_SRC)/design.json $(wildcard $(FAST_PRIOR_SRC)/rtl/*.sv) tools/synth.tcl)

$(FAST_PRIOR_DIR)/synth/qnt.v: $(FAST_PRIOR_DIR)/synth/inputs.sum
	@mkdir -p $(FAST_PRIOR_DIR)/synth
	@echo "fast: synthesizing release 2.0's RTL at 612.1 ps into $(FAST_PRIOR_DIR)/synth"
	@SYNTH_SDC=$(FAST_SDC) $(call synth_run_design,$(FAST_PRIOR_DIR)/synth,$(FAST_PRIOR_SRC)/design.json)

# The testbench on release 2.1's routed netlist reads ID 0x514E5421. On
# release 2.0's synthesized netlist every run must fail, on the ID reads and
# on the mismatches of release 2.1's own tests alone, which malformed and
# ring also play. The workload run drives the lanes, cost, select, QP
# tracker and level buffers.
FAST_NETLIST_RUNS = malformed error_addr workload ring
FAST_NETLIST_FAULT_NEW = skip_fields: \|bank_reset: 

fast-bench-netlist: fast-src $(fast_routed) $(FAST_PRIOR_DIR)/synth/qnt.v
	@$(MAKE) --no-print-directory bench-netlist BENCH_ROOT=$(FAST_SRC) BENCH_NETLIST=$(FAST_FLOW_DIR)/final.v \
	  BENCH_DIR=$(FAST_DIR)/bench BENCH_NETLIST_RUNS="$(FAST_NETLIST_RUNS)"
	@$(if $(filter workload,$(or $(RUN),$(FAST_NETLIST_RUNS))),\
	  figure=$$(grep -h -m 1 '^FIGURE cycles_per_candidate' $(FAST_DIR)/bench/netlist/workload.log) \
	  || { echo "bench: FAIL the workload run on the netlist gave no cycles per candidate"; exit 1; }; \
	  echo "             netlist $$figure")
	@$(MAKE) --no-print-directory bench-netlist-fault BENCH_ROOT=$(FAST_SRC) \
	  BENCH_NETLIST_FAULT=$(FAST_PRIOR_DIR)/synth/qnt.v BENCH_NETLIST_FAULT_ID=514e5420 \
	  BENCH_NETLIST_FAULT_NEW="$(FAST_NETLIST_FAULT_NEW)" BENCH_DIR=$(FAST_DIR)/bench \
	  BENCH_NETLIST_RUNS="$(FAST_NETLIST_RUNS)"

# reference of release 2.1's RTL without the scan outputs
FAST_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FAST_SRC)/design.json)

$(FAST_EQUIV_DIR)/reference_no_scan.v: $(FAST_SRC)/design.json
	@mkdir -p $(FAST_EQUIV_DIR)
	@echo "fast: reference of release 2.1's RTL without the scan outputs"
	@$(call equiv_reference_no_scan,$@,$(FAST_RTL)) > $(FAST_EQUIV_DIR)/reference_no_scan.log 2>&1 \
	  || { tail -20 $(FAST_EQUIV_DIR)/reference_no_scan.log; exit 1; }

# hints from release 2.1's synthesis stages, shared by both proofs
$(FAST_EQUIV_DIR)/stages.sum: $(fast_placed) FORCE
	$(call content_stamp,$@,$(FAST_SYNTH_DIR)/stages/hints.lec $(wildcard $(FAST_SYNTH_DIR)/stages/*.v) tools/equiv_netlist.py)

$(FAST_EQUIV_DIR)/stages.done: $(FAST_EQUIV_DIR)/stages.sum
	@$(call equiv_layout_hints,$(FAST_SYNTH_DIR)/stages,$(FAST_EQUIV_DIR)/stages_no_scan)
	@cp $< $@

# Registers keep the names that synthesis gave them, so the proofs need no
# rename map.
$(FAST_EQUIV_DIR)/route.sum: $(fast_routed) $(FAST_EQUIV_DIR)/reference_no_scan.v $(FAST_EQUIV_DIR)/stages.done FORCE
	$(call content_stamp,$@,$(FAST_FLOW_DIR)/final.v $(FAST_EQUIV_DIR)/reference_no_scan.v $(FAST_EQUIV_DIR)/stages.done \
	  tools/equiv_job.yaml tools/equiv_netlist.py tools/tools.mk fast/fast.mk)

$(FAST_EQUIV_DIR)/route.pass: EQUIV_DIR = $(FAST_EQUIV_DIR)
$(FAST_EQUIV_DIR)/route.pass: EQUIV_WALL_S = $(EQUIV_LAYOUT_WALL_S)
$(FAST_EQUIV_DIR)/route.pass: $(FAST_EQUIV_DIR)/route.sum
	@echo "fast: $(FAST_FLOW_DIR)/final.v against release 2.1's RTL"
	@rm -f $@
	@$(call equiv_layout_netlist,$(FAST_FLOW_DIR)/final.v,$(FAST_EQUIV_DIR)/route.v)
	@$(call equiv_run,$(FAST_EQUIV_DIR)/reference_no_scan.v,$(FAST_EQUIV_DIR)/route.v,$(FAST_EQUIV_DIR)/stages_no_scan,route)
	@cp $< $@

fast-equiv: $(FAST_EQUIV_DIR)/route.pass

# Write the placed netlist into the proof's own folder, so that the proof
# leaves the layout's folder as it is.
FAST_EQUIV_THREADS ?= 4

$(FAST_EQUIV_DIR)/place_netlist.sum: $(fast_placed) FORCE
	$(call content_stamp,$@,$(FAST_FLOW_DIR)/place.odb flow/write_netlist.tcl flow/settings.tcl flow/common.tcl \
	  $(FAST_SETTINGS))

$(FAST_EQUIV_DIR)/place_netlist.v: $(FAST_EQUIV_DIR)/place_netlist.sum
	@echo "fast: netlist of $(FAST_FLOW_DIR)/place.odb"
	@$(FAST_FLOW_VARS) FLOW_STAGE=place FLOW_STAGE_NETLIST=$@ \
	  $(PNR) -threads $(FAST_EQUIV_THREADS) -exit -log $(FAST_EQUIV_DIR)/place_netlist.log flow/write_netlist.tcl > /dev/null \
	  || { tail -20 $(FAST_EQUIV_DIR)/place_netlist.log; exit 1; }
	@grep -h '^flow: left out' $(FAST_EQUIV_DIR)/place_netlist.log || true

# placed netlist against release 2.1's RTL, both without the scan outputs
$(FAST_EQUIV_DIR)/place.sum: $(FAST_EQUIV_DIR)/place_netlist.v $(FAST_EQUIV_DIR)/reference_no_scan.v \
  $(FAST_EQUIV_DIR)/stages.done FORCE
	$(call content_stamp,$@,$(FAST_EQUIV_DIR)/place_netlist.v $(FAST_EQUIV_DIR)/reference_no_scan.v \
	  $(FAST_EQUIV_DIR)/stages.done tools/equiv_job.yaml tools/equiv_netlist.py tools/tools.mk fast/fast.mk)

$(FAST_EQUIV_DIR)/place.pass: EQUIV_DIR = $(FAST_EQUIV_DIR)
$(FAST_EQUIV_DIR)/place.pass: EQUIV_WALL_S = $(EQUIV_LAYOUT_WALL_S)
$(FAST_EQUIV_DIR)/place.pass: $(FAST_EQUIV_DIR)/place.sum
	@echo "fast: $(FAST_FLOW_DIR)/place.odb's netlist against release 2.1's RTL"
	@rm -f $@
	@$(call equiv_layout_netlist,$(FAST_EQUIV_DIR)/place_netlist.v,$(FAST_EQUIV_DIR)/place.v)
	@$(call equiv_run,$(FAST_EQUIV_DIR)/reference_no_scan.v,$(FAST_EQUIV_DIR)/place.v,$(FAST_EQUIV_DIR)/stages_no_scan,place)
	@cp $< $@

fast-equiv-place: $(FAST_EQUIV_DIR)/place.pass

# Faults, each with the run that must catch it: release 1.4's faults of
# ERROR_ADDR, one that breaks the revision, and one for each mend of release
# 2.1, which puts back release 2.0's behaviour. A fault that does not apply, a
# build that fails or a run without a verdict fails the target.
FAST_MUTANT_DIR = $(FAST_DIR)/bench/mutants
FAST_MUTANTS = tests/faults/error_addr_capture.patch:error_addr tests/faults/error_addr_read.patch:error_addr \
  tests/faults/error_addr_late.patch:error_addr tests/faults/error_addr_bit.patch:error_addr \
  tests/faults/revision_bit.patch:error_addr tests/faults/skip_fields_checked.patch:skip_fields \
  tests/faults/bank_at_write.patch:bank_reset

fast-bench-mutants: fast-src
	@failed=0; \
	for entry in $(FAST_MUTANTS); do \
	  fault=$${entry%%:*}; run=$${entry##*:}; \
	  name=$$(basename $$fault .patch); \
	  dir=$(FAST_MUTANT_DIR)/$$name; \
	  log=$$dir/bench/$$run.log; \
	  rm -rf $$dir && mkdir -p $$dir; \
	  cp -r $(FAST_SRC)/rtl $(FAST_SRC)/model $(FAST_SRC)/tb $$dir/; \
	  if ! patch -s -p1 -d $$dir < $$fault > $$dir/patch.log 2>&1; then \
	    echo "$$name: FAIL, the fault does not apply"; failed=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory bench BENCH_ROOT=$$dir BENCH_DIR=$$dir/bench RUN=$$run \
	    > $$dir/bench.log 2>&1; \
	  if [ ! -x $$dir/bench/obj/Vqnt_tb ] || [ ! -s $$log ]; then \
	    echo "$$name: FAIL, the bench did not build or run $$run (see $$dir/bench.log)"; failed=1; \
	  elif grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "$$name: survived $$run"; failed=1; \
	  elif grep -q 'BENCH FAIL' $$log; then \
	    echo "$$name: caught by $$run, $$(grep -m 1 'MISMATCH' $$log | cut -c 1-160)"; \
	  else \
	    echo "$$name: FAIL, the run $$run ended without a verdict (see $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# release 2.1's function checks, for CI
fast-signoff-ci: fast-src
	$(SIGNOFF) run $(FAST_CONFIG) -j $(SIGNOFF_CI_CORES) --only lock,design,bench,mutants,coverage \
	  --out $(SIGNOFF_DIR)/ci_fast

# The layout checks and views read the fast grade's files in place, with its
# constraints, settings and sign-off extraction.
FAST_SHIFT_SDC := constraints/qnt_fast_shift.sdc
FAST_VIEWS_SDC := constraints/qnt_fast_views.sdc
FAST_PERIOD_NS := 0.6121
fast_layout_make = $(MAKE) --no-print-directory $(FAST_FLOW_VARS) RESET_X_SYNTH_NETLIST=$(FAST_SYNTH_DIR)/qnt.v \
  VIEWS_DIR=$(FAST_FLOW_DIR)/views VIEWS_SPEF_DIR=$(FAST_SIGNOFF_OUT)/parasitics \
  VIEWS_FUNC_SDC=$(FAST_SDC) VIEWS_FUNC_VIEWS_SDC=$(FAST_VIEWS_SDC) \
  VIEWS_SLACK_REPORT=$(FAST_SIGNOFF_OUT)/report.json \
  VIEWS_SLACK_CONSTRAINTS="func=$(FAST_SDC) shift=$(FAST_SHIFT_SDC)" \
  ABUTMENT_SPEF_DIR=$(FAST_SIGNOFF_OUT)/parasitics ABUTMENT_DIR=$(FAST_DIR)/abutment ABUTMENT_CORE_PERIOD=612.1 \
  RESET_X_DIR=$(FAST_DIR)/checks/reset_x SCAN_SHIFT_DIR=$(FAST_DIR)/checks/scan_shift \
  SCAN_CAPTURE_DIR=$(FAST_DIR)/checks/scan_capture PASS_THROUGH_DIR=$(FAST_DIR)/checks/pass_through \
  EXCEPTIONS_DIR=$(FAST_DIR)/checks/exceptions EXCEPTIONS_CONFIG=$(FAST_CONFIG) \
  POWER_DIR=$(FAST_DIR)/checks/power POWER_SPEF_DIR=$(FAST_SIGNOFF_OUT)/parasitics POWER_SDC=$(FAST_SDC) \
  POWER_BENCH_ROOT=$(FAST_SRC) POWER_RUN_ARGS=+period_ns=$(FAST_PERIOD_NS) \
  -o $(FAST_FLOW_DIR)/final.odb -o $(FAST_FLOW_DIR)/final.gds -o $(FAST_FLOW_DIR)/eco.odb

.PHONY: fast-checks fast-views fast-footprint fast-footprint-fault

# the project's own checks on release 2.1's layout
fast-checks: $(fast_routed)
	@$(fast_layout_make) check-reset-x check-reset-x-fault check-vt-share
	@$(fast_layout_make) CHECK_DB=$(FAST_FLOW_DIR)/final.odb CHECK_WORK=$(FAST_DIR)/checks check-clock-tree
	@$(fast_layout_make) CHECK_DB=$(FAST_FLOW_DIR)/final.odb CHECK_WORK=$(FAST_DIR)/checks/ring_clk \
	  CHECK_CLOCK=ring_clk CHECK_SRAMS=0 check-clock-tree
	@$(fast_layout_make) CHECK_SPEF=$(FAST_FLOW_DIR)/final.spef check-pass-through check-pass-through-fault
	@$(fast_layout_make) check-scan-shift check-scan-capture check-scan-capture-fault
	@$(fast_layout_make) -j3 report-power-corners
	@$(FAST_FLOW_VARS) FLOW_CHECK_START=$(FAST_FLOW_DIR)/scan_swap.def FLOW_CHECK_PLACED=$(FAST_FLOW_DIR)/final.def \
	  $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl
	@$(MAKE) --no-print-directory fast-spares fast-spare-reach

# hand-off views of release 2.1, with the boundary, LEF, two-copy and
# footprint checks
fast-views: $(fast_routed)
	@$(fast_layout_make) views check-boundary check-boundary-fault check-views-slack check-lef check-lef-fault \
	  check-abutment report-exceptions check-scan-chains check-scan-chains-fault
	@$(MAKE) --no-print-directory fast-footprint fast-footprint-fault
	@$(fast_layout_make) $(FAST_FLOW_DIR)/views/qnt.def $(FAST_FLOW_DIR)/views/qnt_spares.txt

# Release 2.1 must fit release 1.4's footprint, so that the chip swaps the
# views alone: the same outline, and every pin with its name, direction,
# layer, shape and place. The reference is release 1.4's abstract without its
# obstructions, committed with its generator.
FAST_FOOTPRINT_REFERENCE = checks/footprint/release_1_4.lef
FAST_FOOTPRINT_DIR = $(FAST_DIR)/checks/footprint
FAST_FOOTPRINT_FAULT_PIN = ring_in_valid
fast_footprint_compare = python3 checks/footprint/compare.py --reference $(FAST_FOOTPRINT_REFERENCE)

# build the abstract alone
define fast_footprint_inputs
	@$(fast_layout_make) $(FAST_FLOW_DIR)/views/qnt.lef
endef

fast-footprint: $(fast_routed)
	$(fast_footprint_inputs)
	@$(fast_footprint_compare) --lef $(FAST_FLOW_DIR)/views/qnt.lef

# A copy with one ring pin moved by one M5 track must fail, and the failure
# must name that pin alone, since a crash also ends with an error.
fast-footprint-fault: $(fast_routed)
	$(fast_footprint_inputs)
	@mkdir -p $(FAST_FOOTPRINT_DIR)
	@python3 checks/lef_pins/move_pin.py --pin $(FAST_FOOTPRINT_FAULT_PIN) --dx 0.048 $(FAST_FLOW_DIR)/views/qnt.lef \
	  $(FAST_FOOTPRINT_DIR)/qnt_moved_pin.lef
	@$(fast_footprint_compare) --lef $(FAST_FOOTPRINT_DIR)/qnt_moved_pin.lef > $(FAST_FOOTPRINT_DIR)/moved_pin.log 2>&1; \
	status=$$?; log=$(FAST_FOOTPRINT_DIR)/moved_pin.log; cat $$log; \
	if [ $$status = 1 ] && grep -q '^footprint: pin $(FAST_FOOTPRINT_FAULT_PIN) differs: ' $$log \
	   && grep -q '^footprint: FAIL 1 difference ' $$log; then \
	  echo "footprint: PASS the check fails on the copy with $(FAST_FOOTPRINT_FAULT_PIN) moved, at that pin alone"; \
	else \
	  echo "footprint: FAIL the check did not report the moved pin $(FAST_FOOTPRINT_FAULT_PIN) (exit $$status)"; exit 1; \
	fi

# Release 2.1's testbench runs at the fast clock, with the binary that
# fast-bench builds; the testbench takes the period as a plusarg and states
# it in each log, and a run that states another period fails.
FAST_BENCH_DIR = $(FAST_DIR)/bench
FAST_BENCH_CLOCK = +period_ns=$(FAST_PERIOD_NS)
fast-bench-clock: fast-bench
	@failed=0; \
	for run in $(FAST_BENCH_RUNS); do \
	  log=$(FAST_BENCH_DIR)/clock_$$run.log; \
	  $(abspath $(FAST_BENCH_DIR))/obj/Vqnt_tb +test=$$run +seed=$(BENCH_SEED) $(FAST_BENCH_CLOCK) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  period=$$(grep -o -m 1 'core period [0-9.]* ns' $$log); \
	  printf 'fast: %-12s %-22s %s\n' $$run "$$period" "$$last"; \
	  grep -h '^FIGURE' $$log | sed 's/^/             /'; \
	  if [ "$$period" != "core period $(FAST_PERIOD_NS) ns" ]; then \
	    echo "             FAIL the run did not state the core period of $(FAST_PERIOD_NS) ns"; failed=1; \
	  fi; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then failed=1; fi; \
	done; \
	exit $$failed

# The clock check passes here only when it fails on a run at the
# testbench's own default period, release 1.4's.
fast-bench-clock-fault: fast-bench
	@echo "fast: the clock check on the run malformed without the period plusarg"
	@if $(MAKE) --no-print-directory fast-bench-clock FAST_BENCH_RUNS=malformed FAST_BENCH_CLOCK= \
	     > $(FAST_BENCH_DIR)/clock_fault.log 2>&1; then \
	  echo "fast: FAIL the clock check passed a run at the default period"; exit 1; \
	elif grep -q 'FAIL the run did not state the core period' $(FAST_BENCH_DIR)/clock_fault.log; then \
	  echo "fast: PASS the clock check fails on a run at $$(grep -o -m 1 'core period [0-9.]* ns' $(FAST_BENCH_DIR)/clock_malformed.log)"; \
	else \
	  echo "fast: FAIL the clock check failed for another reason"; tail -5 $(FAST_BENCH_DIR)/clock_fault.log; exit 1; \
	fi

.PHONY: fast-bench-clock fast-bench-clock-fault fast-early fast-signoff ci-release-2.1 fast-all

# constraints and taps of the placed design before routing
fast-early: $(fast_placed)
	$(SIGNOFF) run $(FAST_CONFIG) --early $(FAST_FLOW_DIR)/place.def --out $(SIGNOFF_DIR)/early_fast

# sign-off of release 2.1
fast-signoff: fast-synth fast-backend
	$(SIGNOFF) run $(FAST_CONFIG) $(SIGNOFF_ARGS) --out $(FAST_SIGNOFF_OUT)

# Release 2.1's part of CI: its function checks and testbench runs, then
# synthesis, the layout through detailed routing with the spare groups, the
# early sign-off checks on the placed DEF, the routed checks, and the proofs
# of the placed and the routed netlists. The layouts are made once, in
# order, and the checks read them as they stand.
ci-release-2.1: fast-signoff-ci
	$(MAKE) fast-bench-clock fast-bench-clock-fault fast-bench-mutants
	$(MAKE) fast-place
	$(MAKE) -j3 fast-equiv-place fast-early fast-backend FAST_LAYOUT_MAKE=
	$(MAKE) -j3 fast-route-check fast-equiv fast-spares FAST_LAYOUT_MAKE=

# Release 2.1 in full: sign-off, the project's checks, and the views.
fast-all: fast-signoff
	$(MAKE) fast-checks fast-bench-netlist fast-equiv FAST_LAYOUT_MAKE=
	$(MAKE) fast-views fast-footprint fast-footprint-fault FAST_LAYOUT_MAKE=

# picture of release 2.1's layout with the spare groups highlighted
$(FAST_FLOW_DIR)/spares.png: $(FAST_FLOW_DIR)/final.odb eco/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FAST_FLOW_DIR) FLOW_IMAGE=$@ ECO_HIGHLIGHT="spare_* 3" \
	  $(OPENROAD) -gui -exit -no_splash eco/picture.tcl
