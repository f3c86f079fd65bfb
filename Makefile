# Alkanet-QNT build

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include tb/netlist.mk
include flow/backend.mk
include checks/checks.mk
include checks/exceptions/exceptions.mk
include checks/power/power.mk
include checks/abutment/abutment.mk
include flow/views.mk
include checks/lef_pins/lef_pins.mk
include checks/views_slack/views_slack.mk
include checks/scan_chains/scan_chains.mk
include checks/spares/spares.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_DIR ?= build/signoff

include fast/fast.mk

.PHONY: all ci synth equiv equiv-place equiv-route flow-route-check own-checks early early-synth signoff-ci flow-slack signoff \
  signoff-1.0 ci-release-1.0 views-1.0 FORCE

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

# release 1.0's function checks, which CI leaves to its whole sign-off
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
	$(MAKE) check-scan-capture
	$(MAKE) check-scan-capture-fault
	$(MAKE) check-clock-tree
	$(MAKE) check-vt-share
	$(MAKE) check-pass-through
	$(MAKE) check-pass-through-fault
	$(MAKE) check-scan-chains
	$(MAKE) check-scan-chains-fault

# The test command runs release 1.0's layout beside release 2.1's part,
# which builds its own layout through detailed routing and proves its placed
# and routed netlists, then release 1.0's routed checks. Release 1.0's
# function checks are left to make signoff, which signs release 1.0 off in
# full. A step's prerequisites are evaluated by a single make, because two
# makes that refresh the same stamps at once can remove each other's files.
SIGNOFF_CI_CORES ?= 4
ci:
	$(MAKE) -j2 ci-release-1.0 ci-release-2.1
	$(MAKE) -j3 flow-route-check equiv-route own-checks

# Release 1.0's part: the testbench's own runs, synthesis, its proof beside
# the flow to placement with the floorplan and scan check, then the proof of
# the placed netlist, the placed slack and the early sign-off checks beside
# clock tree, routing and the timing ECO stage.
ci-release-1.0:
	$(MAKE) bench
	$(MAKE) synth
	$(MAKE) -j2 equiv flow
	$(MAKE) -j4 equiv-place flow-slack early backend

# Release 1.0's whole sign-off and the project's own checks on its layout.
signoff-1.0: synth equiv flow backend
	$(call signoff_run,$(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/qnt)
	$(MAKE) own-checks

# release 1.0's hand-off views and their checks, as released
views-1.0: backend
	$(MAKE) views check-boundary check-boundary-fault check-views-slack check-lef check-lef-fault check-abutment \
	  report-exceptions

# Release 1.0 and release 2.1 from a clean checkout: release 1.0 as above
# with its views, then release 2.1 built from its RTL, signed off with its
# own checks and views (SIGNOFF_ARGS=--record writes the runs' figures to
# runs/signoff.csv).
signoff: signoff-1.0
	$(MAKE) views-1.0
	$(MAKE) fast-all

# the README's picture of release 2.1's layout, 800 pixels wide
readme-picture: $(FAST_FLOW_DIR)/spares.png
	convert $(FAST_FLOW_DIR)/spares.png -resize 800x -strip PNG8:doc/layout.png

comma := ,

FORCE:
