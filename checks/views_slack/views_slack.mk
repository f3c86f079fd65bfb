# Hand-off netlist and parasitics against sign-off's slack

VIEWS_SLACK_DIR ?= $(VIEWS_DIR)/slack
VIEWS_SLACK_REPORT ?= $(or $(SIGNOFF_DIR),build/signoff)/qnt/report.json
VIEWS_SLACK_LIMIT_PS ?= 1.0
STA ?= sta

.PHONY: check-views-slack

# time the views' netlist and SPEF in the open timer, a session a corner
check-views-slack:
	@mkdir -p $(VIEWS_SLACK_DIR)
	@for corner in $(VIEWS_CORNERS); do \
	  echo "views_slack: timing corner $$corner"; \
	  VIEWS_SLACK_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) $(STA) -exit checks/views_slack/slack.tcl \
	    > $(VIEWS_SLACK_DIR)/$$corner.log 2>&1 \
	    || { tail -5 $(VIEWS_SLACK_DIR)/$$corner.log; echo "views_slack: FAIL timer at $$corner"; exit 1; }; \
	done
	python3 checks/views_slack/compare.py --report $(VIEWS_SLACK_REPORT) --limit-ps $(VIEWS_SLACK_LIMIT_PS) \
	  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SLACK_DIR)/$(corner).log)
