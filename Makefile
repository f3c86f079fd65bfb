# Alkanet-QNT build

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include flow/backend.mk
include checks/checks.mk
include checks/exceptions/exceptions.mk
include checks/power/power.mk
include checks/abutment/abutment.mk
include flow/views.mk
include checks/lef_pins/lef_pins.mk
include checks/views_slack/views_slack.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_DIR ?= build/signoff

include eco/eco.mk
include eco/eco_1_2.mk

.PHONY: all ci synth equiv equiv-place equiv-route flow-route-check own-checks early early-synth signoff-ci flow-slack signoff \
  signoff-1.0 ci-release-1.0 FORCE

all: synth equiv

# Rewrite stamp $(1) with the sums of files $(2) only when they changed, so a
# target that depends on the stamp is redone when its inputs' content changes.
define content_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# synthesis
$(SYNTH_DIR)/inputs.sum: FORCE
	$(call content_stamp,$@,design.json $(RTL_FILES) tools/synth.tcl $(LAYOUT_SDC))

$(SYNTH_DIR)/qnt.v: $(SYNTH_DIR)/inputs.sum
	@echo "synth: $(words $(RTL_FILES)) RTL files into $(SYNTH_DIR)"
	@$(call synth_run,$(SYNTH_DIR))

synth: $(SYNTH_DIR)/qnt.v

# synthesized netlist against the RTL
$(EQUIV_DIR)/synth.sum: $(SYNTH_DIR)/qnt.v FORCE
	$(call content_stamp,$@,$(SYNTH_DIR)/qnt.v $(SYNTH_DIR)/reference.v tools/equiv_job.yaml)

$(EQUIV_DIR)/synth.pass: $(EQUIV_DIR)/synth.sum
	@echo "equiv: $(SYNTH_DIR)/qnt.v against the RTL"
	@rm -f $@
	@$(call equiv_run,$(SYNTH_DIR)/reference.v,$(SYNTH_DIR)/qnt.v,$(SYNTH_DIR)/stages,synth)
	@cp $(EQUIV_DIR)/synth.sum $@

equiv: $(EQUIV_DIR)/synth.pass

# last layout netlist against the RTL, both without the scan outputs
$(EQUIV_DIR)/reference_no_scan.sum: FORCE
	$(call content_stamp,$@,design.json $(RTL_FILES) tools/tools.mk)

$(EQUIV_DIR)/reference_no_scan.v: $(EQUIV_DIR)/reference_no_scan.sum
	@echo "equiv: reference without the scan outputs"
	@$(call equiv_reference_no_scan,$@) > $(EQUIV_DIR)/reference_no_scan.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/reference_no_scan.log; exit 1; }

$(EQUIV_DIR)/layout.sum: $(FLOW_LAST_NETLIST) $(EQUIV_DIR)/reference_no_scan.v FORCE
	$(call content_stamp,$@,$(FLOW_LAST_NETLIST) $(EQUIV_DIR)/reference_no_scan.v tools/equiv_job.yaml tools/equiv_netlist.py tools/tools.mk)

$(EQUIV_DIR)/layout.pass: EQUIV_WALL_S = $(EQUIV_LAYOUT_WALL_S)
$(EQUIV_DIR)/layout.pass: $(EQUIV_DIR)/layout.sum
	@echo "equiv: $(FLOW_LAST_NETLIST) against the RTL"
	@rm -f $@
	@$(call equiv_layout_netlist,$(FLOW_LAST_NETLIST),$(EQUIV_DIR)/layout.v)
	@$(call equiv_layout_hints,$(SYNTH_DIR)/stages,$(EQUIV_DIR)/stages_no_scan)
	@$(call equiv_run,$(EQUIV_DIR)/reference_no_scan.v,$(EQUIV_DIR)/layout.v,$(EQUIV_DIR)/stages_no_scan,layout)
	@cp $(EQUIV_DIR)/layout.sum $@

equiv-place: $(EQUIV_DIR)/layout.pass

# routed netlist against the RTL, both without the scan outputs
$(EQUIV_DIR)/route.sum: $(FLOW_DIR)/final.odb $(EQUIV_DIR)/reference_no_scan.v FORCE
	$(call content_stamp,$@,$(FLOW_DIR)/final.v $(EQUIV_DIR)/reference_no_scan.v tools/equiv_job.yaml tools/equiv_netlist.py tools/tools.mk)

$(EQUIV_DIR)/route.pass: EQUIV_WALL_S = $(EQUIV_LAYOUT_WALL_S)
$(EQUIV_DIR)/route.pass: $(EQUIV_DIR)/route.sum
	@echo "equiv: $(FLOW_DIR)/final.v against the RTL"
	@rm -f $@
	@$(call equiv_layout_netlist,$(FLOW_DIR)/final.v,$(EQUIV_DIR)/route.v)
	@$(call equiv_layout_hints,$(SYNTH_DIR)/stages,$(EQUIV_DIR)/stages_no_scan)
	@$(call equiv_run,$(EQUIV_DIR)/reference_no_scan.v,$(EQUIV_DIR)/route.v,$(EQUIV_DIR)/stages_no_scan,route)
	@cp $(EQUIV_DIR)/route.sum $@

equiv-route: $(EQUIV_DIR)/route.pass

# constraints and taps of the placed design, and of the synthesized netlist
early: flow-early

early-synth: $(SYNTH_DIR)/qnt.v
	$(call signoff_run,--early $(SYNTH_DIR)/qnt.v --out $(SIGNOFF_DIR)/early-synth)

# the checks that CI runs on every landing; coverage since the RTL freeze
signoff-ci:
	$(call signoff_run,-j $(SIGNOFF_CI_CORES) --only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage \
	  --out $(SIGNOFF_DIR)/ci)

# placed slack against the open items
flow-slack: flow-report
	tclsh flow/check_slack.tcl $(FLOW_DIR)/place_report.log signoff/pending place

# routed slack, router violations and unrouted nets against the open items
flow-route-check: $(FLOW_DIR)/final.odb
	tclsh flow/check_slack.tcl $(FLOW_DIR)/route_figures.txt signoff/pending route

# the project's own checks on the RTL and the final layout
own-checks: $(FLOW_DIR)/final.odb
	$(MAKE) check-reset-x
	$(MAKE) check-reset-x-fault
	$(MAKE) check-scan-shift
	$(MAKE) check-clock-tree
	$(MAKE) check-vt-share
	$(MAKE) check-pass-through

# The test command runs release 1.0's and release 1.1's parts side by side,
# each sign-off run on a pinned number of cores, then the ECO on the routed
# layout of release 1.0, its routed check and the proof of its netlist.
SIGNOFF_CI_CORES ?= 7
ci:
	$(MAKE) -j2 ci-release-1.0 ci-release-1.1
	$(MAKE) eco-layout
	$(MAKE) eco-route-check
	$(MAKE) eco-equiv

# Release 1.0's part: function and coverage and the testbench's own runs,
# synthesis and its proof, the flow to placement with the floorplan and scan
# check, placed slack and the early sign-off checks, then routing, the routed
# checks, the proof of the routed netlist and the project's own checks.
ci-release-1.0:
	$(MAKE) signoff-ci
	$(MAKE) bench
	$(MAKE) synth
	$(MAKE) equiv
	$(MAKE) flow
	$(MAKE) equiv-place
	$(MAKE) flow-slack
	$(MAKE) early
	$(MAKE) backend
	$(MAKE) flow-route-check
	$(MAKE) equiv-route
	$(MAKE) own-checks

# Release 1.0's whole sign-off and the project's own checks on its layout.
signoff-1.0: synth equiv flow backend
	$(call signoff_run,$(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/qnt)
	$(MAKE) own-checks

# Release 1.1 from a clean checkout: release 1.0 as above, then the ECO on
# its routed layout with its own sign-off and checks, and the hand-off views
# of the ECO layout with the boundary, abstract, two-copy and exceptions
# checks (SIGNOFF_ARGS=--record writes both runs' figures to runs/signoff.csv)
signoff: signoff-1.0
	$(MAKE) eco-signoff
	$(MAKE) eco-checks
	$(MAKE) eco-views

# the README's picture of the ECO layout, 800 pixels wide
readme-picture: $(ECO_FLOW_DIR)/final.png
	convert $(ECO_FLOW_DIR)/final.png -resize 800x -strip PNG8:doc/layout.png

comma := ,

FORCE:
