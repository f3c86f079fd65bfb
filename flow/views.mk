# Hand-off views and their boundary check

FLOW_DIR ?= build/flow
VIEWS_DIR ?= $(FLOW_DIR)/views
VIEWS_CORNERS := ss tt ff
VIEWS_THREADS ?= 4
BOUNDARY_DIR ?= $(VIEWS_DIR)/boundary
BOUNDARY_LIMIT ?= 10
BOUNDARY_JOBS ?= 3
STA ?= sta
views_inputs := $(FLOW_DIR)/final.odb flow/views.tcl flow/lef_obstructions.py flow/model_modes.py flow/settings.tcl \
  flow/common.tcl flow/backend.tcl $(wildcard constraints/*.sdc)
views_models := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/qnt_$(corner).lib)
views_parasitics := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/qnt_$(corner).spef)
VIEWS_SPEF_DIR ?= $(or $(SIGNOFF_DIR),build/signoff)/qnt/parasitics
VIEWS_FUNC_SDC ?= constraints/qnt_func.sdc
VIEWS_FUNC_VIEWS_SDC ?= constraints/qnt_views.sdc
BOUNDARY_FUNC_SDC ?= $(notdir $(VIEWS_FUNC_SDC))
export FLOW_DIR VIEWS_DIR VIEWS_SPEF_DIR VIEWS_FUNC_SDC VIEWS_FUNC_VIEWS_SDC

.PHONY: views check-boundary check-boundary-fault

# Each corner has a session of its own, so that no model takes another
# corner's delays, and the sessions run one after another.
.NOTPARALLEL: views check-boundary check-boundary-fault

views: $(VIEWS_DIR)/qnt.gds $(VIEWS_DIR)/qnt.lef $(VIEWS_DIR)/qnt.v $(VIEWS_DIR)/qnt.sdc $(VIEWS_DIR)/qnt_capture.sdc \
  $(views_models) $(views_parasitics) $(VIEWS_DIR)/qnt_scan_chains.json

# layout of the same database, with the SRAMs as black boxes
$(VIEWS_DIR)/qnt.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/final.gds $@

# Write one corner's parasitics and its model of each mode, a session each,
# then join the two models into one cell whose test_mode selects the arcs
# that differ between the modes.
.SECONDEXPANSION:
views_signoff_corner_ss := SS
views_signoff_corner_tt := TT
views_signoff_corner_ff := FF
$(VIEWS_DIR)/qnt_%.lib $(VIEWS_DIR)/qnt_%.spef &: $(views_inputs) $$(VIEWS_SPEF_DIR)/$$(views_signoff_corner_$$*).spef
	@test -n "$(PNR)" || { echo "views: PNR is not set, include tools/tools.mk"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	@for mode in func capture; do \
	  echo "views: corner $*, $$mode model"; \
	  VIEWS_STEP=corner VIEWS_CORNER=$* VIEWS_MODE=$$mode $(PNR) -threads $(VIEWS_THREADS) -exit \
	    -log $(VIEWS_DIR)/$*_$$mode.log flow/views.tcl > /dev/null || { tail -20 $(VIEWS_DIR)/$*_$$mode.log; exit 1; }; \
	  grep -h '^views: ' $(VIEWS_DIR)/$*_$$mode.log; \
	done
	@python3 flow/model_modes.py --func $(VIEWS_DIR)/modes/qnt_$*_func.lib \
	  --capture $(VIEWS_DIR)/modes/qnt_$*_capture.lib --out $(VIEWS_DIR)/qnt_$*.lib
	@echo "views: wrote $(VIEWS_DIR)/qnt_$*.lib"

# abstract and netlist
$(VIEWS_DIR)/qnt.lef $(VIEWS_DIR)/qnt.v &: $(views_inputs)
	@test -n "$(PNR)" || { echo "views: PNR is not set, include tools/tools.mk"; exit 1; }
	@mkdir -p $(VIEWS_DIR)
	@echo "views: abstract"
	@VIEWS_STEP=abstract VIEWS_CORNER=ss $(PNR) -threads $(VIEWS_THREADS) -exit -log $(VIEWS_DIR)/abstract.log \
	  flow/views.tcl > /dev/null || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }
	@grep -h '^views: ' $(VIEWS_DIR)/abstract.log

# Write the spare list and copy the routed layout of a release with spare
# groups, for planning a metal-only change. The list takes each cell's state
# from the layout and the function of a used cell from the change's plan.
$(VIEWS_DIR)/qnt_spares.txt: $(FLOW_DIR)/final.odb flow/spare_list.py checks/spares/plan.py $(SPARES_PLAN)
	@mkdir -p $(VIEWS_DIR)
	@python3 flow/spare_list.py --def $(FLOW_DIR)/final.def --list $(SPARES_LIST) \
	  $(if $(SPARES_PLAN),--plan $(SPARES_PLAN)) --out $@

$(VIEWS_DIR)/qnt.def: $(FLOW_DIR)/final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/final.def $@

# scan chains for pattern generation, traced in the routed layout
SCAN_CHAINS_LIBERTY ?= $(ASAP7_SS_LIBS) $(ASAP7_MACRO_LIBS)
$(VIEWS_DIR)/qnt_scan_chains.json: $(FLOW_DIR)/final.odb $(FLOW_DIR)/stitch_chains.txt flow/scan_chains.py \
  checks/spares/plan.py $(SPARES_PLAN)
	@mkdir -p $(VIEWS_DIR)
	@python3 flow/scan_chains.py --def $(FLOW_DIR)/final.def --chains $(FLOW_DIR)/stitch_chains.txt \
	  --liberty $(SCAN_CHAINS_LIBERTY) --out $@ $(if $(SPARES_PLAN),--plan $(SPARES_PLAN))

# each mode's constraints as the chip reads them, on the slow corner's wires
define views_constraints
	@test -n "$(PNR)" || { echo "views: PNR is not set, include tools/tools.mk"; exit 1; }
	@echo "views: $(1) constraints"
	@VIEWS_STEP=constraints VIEWS_MODE=$(1) VIEWS_CORNER=ss $(PNR) -threads $(VIEWS_THREADS) -exit \
	  -log $(VIEWS_DIR)/constraints_$(1).log flow/views.tcl > /dev/null \
	  || { tail -20 $(VIEWS_DIR)/constraints_$(1).log; exit 1; }
	@grep -h '^views: ' $(VIEWS_DIR)/constraints_$(1).log
endef

$(VIEWS_DIR)/qnt.sdc: $(views_inputs) $(VIEWS_DIR)/qnt_ss.spef
	$(call views_constraints,func)

$(VIEWS_DIR)/qnt_capture.sdc: $(views_inputs) $(VIEWS_DIR)/qnt_ss.spef
	$(call views_constraints,capture)

# every model against the routed macro, corner by corner, in each mode, with
# one timing session of one thread for each mode and side
check-boundary: views
	python3 checks/boundary/run.py --views $(VIEWS_DIR) --work $(BOUNDARY_DIR) --corners $(VIEWS_CORNERS) \
	  --limit $(BOUNDARY_LIMIT) --sta "$(STA)" --jobs $(BOUNDARY_JOBS) --func-sdc $(BOUNDARY_FUNC_SDC)

# The check must fail on a slow model whose capture setup of rst_n to clk is
# 20 ps late, at that arc alone, with a difference of 20 ps give or take the
# few ps by which the model's own arc stood off the macro's.
BOUNDARY_FAULT_DIR ?= $(VIEWS_DIR)/boundary_fault
check-boundary-fault: views
	@mkdir -p $(BOUNDARY_FAULT_DIR)/views
	@ln -sf $(abspath $(VIEWS_DIR)/qnt.v) $(BOUNDARY_FAULT_DIR)/views/qnt.v
	@ln -sf $(abspath $(VIEWS_DIR)/qnt_ss.spef) $(BOUNDARY_FAULT_DIR)/views/qnt_ss.spef
	@python3 checks/boundary/shift_arc.py --pin rst_n --related clk --type setup_rising --mode capture \
	  --table rise_constraint --by 20 $(VIEWS_DIR)/qnt_ss.lib $(BOUNDARY_FAULT_DIR)/views/qnt_ss.lib
	@python3 checks/boundary/run.py --views $(BOUNDARY_FAULT_DIR)/views --work $(BOUNDARY_FAULT_DIR) --corners ss \
	  --limit $(BOUNDARY_LIMIT) --sta "$(STA)" --jobs $(BOUNDARY_JOBS) --func-sdc $(BOUNDARY_FUNC_SDC) \
	  > $(BOUNDARY_FAULT_DIR)/run.log 2>&1; \
	status=$$?; log=$(BOUNDARY_FAULT_DIR)/run.log; \
	grep -h 'FAIL\|compared' $$log; \
	if [ $$status = 1 ] && grep -q '^boundary: ss capture FAIL setup rst_n clk rise rise: .*difference +\(1[5-9]\|2[0-5]\)\.' $$log \
	   && [ $$(grep ' FAIL ' $$log | grep -vc '^boundary: FAIL at ') = 1 ]; then \
	  echo "boundary: PASS the check fails on the capture setup of rst_n moved by 20 ps, at that arc alone"; \
	else \
	  echo "boundary: FAIL the check did not single out the moved arc (exit $$status, see $$log)"; exit 1; \
	fi
