# Two-copy abutment check

ABUTMENT_DIR ?= build/abutment
ABUTMENT_SPEF_DIR ?= $(or $(SIGNOFF_DIR),build/signoff)/qnt/parasitics
ABUTMENT_THREADS ?= 4
ABUTMENT_TIMING_RUNS ?= func:FF shift:FF func:SS shift:SS
KLAYOUT ?= klayout

.PHONY: check-abutment check-abutment-pins check-abutment-drc check-abutment-timing

# The checks read the routed layout's files in place and fail on a missing
# one, so that this target never starts a layout stage.
check-abutment: check-abutment-pins check-abutment-drc check-abutment-timing

# pin partners and supply straps on the seam
check-abutment-pins:
	python3 checks/abutment/seam_layout.py --def $(FLOW_DIR)/final.def --settings flow/settings.tcl

# the kit's deck on the seam strip of two copies, against one copy's edges
check-abutment-drc:
	$(PYTHON_KLAYOUT) checks/abutment/seam_drc.py --gds $(FLOW_DIR)/final.gds --top qnt \
	  --platform $(FLOW_HOME)/platforms/asap7 --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc \
	  --black-box fakeram_256x64 --black-box fakeram7_64x256 --work $(ABUTMENT_DIR)/drc \
	  --threads $$(( ($(ABUTMENT_THREADS) + 1) / 2 )) --klayout $(KLAYOUT)

# hold and setup of the seam paths, two copies flat, each with its parasitics,
# and the skew of each clock that the chip may spend between two copies
check-abutment-timing:
	@mkdir -p $(ABUTMENT_DIR)
	@test -n "$(PNR)" || { echo "abutment: PNR is not set, include tools/tools.mk"; exit 1; }
	@for corner in FF SS; do test -f $(ABUTMENT_SPEF_DIR)/$$corner.spef \
	  || { echo "abutment: FAIL timing: no $(ABUTMENT_SPEF_DIR)/$$corner.spef, run sign-off first"; exit 1; }; done
	@ABUTMENT_DEF=$(FLOW_DIR)/final.def ABUTMENT_COPY_NETLIST=$(ABUTMENT_DIR)/copy.v \
	  $(PNR) -threads 1 -exit -log $(ABUTMENT_DIR)/copy_netlist.log checks/abutment/copy_netlist.tcl > /dev/null \
	  || { tail -5 $(ABUTMENT_DIR)/copy_netlist.log; exit 1; }
	@grep -h '^abutment: ' $(ABUTMENT_DIR)/copy_netlist.log
	@python3 checks/abutment/pair_netlist.py --netlist $(ABUTMENT_DIR)/copy.v --settings flow/settings.tcl \
	  --out $(ABUTMENT_DIR)/pair.v $(foreach corner,FF SS,--spef $(ABUTMENT_SPEF_DIR)/$(corner).spef=$(ABUTMENT_DIR)/$(corner).spef)
	@failed=0; \
	for run in $(ABUTMENT_TIMING_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; log=$(ABUTMENT_DIR)/timing_$${mode}_$${corner}.log; \
	  echo "abutment: timing $$mode at $$corner"; \
	  ABUTMENT_DIR=$(ABUTMENT_DIR) ABUTMENT_MODE=$$mode ABUTMENT_CORNER=$$corner ABUTMENT_CORE_PERIOD=$(ABUTMENT_CORE_PERIOD) \
	    $(PNR) -threads 1 -exit -log $$log checks/abutment/seam_timing.tcl > /dev/null || failed=1; \
	  grep -h '^abutment: ' $$log | grep -v ': \(linked\|read\) '; \
	  grep -q '^abutment: pass timing' $$log || failed=1; \
	done; \
	test $$failed -eq 0
	@tclsh checks/abutment/seam_skew.tcl $(ABUTMENT_DIR)/timing $(ABUTMENT_TIMING_RUNS)
