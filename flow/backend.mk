# Layout stages after placement

BACKEND_STAGES := stitch cts grt drt eco finish
backend_previous_stitch := place
backend_previous_cts := stitch
backend_previous_grt := cts
backend_previous_drt := grt
backend_previous_eco := drt
backend_previous_finish := eco
backend_output_finish := final
backend_common := flow/settings.tcl flow/common.tcl flow/backend.tcl $(FLOW_SETTINGS)
backend_inputs_cts := $(LAYOUT_SDC)
FLOW_DIR ?= build/flow
FLOW_THREADS ?= 8
OPENROAD ?= openroad
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
export FLOW_DIR

.PHONY: backend backend-gds backend-picture check-clock-tree check-scan-shift check-scan-capture \
  check-scan-capture-fault flow-shift-report \
  $(addprefix flow-,$(BACKEND_STAGES))

backend: flow-finish backend-gds backend-picture

# Each stage's stamp holds the sums of its script, the settings and the
# previous stamp, so a stage reruns when any of them changed.
define backend_stage
$(FLOW_DIR)/$(1).sum: FORCE $(FLOW_DIR)/$(backend_previous_$(1)).sum
	@mkdir -p $(FLOW_DIR)
	@sha256sum flow/$(1).tcl $(backend_common) $(backend_inputs_$(1)) $(FLOW_DIR)/$(backend_previous_$(1)).sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_DIR)/$(or $(backend_output_$(1)),$(1)).odb: $(FLOW_DIR)/$(1).sum | $(FLOW_DIR)/$(backend_previous_$(1)).odb
	@test -n "$$(PNR)" || { echo "flow: PNR is not set, include tools/tools.mk"; exit 1; }
	@echo "flow: stage $(1)"
	@start=$$$$(date +%s); \
	$$(PNR) -threads $(FLOW_THREADS) -exit -log $(FLOW_DIR)/$(1).log flow/$(1).tcl > /dev/null \
	  || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }; \
	echo "flow: stage $(1) took $$$$(( $$$$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/$(1).log; \
	grep -h '^flow: ' $(FLOW_DIR)/$(1).log | grep -v ' leaf buffer ' | tail -25

flow-$(1): $(FLOW_DIR)/$(or $(backend_output_$(1)),$(1)).odb
endef
$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_stage,$(stage))))

# GDS with the kit's cell layouts and the SRAMs as black boxes
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/stream_gds.py
	$(PYTHON_KLAYOUT) flow/stream_gds.py --def $(FLOW_DIR)/final.def --top qnt \
	  --platform $(FLOW_HOME)/platforms/asap7 --black-box fakeram_256x64 --black-box fakeram7_64x256 \
	  --out $@ > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@tail -3 $(FLOW_DIR)/gds.log

backend-gds: $(FLOW_DIR)/final.gds

# picture of the final layout
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_STAGE=final $(OPENROAD) -gui -exit -no_splash flow/picture.tcl

backend-picture: $(FLOW_DIR)/final.png

# insertion delay and skew of clk on the routed layout
check-clock-tree: $(FLOW_DIR)/eco.odb
	$(PNR) -threads $(FLOW_THREADS) -exit checks/clock_tree.tcl

# shift through every scan chain of the final netlist
SCAN_SHIFT_DIR ?= build/backend/scan_shift
check-scan-shift: $(FLOW_DIR)/final.odb
	python3 checks/scan_shift/run.py --netlist $(FLOW_DIR)/final.v --chains $(FLOW_DIR)/stitch_chains.txt \
	  --work $(SCAN_SHIFT_DIR) --verilate "$(SIM_VERILATE)" --threads $(FLOW_THREADS) \
	  $(if $(SPARES_PLAN),--plan $(SPARES_PLAN))

# load, capture and unload every scan chain of the final netlist
SCAN_CAPTURE_DIR ?= build/backend/scan_capture
scan_capture_run = python3 checks/scan_capture/run.py --netlist $(FLOW_DIR)/final.v \
  --chains $(FLOW_DIR)/stitch_chains.txt --verilate "$(SIM_VERILATE)" --threads $(FLOW_THREADS) \
  $(if $(SPARES_PLAN),--plan $(SPARES_PLAN))

check-scan-capture: $(FLOW_DIR)/final.odb
	$(scan_capture_run) --work $(SCAN_CAPTURE_DIR)

# The capture check passes here only when it fails twice: on a copy of the
# netlist with the SE pin of one flop tied high, naming that flop, and with
# scan_en left high through capture.
SCAN_CAPTURE_FAULT_FLOP ?= g_lane[3].u_lane.clipped_5[7]$$_DFF_P_
check-scan-capture-fault: $(FLOW_DIR)/final.odb
	@mkdir -p $(SCAN_CAPTURE_DIR)
	@echo 'check: capture check with the SE pin of $(SCAN_CAPTURE_FAULT_FLOP) tied high'
	@$(scan_capture_run) --work $(SCAN_CAPTURE_DIR)/fault_se --fault-se-flop '$(SCAN_CAPTURE_FAULT_FLOP)' \
	  > $(SCAN_CAPTURE_DIR)/fault_se.log 2>&1; \
	status=$$?; log=$(SCAN_CAPTURE_DIR)/fault_se.log; grep '^scan_capture: FAIL' $$log; \
	if [ $$status = 1 ] && grep -q '^scan_capture: FAIL 1 flops captured a value other than D or the loaded one (' $$log \
	   && grep -F ' at $(SCAN_CAPTURE_FAULT_FLOP), ' $$log | grep -q '^scan_capture: capture mismatch '; then \
	  echo 'check: PASS the capture check fails on the copy with the SE pin of $(SCAN_CAPTURE_FAULT_FLOP) tied high'; \
	else \
	  echo 'check: FAIL the capture check did not report the SE pin of $(SCAN_CAPTURE_FAULT_FLOP)'" (exit $$status)"; exit 1; \
	fi
	@echo 'check: capture check with scan_en high through capture'
	@$(scan_capture_run) --work $(SCAN_CAPTURE_DIR)/fault_scan_en --fault-hold-scan-en \
	  > $(SCAN_CAPTURE_DIR)/fault_scan_en.log 2>&1; \
	status=$$?; log=$(SCAN_CAPTURE_DIR)/fault_scan_en.log; grep '^scan_capture: FAIL' $$log; \
	if [ $$status = 1 ] && grep -q '^scan_capture: FAIL [1-9][0-9]* flops captured a value other than D or the loaded one' $$log \
	   && grep -q '^scan_capture: fault, scan_en held high through capture' $$log; then \
	  echo "check: PASS the capture check fails with scan_en high through capture"; \
	else \
	  echo "check: FAIL the capture check did not report scan_en high through capture (exit $$status)"; exit 1; \
	fi

# shift mode timing of the routed layout
flow-shift-report: $(FLOW_DIR)/eco.odb
	$(PNR) -threads $(FLOW_THREADS) -exit -log $(FLOW_DIR)/shift_report.log flow/report_shift.tcl > /dev/null
	@grep -h '^flow: ' $(FLOW_DIR)/shift_report.log
