# Layout stages

FLOW_DIR ?= build/flow
FLOW_NETLIST ?= build/synth/qnt.v
FLOW_SDC ?= constraints/qnt_func.sdc
FLOW_THREADS ?= 8
OPENROAD ?= openroad
SIGNOFF ?= signoff
FLOW_SETTINGS ?=
export FLOW_DIR FLOW_NETLIST FLOW_SDC FLOW_SETTINGS

FLOW_STAGES := floorplan pdn tap scan_swap place
flow_previous_pdn := floorplan
flow_previous_tap := pdn
flow_previous_scan_swap := tap
flow_previous_place := scan_swap
flow_inputs_floorplan := $(FLOW_NETLIST)
# constraints that synthesis and the layout stages read; the capture mode's
# are read only by sign-off and the views
LAYOUT_SDC := $(filter-out constraints/qnt_capture.sdc,$(wildcard constraints/*.sdc))
flow_inputs_place := $(LAYOUT_SDC)
flow_common := flow/settings.tcl flow/common.tcl $(FLOW_SETTINGS)

.PHONY: flow flow-check flow-report flow-picture flow-early flow-netlist $(addprefix flow-,$(FLOW_STAGES)) FORCE

flow: flow-place flow-check

# Each stage's stamp holds the sums of its script, the settings, its own
# inputs and the previous stamp, and is rewritten only when they change, so
# a stage reruns when its content changed, and all later stages with it.
define flow_stage
$(FLOW_DIR)/$(1).sum: FORCE $(if $(flow_previous_$(1)),$(FLOW_DIR)/$(flow_previous_$(1)).sum)
	@mkdir -p $(FLOW_DIR)
	@sha256sum flow/$(1).tcl $(flow_common) $(flow_inputs_$(1)) \
	  $(if $(flow_previous_$(1)),$(FLOW_DIR)/$(flow_previous_$(1)).sum) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sum | $(if $(flow_previous_$(1)),$(FLOW_DIR)/$(flow_previous_$(1)).odb)
	@test -n "$$(PNR)" || { echo "flow: PNR is not set, include tools/tools.mk"; exit 1; }
	@echo "flow: stage $(1)"
	@start=$$$$(date +%s); \
	$$(PNR) -threads $(FLOW_THREADS) -exit -log $(FLOW_DIR)/$(1).log flow/$(1).tcl > /dev/null \
	  || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }; \
	echo "flow: stage $(1) took $$$$(( $$$$(date +%s) - start )) s"

flow-$(1): $(FLOW_DIR)/$(1).odb
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

# netlist of the last stage, without taps and fill
FLOW_LAST_STAGE := $(lastword $(FLOW_STAGES))
FLOW_LAST_NETLIST := $(FLOW_DIR)/$(FLOW_LAST_STAGE).v

$(FLOW_DIR)/netlist.sum: FORCE $(FLOW_DIR)/$(FLOW_LAST_STAGE).odb
	@sha256sum flow/write_netlist.tcl $(flow_common) $(FLOW_DIR)/$(FLOW_LAST_STAGE).odb > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_LAST_NETLIST): $(FLOW_DIR)/netlist.sum
	@echo "flow: netlist of stage $(FLOW_LAST_STAGE)"
	@FLOW_STAGE=$(FLOW_LAST_STAGE) FLOW_STAGE_NETLIST=$@ \
	  $(PNR) -threads $(FLOW_THREADS) -exit -log $(FLOW_DIR)/write_netlist.log flow/write_netlist.tcl > /dev/null \
	  || { tail -20 $(FLOW_DIR)/write_netlist.log; exit 1; }
	@grep -h '^flow: left out' $(FLOW_DIR)/write_netlist.log || true

flow-netlist: $(FLOW_LAST_NETLIST)

# hold the placed design to the floorplan and scan targets
flow-check: $(FLOW_DIR)/place.odb
	$(OPENROAD) -exit -no_splash flow/check_floorplan.tcl

# timing, area and congestion after placement
flow-report: $(FLOW_DIR)/place.odb
	$(PNR) -threads $(FLOW_THREADS) -exit -log $(FLOW_DIR)/place_report.log flow/report_place.tcl > /dev/null
	@grep -E "^(report:|wns|tns)|slack|overflow" $(FLOW_DIR)/place_report.log | head -40

flow-picture: $(FLOW_DIR)/place.odb
	QT_QPA_PLATFORM=offscreen FLOW_STAGE=place $(OPENROAD) -gui -exit -no_splash flow/picture.tcl

# constraints and taps before routing
flow-early: $(FLOW_DIR)/place.odb
	$(SIGNOFF) run signoff/qnt.toml --early $(FLOW_DIR)/place.def --out build/signoff/early
