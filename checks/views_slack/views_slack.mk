# Hand-off netlist and parasitics against sign-off's slack

VIEWS_SLACK_DIR ?= $(VIEWS_DIR)/slack
VIEWS_SLACK_REPORT ?= $(or $(SIGNOFF_DIR),build/signoff)/qnt/report.json
VIEWS_SLACK_SIGNOFF_TIMING ?= $(dir $(VIEWS_SLACK_REPORT))timing
VIEWS_SLACK_LIMIT_PS ?= 1.0
# Constraints of a mode whose file is not constraints/qnt_MODE.sdc, as
# MODE=FILE pairs, such as a speed grade's functional mode.
VIEWS_SLACK_CONSTRAINTS ?=
STA ?= sta

.PHONY: check-views-slack

# Time the views' netlist and SPEF in the open timer, a session for each
# corner and each mode that sign-off timed.
check-views-slack:
	@mkdir -p $(VIEWS_SLACK_DIR)
	@modes=$$(python3 checks/views_slack/compare.py --report $(VIEWS_SLACK_REPORT) --list-modes) || exit 1; \
	logs=; \
	for corner in $(VIEWS_CORNERS); do \
	  for mode in $$modes; do \
	    echo "views_slack: timing corner $$corner in $$mode"; \
	    log=$(VIEWS_SLACK_DIR)/$${corner}_$$mode.log; \
	    sdc=constraints/qnt_$$mode.sdc; \
	    for pair in $(VIEWS_SLACK_CONSTRAINTS); do [ "$${pair%%=*}" = $$mode ] && sdc=$${pair#*=}; done; \
	    VIEWS_SLACK_CORNER=$$corner VIEWS_SLACK_MODE=$$mode VIEWS_SLACK_SDC=$$sdc VIEWS_DIR=$(VIEWS_DIR) \
	      VIEWS_SLACK_SIGNOFF_TIMING=$(VIEWS_SLACK_SIGNOFF_TIMING) $(STA) -threads 1 -exit \
	      checks/views_slack/slack.tcl > $$log 2>&1 \
	      || { tail -5 $$log; echo "views_slack: FAIL timer at $$corner in $$mode"; exit 1; }; \
	    logs="$$logs $$log"; \
	  done; \
	done; \
	python3 checks/views_slack/compare.py --report $(VIEWS_SLACK_REPORT) --limit-ps $(VIEWS_SLACK_LIMIT_PS) $$logs
