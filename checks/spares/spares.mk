# Spare groups and revision ties of the routed layout

FLOW_DIR ?= build/flow
SPARES_DIR ?= build/checks/spares
SPARES_DEF ?= $(FLOW_DIR)/final.def
SPARES_LIST ?= $(FLOW_DIR)/spares.txt
SPARES_REVISION ?= 0x13
SPARES_PLAN ?=
SPARES_START_DEF ?=
SPARES_FAULT_GROUP ?= spare_g00
SPARES_FAULT_JOIN ?= spare_g05 spare_g06
SPARES_FAULT_PIN ?= spare_g26_ff0/SI
SPARES_FAULT_UNNAMED ?= spare_g01_oai/A2
SPARES_PLATFORM = $(FLOW_HOME)/platforms/asap7
SPARES_LEFS = $(foreach vt,R L SL,$(SPARES_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(SPARES_PLATFORM)/lef/fakeram_256x64.lef $(SPARES_PLATFORM)/lef/fakeram7_64x256.lef

# Liberty files of the three Vt flavors at corner $(1)
spares_liberty = $(foreach vt,RVT LVT SLVT,$(addprefix $(SPARES_PLATFORM)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

# Check DEF $(1) and leave the log and exit status in folder $(2), against
# plan $(3) where given instead of SPARES_PLAN.
define spares_check
	@mkdir -p $(2) && rm -f $(2)/status
	@{ python3 checks/spares/check.py --def $(1) --list $(SPARES_LIST) --revision $(SPARES_REVISION) \
	    --distance 30 --box 5 --lef $(SPARES_LEFS) --liberty-tt $(call spares_liberty,TT) \
	    --liberty-ss $(call spares_liberty,SS) $(if $(or $(3),$(SPARES_PLAN)),--plan $(or $(3),$(SPARES_PLAN))); \
	  echo $$? > $(2)/status; } 2>&1 | tee $(2)/check.log
endef

.PHONY: check-spares check-spares-fault

check-spares:
	$(call spares_check,$(SPARES_DEF),$(SPARES_DIR))
	@status=$$(cat $(SPARES_DIR)/status 2>/dev/null); test "$$status" = 0

# Remove one whole group, its cells and tie net, from a copy of the DEF, once
# the first group and once the last. The check passes here only when it fails
# on each copy for the layout's own reason, not merely the ECO's list: the
# gap in the numbers or the distance rule for the first group, and the
# distance rule for the last, whose removal leaves no gap. A change that uses
# a cell of the first group names a free group in SPARES_FAULT_GROUP instead,
# because the copy must not cut a functional net.
define spares_fault
	@mkdir -p $(SPARES_DIR)/fault_$(1)
	python3 checks/spares/remove_group.py --def $(SPARES_DEF) --group $(2) --out $(SPARES_DIR)/fault_$(1)/final.def
	$(call spares_check,$(SPARES_DIR)/fault_$(1)/final.def,$(SPARES_DIR)/fault_$(1))
	@log=$(SPARES_DIR)/fault_$(1)/check.log; status=$$(cat $(SPARES_DIR)/fault_$(1)/status); \
	group=$$(cat $(SPARES_DIR)/fault_$(1)/final.def.group); \
	if [ "$$status" = 1 ] && ! grep -q '^check: FAIL could not finish' $$log \
	   && grep -q "$(3)" $$log; then \
	  rm -f $(SPARES_DIR)/fault_$(1)/final.def; \
	  echo "check: PASS the spare check fails on the copy without $$group"; \
	else \
	  echo "check: FAIL the spare check did not report the removed group $$group (exit $$status)"; exit 1; \
	fi
endef

# Join the tie net of one group onto another's in a copy. The check must
# fail on the pins of those two groups and nowhere else.
join_first = $(word 1,$(SPARES_FAULT_JOIN))
join_second = $(word 2,$(SPARES_FAULT_JOIN))
define spares_fault_join
	@mkdir -p $(SPARES_DIR)/fault_join
	python3 checks/spares/edit_nets.py --def $(SPARES_DEF) --join $(SPARES_FAULT_JOIN) --out $(SPARES_DIR)/fault_join/final.def
	$(call spares_check,$(SPARES_DIR)/fault_join/final.def,$(SPARES_DIR)/fault_join)
	@log=$(SPARES_DIR)/fault_join/check.log; status=$$(cat $(SPARES_DIR)/fault_join/status); \
	if [ "$$status" = 1 ] && ! grep -q '^check: FAIL could not finish' $$log \
	   && grep -q '^check: FAIL tie cell $(join_second)_tie drives $(join_first)_tie_net,' $$log \
	   && grep -q '^check: FAIL tie net $(join_first)_tie_net reaches [0-9]* pins outside its group, $(join_second)_' $$log \
	   && ! grep '^check: FAIL ' $$log | grep -v '^check: FAIL [0-9]* findings\? in ' \
	        | grep -qv '$(join_first)_\|$(join_second)_'; then \
	  rm -f $(SPARES_DIR)/fault_join/final.def; \
	  echo "check: PASS the spare check fails on the copy with $(join_second)_tie_net joined onto $(join_first)_tie_net, at those groups alone"; \
	else \
	  echo "check: FAIL the spare check did not single out the joined tie nets (exit $$status, see $$log)"; exit 1; \
	fi
endef

# Move one used pin back onto its group's tie net in a copy. The check must
# fail on that pin alone.
define spares_fault_pin
	@mkdir -p $(SPARES_DIR)/fault_pin
	python3 checks/spares/edit_nets.py --def $(SPARES_DEF) --tie-pin $(SPARES_FAULT_PIN) --out $(SPARES_DIR)/fault_pin/final.def
	$(call spares_check,$(SPARES_DIR)/fault_pin/final.def,$(SPARES_DIR)/fault_pin)
	@log=$(SPARES_DIR)/fault_pin/check.log; status=$$(cat $(SPARES_DIR)/fault_pin/status); \
	if [ "$$status" = 1 ] && grep -q '^check: FAIL 2 findings in ' $$log \
	   && grep -q '^check: FAIL planned pin $(SPARES_FAULT_PIN) is on spare_g[0-9]*_tie_net, ' $$log \
	   && grep -q '^check: FAIL plan: 1 of [0-9]* planned spare pins are not on their signals' $$log; then \
	  rm -f $(SPARES_DIR)/fault_pin/final.def; \
	  echo "check: PASS the spare check fails on the copy with $(SPARES_FAULT_PIN) back on its tie net, at that pin alone"; \
	else \
	  echo "check: FAIL the spare check did not single out $(SPARES_FAULT_PIN) back on its tie net (exit $$status, see $$log)"; exit 1; \
	fi
endef

# Drop one input of a used cell from a copy of the plan, and put it back on
# its group's tie net in a copy of the DEF. A used cell takes no constant from
# a tie net, so the check must fail on that pin alone.
define spares_fault_unnamed
	@mkdir -p $(SPARES_DIR)/fault_unnamed
	python3 checks/spares/edit_nets.py --def $(SPARES_DEF) --tie-pin $(SPARES_FAULT_UNNAMED) \
	  --out $(SPARES_DIR)/fault_unnamed/final.def --plan $(SPARES_PLAN) --plan-out $(SPARES_DIR)/fault_unnamed/plan.txt
	$(call spares_check,$(SPARES_DIR)/fault_unnamed/final.def,$(SPARES_DIR)/fault_unnamed,$(SPARES_DIR)/fault_unnamed/plan.txt)
	@log=$(SPARES_DIR)/fault_unnamed/check.log; status=$$(cat $(SPARES_DIR)/fault_unnamed/status); \
	if [ "$$status" = 1 ] && grep -q '^check: FAIL 1 finding in ' $$log \
	   && grep -q '^check: FAIL plan line [0-9]*: input $(SPARES_FAULT_UNNAMED) of a used spare is not named in the plan, and it is on spare_g[0-9]*_tie_net$$' $$log; then \
	  rm -f $(SPARES_DIR)/fault_unnamed/final.def; \
	  echo "check: PASS the spare check fails on the copy with $(SPARES_FAULT_UNNAMED) left out of the plan and back on its tie net, at that pin alone"; \
	else \
	  echo "check: FAIL the spare check did not single out $(SPARES_FAULT_UNNAMED), left out of the plan (exit $$status, see $$log)"; exit 1; \
	fi
endef

# The layout that the change starts from must fail with every planned pin
# off its signal.
define spares_fault_start
	$(call spares_check,$(SPARES_START_DEF),$(SPARES_DIR)/fault_start)
	@log=$(SPARES_DIR)/fault_start/check.log; status=$$(cat $(SPARES_DIR)/fault_start/status); \
	if [ "$$status" = 1 ] && ! grep -q '^check: FAIL could not finish' $$log \
	   && grep -Eq '^check: FAIL plan: ([0-9]+) of \1 planned spare pins are not on their signals' $$log; then \
	  echo "check: PASS the spare check fails on $(SPARES_START_DEF), where no planned pin is on its signal"; \
	else \
	  echo "check: FAIL the spare check did not find every planned pin off its signal in $(SPARES_START_DEF) (exit $$status)"; \
	  exit 1; \
	fi
endef

check-spares-fault:
	$(call spares_fault,first,$(SPARES_FAULT_GROUP),^check: FAIL group $(SPARES_FAULT_GROUP) is missing\|^check: FAIL distance rule: )
	$(call spares_fault,last,last,^check: FAIL distance rule: )
	$(spares_fault_join)
ifneq ($(SPARES_PLAN),)
	$(spares_fault_pin)
	$(spares_fault_unnamed)
	@test -n "$(SPARES_START_DEF)" || { echo "check: FAIL SPARES_START_DEF, the layout before the change, is not set"; exit 1; }
	$(spares_fault_start)
endif

# Which register inputs the nearest spare group serves within their slack,
# from a sign-off run's func timing at SS and the detour's cost at SS
SPARES_TIMING ?= $(SIGNOFF_DIR)/qnt_1_3/timing/func/SS/sta.tsv
STA ?= sta

.PHONY: report-spare-reach

report-spare-reach:
	@mkdir -p $(SPARES_DIR)
	python3 checks/spares/slack_spread.py $(SPARES_TIMING) | tee $(SPARES_DIR)/slack_spread.txt
	python3 checks/spares/detour.py --sta $(STA) --lengths 0,5,10,15,20,25,30,35,40,50,60 \
	  --json $(SPARES_DIR)/detour.json | tee $(SPARES_DIR)/detour.txt
	python3 checks/spares/reach.py --def $(SPARES_DEF) --sta-tsv $(SPARES_TIMING) --losses $(SPARES_DIR)/detour.json \
	  --unit u_select.u_tracker. --unit u_cost. | tee $(SPARES_DIR)/reach.txt
