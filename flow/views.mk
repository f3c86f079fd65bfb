# Hand-off views and their boundary check

FLOW_DIR ?= build/flow
VIEWS_DIR ?= $(FLOW_DIR)/views
VIEWS_CORNERS := ss tt ff
VIEWS_THREADS ?= 4
BOUNDARY_DIR ?= $(VIEWS_DIR)/boundary
BOUNDARY_LIMIT ?= 10
STA ?= sta
views_inputs := $(FLOW_DIR)/final.odb flow/views.tcl flow/lef_obstructions.py flow/settings.tcl flow/common.tcl flow/backend.tcl \
  $(wildcard constraints/*.sdc)
views_models := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/qnt_$(corner).lib)
views_parasitics := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/qnt_$(corner).spef)
VIEWS_SPEF_DIR ?= $(or $(SIGNOFF_DIR),build/signoff)/qnt/parasitics
export FLOW_DIR VIEWS_DIR VIEWS_SPEF_DIR

.PHONY: views check-boundary

# Each corner has a session of its own, so that no model takes another
# corner's delays, and the sessions run one after another.
.NOTPARALLEL: views check-boundary

views: $(VIEWS_DIR)/qnt.gds $(VIEWS_DIR)/qnt.lef $(VIEWS_DIR)/qnt.v $(VIEWS_DIR)/qnt.sdc $(views_models) $(views_parasitics)

# layout of the same database, with the SRAMs as black boxes
$(VIEWS_DIR)/qnt.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/final.gds $@

# parasitics and timing model of one corner
.SECONDEXPANSION:
views_signoff_corner_ss := SS
views_signoff_corner_tt := TT
views_signoff_corner_ff := FF
$(VIEWS_DIR)/qnt_%.lib $(VIEWS_DIR)/qnt_%.spef &: $(views_inputs) $$(VIEWS_SPEF_DIR)/$$(views_signoff_corner_$$*).spef
	@test -n "$(PNR)" || { echo "views: PNR is not set, include tools/tools.mk"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	@echo "views: corner $*"
	@VIEWS_STEP=corner VIEWS_CORNER=$* $(PNR) -threads $(VIEWS_THREADS) -exit -log $(VIEWS_DIR)/$*.log \
	  flow/views.tcl > /dev/null || { tail -20 $(VIEWS_DIR)/$*.log; exit 1; }
	@grep -h '^views: ' $(VIEWS_DIR)/$*.log

# abstract, netlist and constraints, on the slow corner's wires
$(VIEWS_DIR)/qnt.lef $(VIEWS_DIR)/qnt.v $(VIEWS_DIR)/qnt.sdc &: $(views_inputs) $(VIEWS_DIR)/qnt_ss.spef
	@test -n "$(PNR)" || { echo "views: PNR is not set, include tools/tools.mk"; exit 1; }
	@echo "views: abstract"
	@VIEWS_STEP=abstract VIEWS_CORNER=ss $(PNR) -threads $(VIEWS_THREADS) -exit -log $(VIEWS_DIR)/abstract.log \
	  flow/views.tcl > /dev/null || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	@grep -h '^views: ' $(VIEWS_DIR)/abstract.log

# every model against the routed macro, corner by corner
check-boundary: views
	python3 checks/boundary/run.py --views $(VIEWS_DIR) --work $(BOUNDARY_DIR) --corners $(VIEWS_CORNERS) \
	  --limit $(BOUNDARY_LIMIT) --sta "$(STA)"
