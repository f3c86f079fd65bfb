# Abstract against the layout

FLOW_DIR ?= build/flow
VIEWS_DIR ?= $(FLOW_DIR)/views
LEF_PINS_DIR ?= $(VIEWS_DIR)/lef_pins
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
LEF_PINS_FAULT_PIN ?= clk
lef_pins_compare = $(PYTHON_KLAYOUT) checks/lef_pins/compare.py --gds $(FLOW_DIR)/final.gds --top qnt \
  --platform $(FLOW_HOME)/platforms/asap7 --cover M1,M2,M3,M4,M5,M6,M7 --around-pins M8,M9

.PHONY: check-lef check-lef-fault

# compare the abstract's size, pins and obstructions with the GDS
check-lef: $(VIEWS_DIR)/qnt.lef $(FLOW_DIR)/final.gds
	$(lef_pins_compare) --lef $(VIEWS_DIR)/qnt.lef

# A copy of the abstract with one pin moved by one M4 track must fail, and
# the failure must name that pin, since a crash also ends with 1.
check-lef-fault: $(VIEWS_DIR)/qnt.lef $(FLOW_DIR)/final.gds
	@mkdir -p $(LEF_PINS_DIR)
	python3 checks/lef_pins/move_pin.py --pin $(LEF_PINS_FAULT_PIN) --dy 0.048 $(VIEWS_DIR)/qnt.lef \
	  $(LEF_PINS_DIR)/qnt_moved_pin.lef
	@$(lef_pins_compare) --lef $(LEF_PINS_DIR)/qnt_moved_pin.lef > $(LEF_PINS_DIR)/moved_pin.log 2>&1; \
	status=$$?; cat $(LEF_PINS_DIR)/moved_pin.log; \
	if [ $$status -ne 0 ] && grep -q '^lef_pins: pin $(LEF_PINS_FAULT_PIN) differs' $(LEF_PINS_DIR)/moved_pin.log \
	  && grep -q '^lef_pins: FAIL 1 difference ' $(LEF_PINS_DIR)/moved_pin.log; then \
	  echo "lef_pins: the check failed on the moved pin $(LEF_PINS_FAULT_PIN), as it must"; \
	else \
	  echo "lef_pins: FAIL the check did not report the moved pin $(LEF_PINS_FAULT_PIN) (exit $$status)"; exit 1; \
	fi
