# Scan chain description against the routed netlist

FLOW_DIR ?= build/flow
VIEWS_DIR ?= $(FLOW_DIR)/views
SCAN_CHAINS_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_CHAINS_DIR ?= $(VIEWS_DIR)/scan_chains
SCAN_CHAINS_FAULT_CHAIN ?= scan_in[7]
SCAN_CHAINS_FAULT_INDEX ?= 100
scan_chains_fault_next = $(shell expr $(SCAN_CHAINS_FAULT_INDEX) + 1)
SCAN_CHAINS_FAULT_NON_SCAN ?= spare_g26_ff0
scan_chains_check = python3 checks/scan_chains/check.py --netlist $(SCAN_CHAINS_NETLIST) \
  $(if $(SPARES_PLAN),--plan $(SPARES_PLAN))

.PHONY: check-scan-chains check-scan-chains-fault

# trace every chain in the netlist and compare it with the description
check-scan-chains: $(VIEWS_DIR)/qnt_scan_chains.json $(FLOW_DIR)/final.odb
	$(scan_chains_check) --description $(VIEWS_DIR)/qnt_scan_chains.json

# The check must fail on a copy with two neighbouring cells swapped, at
# those two positions alone, and on a copy with one cell's inversion
# flipped, at that cell alone. With a plan of spare flops, it must also fail
# on a copy without one of the non-scan cells, at that cell alone. A crash
# also ends with 1, so the verdict looks for the reason.
check-scan-chains-fault: $(VIEWS_DIR)/qnt_scan_chains.json $(FLOW_DIR)/final.odb
	@mkdir -p $(SCAN_CHAINS_DIR)
	@python3 checks/scan_chains/fault.py --chain '$(SCAN_CHAINS_FAULT_CHAIN)' --index $(SCAN_CHAINS_FAULT_INDEX) --swap \
	  $(VIEWS_DIR)/qnt_scan_chains.json $(SCAN_CHAINS_DIR)/swapped.json
	@$(scan_chains_check) --description $(SCAN_CHAINS_DIR)/swapped.json > $(SCAN_CHAINS_DIR)/swapped.log 2>&1; \
	status=$$?; log=$(SCAN_CHAINS_DIR)/swapped.log; grep 'FAIL\|differs\|DIFFERS' $$log; \
	if [ $$status = 1 ] && grep -q '^check: FAIL 2 differences between ' $$log \
	   && grep -qF 'chain $(SCAN_CHAINS_FAULT_CHAIN): order differs at cells[$(SCAN_CHAINS_FAULT_INDEX)]: ' $$log \
	   && grep -qF 'chain $(SCAN_CHAINS_FAULT_CHAIN): order differs at cells[$(scan_chains_fault_next)]: ' $$log \
	   && [ $$(grep -c ', DIFFERS$$' $$log) = 1 ]; then \
	  echo 'check: PASS the chain check fails on the two swapped cells of $(SCAN_CHAINS_FAULT_CHAIN), at them alone'; \
	else \
	  echo "check: FAIL the chain check did not single out the swapped cells (exit $$status, see $$log)"; exit 1; \
	fi
	@python3 checks/scan_chains/fault.py --chain scan_in_ring --index $(SCAN_CHAINS_FAULT_INDEX) --flip \
	  $(VIEWS_DIR)/qnt_scan_chains.json $(SCAN_CHAINS_DIR)/flipped.json
	@$(scan_chains_check) --description $(SCAN_CHAINS_DIR)/flipped.json > $(SCAN_CHAINS_DIR)/flipped.log 2>&1; \
	status=$$?; log=$(SCAN_CHAINS_DIR)/flipped.log; grep 'FAIL\|DIFFERS' $$log; \
	if [ $$status = 1 ] && grep -q '^check: FAIL 1 difference between .*chain scan_in_ring: .* has SI inverted ' $$log \
	   && [ $$(grep -c ', DIFFERS$$' $$log) = 1 ]; then \
	  echo 'check: PASS the chain check fails on the flipped inversion in scan_in_ring, at that cell alone'; \
	else \
	  echo "check: FAIL the chain check did not single out the flipped inversion (exit $$status, see $$log)"; exit 1; \
	fi
ifneq ($(SPARES_PLAN),)
	@python3 checks/scan_chains/fault.py --drop-non-scan $(SCAN_CHAINS_FAULT_NON_SCAN) \
	  $(VIEWS_DIR)/qnt_scan_chains.json $(SCAN_CHAINS_DIR)/non_scan.json
	@$(scan_chains_check) --description $(SCAN_CHAINS_DIR)/non_scan.json > $(SCAN_CHAINS_DIR)/non_scan.log 2>&1; \
	status=$$?; log=$(SCAN_CHAINS_DIR)/non_scan.log; grep 'FAIL\|DIFFERS' $$log; \
	if [ $$status = 1 ] && grep -q '^check: FAIL 1 difference between .*: non-scan cell $(SCAN_CHAINS_FAULT_NON_SCAN) of the plan is not in the description' $$log \
	   && ! grep -q ', DIFFERS$$' $$log; then \
	  echo 'check: PASS the chain check fails on the description without non-scan cell $(SCAN_CHAINS_FAULT_NON_SCAN), at that cell alone'; \
	else \
	  echo "check: FAIL the chain check did not single out the missing non-scan cell (exit $$status, see $$log)"; exit 1; \
	fi
endif
