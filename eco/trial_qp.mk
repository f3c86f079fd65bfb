# QP tracker detour trial

# One spare NAND2 detour at the tracker's tightest input, on a copy of
# release 1.4's routed layout. The copy changes the function and is never
# shipped.

TRIAL_QP_DIR ?= build/trial-qp
TRIAL_QP_REGISTER ?= u_select.u_tracker.above_qp[6]
TRIAL_QP_SIGNOFF_OUT = $(SIGNOFF_DIR)/trial_qp
TRIAL_QP_CORES ?= 4

.PHONY: trial-qp trial-qp-signoff

$(TRIAL_QP_DIR)/final.odb: $(ECO14_FLOW_DIR)/final.odb eco/trial_qp_detour.tcl eco/eco_steps.tcl
	@test -n "$(PNR)" || { echo "trial: PNR is not set, include tools/tools.mk"; exit 1; }
	@mkdir -p $(TRIAL_QP_DIR)
	@echo "trial: detour through a spare NAND2 into $(TRIAL_QP_REGISTER)/D on a copy of $(ECO14_FLOW_DIR)/final.odb"
	@start=$$(date +%s); \
	FLOW_DIR=$(ECO14_FLOW_DIR) TRIAL_DIR=$(TRIAL_QP_DIR) TRIAL_REGISTER='$(TRIAL_QP_REGISTER)' \
	  TRIAL_THREADS=$(TRIAL_QP_CORES) $(PNR) -threads $(TRIAL_QP_CORES) -exit -log $(TRIAL_QP_DIR)/trial.log \
	  eco/trial_qp_detour.tcl > /dev/null || { tail -20 $(TRIAL_QP_DIR)/trial.log; exit 1; }; \
	grep -h '^trial: \|^flow: func' $(TRIAL_QP_DIR)/trial.log; \
	echo "trial: took $$(( $$(date +%s) - start )) s" | tee -a $(TRIAL_QP_DIR)/trial.log

# sign-off's configuration of release 1.4 with the trial's layout
$(TRIAL_QP_DIR)/trial_qp.toml: signoff/qnt_1_4.toml eco/trial_qp_toml.py
	@mkdir -p $(TRIAL_QP_DIR)
	python3 eco/trial_qp_toml.py signoff/qnt_1_4.toml --def $(TRIAL_QP_DIR)/final.def --name qnt-1.4-trial-qp \
	  --out $@

trial-qp: $(TRIAL_QP_DIR)/final.odb

# Read the input's setup slack in func at SS from sign-off run $(1) into file $(2).
define trial_qp_slack
	@grep -F '$(TRIAL_QP_REGISTER)$$' $(1)/timing/func/SS/sta.tsv | grep '^slack	max	.*/D	' | tee $(2)
	@test -s $(2) || { echo "trial: FAIL no slack for $(TRIAL_QP_REGISTER)/D in $(1)"; exit 1; }
endef

# Timing alone, with sign-off's own extraction. The verdict is not the
# result, since the detour is expected to miss setup at this input.
trial-qp-signoff: $(TRIAL_QP_DIR)/final.odb $(TRIAL_QP_DIR)/trial_qp.toml
	$(SIGNOFF) run $(TRIAL_QP_DIR)/trial_qp.toml --only timing --out $(TRIAL_QP_SIGNOFF_OUT) -j $(TRIAL_QP_CORES) \
	  | tee $(TRIAL_QP_DIR)/signoff.log | tail -25
	$(call trial_qp_slack,$(TRIAL_QP_SIGNOFF_OUT),$(TRIAL_QP_DIR)/slack.txt)
