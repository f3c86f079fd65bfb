# Release 1.4: ERROR_ADDR from spare cells, a metal-only change on release 1.3's routed layout

ECO14_DIR ?= build/eco14
ECO14_SRC := $(ECO14_DIR)/src
ECO14_SYNTH_DIR := $(ECO14_DIR)/synth
ECO14_FLOW_DIR := $(ECO14_DIR)/flow
ECO14_EQUIV_DIR := $(ECO14_DIR)/equiv
ECO14_PATCHES := eco/release_1_1.patch eco/release_1_3.patch eco/release_1_4.patch
ECO14_SIGNOFF_OUT = $(SIGNOFF_DIR)/qnt_1_4
ECO14_BENCH_RUNS = $(BENCH_RUNS) ranges error_addr

.PHONY: eco14-src eco14-bench eco14-synth

# copy of the RTL, model and testbench with the three functional patches
$(ECO14_SRC)/inputs.sum: FORCE
	$(call content_stamp,$@,$(ECO_SOURCES) $(ECO14_PATCHES) eco/design_json.py)

$(ECO14_SRC)/design.json: $(ECO14_SRC)/inputs.sum
	@echo "eco: applying $(ECO14_PATCHES) to a copy in $(ECO14_SRC)"
	@rm -rf $(ECO14_SRC)/copy && mkdir -p $(ECO14_SRC)/copy
	@cp -r rtl model tb design.json $(ECO14_SRC)/copy/
	@for patch in $(ECO14_PATCHES); do patch -s -p1 -d $(ECO14_SRC)/copy < $$patch || exit 1; done
	@rm -rf $(ECO14_SRC)/rtl $(ECO14_SRC)/model $(ECO14_SRC)/tb
	@mv $(ECO14_SRC)/copy/rtl $(ECO14_SRC)/copy/model $(ECO14_SRC)/copy/tb $(ECO14_SRC)/
	@python3 eco/design_json.py $(ECO14_SRC)/copy/design.json $(ECO14_SRC) > $@
	@rm -rf $(ECO14_SRC)/copy

eco14-src: $(ECO14_SRC)/design.json

# the patched testbench's own runs, with the held-data check
eco14-bench: eco14-src
	@$(MAKE) --no-print-directory bench BENCH_ROOT=$(ECO14_SRC) BENCH_DIR=$(ECO14_DIR)/bench \
	  BENCH_RUNS="$(ECO14_BENCH_RUNS)"

# synthesis of the patched RTL
$(ECO14_SYNTH_DIR)/inputs.sum: $(ECO14_SRC)/design.json FORCE
	$(call content_stamp,$@,$(ECO14_SRC)/design.json $(wildcard $(ECO14_SRC)/rtl/*.sv) tools/synth.tcl $(LAYOUT_SDC))

$(ECO14_SYNTH_DIR)/qnt.v: $(ECO14_SYNTH_DIR)/inputs.sum
	@mkdir -p $(ECO14_SYNTH_DIR)
	@echo "eco: synthesizing release 1.4's RTL into $(ECO14_SYNTH_DIR)"
	@$(call synth_run_design,$(ECO14_SYNTH_DIR),$(ECO14_SRC)/design.json)

eco14-synth: $(ECO14_SYNTH_DIR)/qnt.v
include eco/eco_1_4_bench.mk

ECO14_SCRIPTS := eco/eco_1_4.tcl eco/release_1_4_plan.txt eco/eco_1_2_func.tcl eco/eco_steps.tcl flow/settings.tcl \
  flow/common.tcl flow/backend.tcl constraints/qnt_capture.sdc $(LAYOUT_SDC)

.PHONY: eco14-layout

ifneq ($(FLOW_DIR),$(ECO14_FLOW_DIR))

# the fourth ECO on release 1.3's routed database, then func's figures
$(ECO14_FLOW_DIR)/inputs.sum: $(ECO13_FLOW_DIR)/final.odb FORCE
	$(call content_stamp,$@,$(ECO13_FLOW_DIR)/final.def $(ECO13_FLOW_DIR)/final.spef $(ECO14_SCRIPTS))

$(ECO14_FLOW_DIR)/final.odb: $(ECO14_FLOW_DIR)/inputs.sum
	@test -n "$(PNR)" || { echo "eco: PNR is not set, include tools/tools.mk"; exit 1; }
	@mkdir -p $(ECO14_FLOW_DIR)
	@echo "eco: ERROR_ADDR from spare cells on $(ECO13_FLOW_DIR)/final.odb"
	@start=$$(date +%s); \
	FLOW_DIR=$(ECO13_FLOW_DIR) ECO_DIR=$(ECO14_FLOW_DIR) $(PNR) -threads $(ECO_THREADS) -exit \
	  -log $(ECO14_FLOW_DIR)/eco.log eco/eco_1_4.tcl > /dev/null \
	  || { tail -20 $(ECO14_FLOW_DIR)/eco.log; exit 1; }; \
	FLOW_DIR=$(ECO14_FLOW_DIR) $(PNR) -threads $(ECO_THREADS) -exit \
	  -log $(ECO14_FLOW_DIR)/eco_func.log eco/eco_1_2_func.tcl > /dev/null \
	  || { tail -20 $(ECO14_FLOW_DIR)/eco_func.log; exit 1; }; \
	grep -h '^eco: \|^flow: capture\|^flow: func' $(ECO14_FLOW_DIR)/eco.log $(ECO14_FLOW_DIR)/eco_func.log; \
	echo "eco: took $$(( $$(date +%s) - start )) s" | tee -a $(ECO14_FLOW_DIR)/eco.log
	@cp $(ECO13_FLOW_DIR)/stitch_chains.txt $(ECO14_FLOW_DIR)/stitch_chains.txt

$(ECO14_FLOW_DIR)/final.gds: $(ECO14_FLOW_DIR)/final.odb flow/stream_gds.py
	$(PYTHON_KLAYOUT) flow/stream_gds.py --def $(ECO14_FLOW_DIR)/final.def --top qnt \
	  --platform $(FLOW_HOME)/platforms/asap7 --black-box fakeram_256x64 --black-box fakeram7_64x256 \
	  --out $@ > $(ECO14_FLOW_DIR)/gds.log 2>&1 || { tail -20 $(ECO14_FLOW_DIR)/gds.log; exit 1; }
	@tail -3 $(ECO14_FLOW_DIR)/gds.log

$(ECO14_FLOW_DIR)/final.png: $(ECO14_FLOW_DIR)/final.odb eco/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(ECO14_FLOW_DIR) ECO_HIGHLIGHT="eco11_* 0 eco12_* 1 eco13_* 2 spare_* 3" \
	  $(OPENROAD) -gui -exit -no_splash eco/picture.tcl

endif

eco14-layout: $(ECO14_FLOW_DIR)/final.odb $(ECO14_FLOW_DIR)/final.gds $(ECO14_FLOW_DIR)/final.png
