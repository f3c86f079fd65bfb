# Mask layers changed between two releases

MASKS_BEFORE ?= build/eco13/flow/final.gds
MASKS_AFTER ?= build/eco14/flow/final.gds
MASKS_DIR ?= build/checks/masks
MASKS_ALLOWED ?= V1-M7
MASKS_TOP ?= qnt
MASKS_LAYER_PROPERTIES ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

# Move one cell of the newer release, and compare with a release that added
# cells, for the fault case. Two more copies add one rectangle each, on M1
# and on M8, so that a change to one metal layer outside the allowed set is
# seen to fail too.
MASKS_FAULT_SOURCE ?= $(if $(wildcard $(MASKS_AFTER)),$(MASKS_AFTER),$(MASKS_BEFORE))
MASKS_PREVIOUS ?= build/eco12/flow/final.gds
MASKS_FAULT_LOW ?= 19/0
MASKS_FAULT_HIGH ?= 80/0

masks_compare = $(PYTHON_KLAYOUT) checks/masks/compare.py --top $(MASKS_TOP) \
  --layer-properties $(MASKS_LAYER_PROPERTIES)

# Compare GDS $(1) with $(2) into folder $(3), leaving the exit status there.
define masks_diff
	@mkdir -p $(3) && rm -f $(3)/status $(3)/report.txt
	@echo "check: masks of $(1) against $(2), allowed $(MASKS_ALLOWED)"
	@start=$$(date +%s); \
	{ $(masks_compare) diff $(1) $(2) --allowed '$(MASKS_ALLOWED)' --report $(3)/report.txt; \
	  echo $$? > $(3)/status; } 2>&1 | tee $(3)/compare.log; \
	echo "check: comparison exited $$(cat $(3)/status) after $$(( $$(date +%s) - start )) s"
endef

# Fail unless folder $(1) holds a failed comparison that names base layers.
define masks_expect_base
	@status=$$(cat $(1)/status); \
	if [ "$$status" = 1 ] && grep -q '^Masks for a respin: ' $(1)/report.txt \
	   && grep '^Base layers that differ: ' $(1)/report.txt | grep -qv ': none$$'; then \
	  echo "check: PASS the comparison fails on $(2) and names base layers"; \
	else \
	  echo "check: FAIL the comparison did not report base layers on $(2) (exit $$status)"; exit 1; \
	fi
endef

# Fail unless folder $(1) holds a failed comparison in which layer $(2) alone
# differs, outside the allowed set. Remove the copy $(1).gds on a pass.
define masks_expect_layer
	@status=$$(cat $(1)/status); \
	if [ "$$status" = 1 ] && grep -q '^Differing layers: $(2) [^,]*$$' $(1)/report.txt \
	   && grep -q '^Outside the allowed layers: $(2) [^,]*$$' $(1)/report.txt; then \
	  rm -f $(1).gds; \
	  echo "check: PASS the comparison fails on $(3) and names layer $(2) alone"; \
	else \
	  echo "check: FAIL the comparison did not name layer $(2) alone on $(3) (exit $$status)"; exit 1; \
	fi
endef

.PHONY: check-masks check-masks-fault

check-masks:
	$(call masks_diff,$(MASKS_BEFORE),$(MASKS_AFTER),$(MASKS_DIR))
	@status=$$(cat $(MASKS_DIR)/status); \
	if [ "$$status" = 0 ] && grep -q '^Masks for a respin: ' $(MASKS_DIR)/report.txt; then \
	  echo "check: PASS only allowed layers differ, see $(MASKS_DIR)/report.txt"; \
	else \
	  echo "check: FAIL mask comparison exited $$status, see $(MASKS_DIR)/compare.log"; exit 1; \
	fi

check-masks-fault:
	@mkdir -p $(MASKS_DIR)/fault
	$(masks_compare) shift $(MASKS_FAULT_SOURCE) $(MASKS_DIR)/fault/moved.gds
	$(call masks_diff,$(MASKS_FAULT_SOURCE),$(MASKS_DIR)/fault/moved.gds,$(MASKS_DIR)/fault/moved)
	$(call masks_expect_base,$(MASKS_DIR)/fault/moved,a copy with one cell moved by a site)
	$(call masks_diff,$(MASKS_PREVIOUS),$(MASKS_BEFORE),$(MASKS_DIR)/fault/added)
	$(call masks_expect_base,$(MASKS_DIR)/fault/added,$(MASKS_PREVIOUS) against $(MASKS_BEFORE))
	$(masks_compare) rectangle $(MASKS_FAULT_SOURCE) $(MASKS_DIR)/fault/low.gds --layer $(MASKS_FAULT_LOW)
	$(call masks_diff,$(MASKS_FAULT_SOURCE),$(MASKS_DIR)/fault/low.gds,$(MASKS_DIR)/fault/low)
	$(call masks_expect_layer,$(MASKS_DIR)/fault/low,$(MASKS_FAULT_LOW),a copy with one rectangle added on $(MASKS_FAULT_LOW))
	$(masks_compare) rectangle $(MASKS_FAULT_SOURCE) $(MASKS_DIR)/fault/high.gds --layer $(MASKS_FAULT_HIGH)
	$(call masks_diff,$(MASKS_FAULT_SOURCE),$(MASKS_DIR)/fault/high.gds,$(MASKS_DIR)/fault/high)
	$(call masks_expect_layer,$(MASKS_DIR)/fault/high,$(MASKS_FAULT_HIGH),a copy with one rectangle added on $(MASKS_FAULT_HIGH))

# placed cells of the two releases' DEF: names, masters, places, orientations
COMPONENTS_BEFORE ?= $(patsubst %.gds,%.def,$(MASKS_BEFORE))
COMPONENTS_AFTER ?= $(patsubst %.gds,%.def,$(MASKS_AFTER))
COMPONENTS_FAULT_CELL ?= spare_g05_tie

.PHONY: check-components check-components-fault

check-components:
	@echo "check: placed cells of $(COMPONENTS_BEFORE) against $(COMPONENTS_AFTER)"
	@python3 checks/masks/components.py $(COMPONENTS_BEFORE) $(COMPONENTS_AFTER)

# The comparison must fail on a copy with one cell moved by a site.
check-components-fault:
	@mkdir -p $(MASKS_DIR)/fault
	@python3 checks/masks/components.py $(COMPONENTS_AFTER) $(MASKS_DIR)/fault/moved.def --move $(COMPONENTS_FAULT_CELL)
	@if python3 checks/masks/components.py $(COMPONENTS_AFTER) $(MASKS_DIR)/fault/moved.def \
	     > $(MASKS_DIR)/fault/components.log 2>&1; then \
	  echo "check: FAIL the comparison passes a copy with $(COMPONENTS_FAULT_CELL) moved"; exit 1; \
	elif grep -q '^components: changed $(COMPONENTS_FAULT_CELL) ' $(MASKS_DIR)/fault/components.log \
	     && grep -q '^components: 0 added, 0 removed, 1 moved' $(MASKS_DIR)/fault/components.log; then \
	  echo "check: PASS the comparison fails on a copy with $(COMPONENTS_FAULT_CELL) moved by a site, and names it alone"; \
	else \
	  tail -3 $(MASKS_DIR)/fault/components.log; echo "check: FAIL the comparison did not name $(COMPONENTS_FAULT_CELL) alone"; exit 1; \
	fi
