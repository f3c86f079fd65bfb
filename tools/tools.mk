# Tool commands

# synthesis, layout, simulation, equivalence and sign-off
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
SIGNOFF ?= signoff

SYNTH_DIR ?= build/synth
EQUIV_DIR ?= build/equiv
EQUIV_WALL_S ?= 3600

# Liberty that synthesis reads, and the equivalence check with it
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SS_LIBS = $(foreach vt,LVT RVT SLVT,\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

ASAP7_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_64x256.lib

# Synthesize into folder $(1): netlist, reports, stages and reference.
synth_run = $(call synth_run_design,$(1),design.json)

# Synthesize the design that description $(2) gives into folder $(1).
synth_run_design = $(SYNTH) tools/synth.tcl $(1) $(2) > $(1)/synth.log 2>&1 \
  || { tail -30 $(1)/synth.log; exit 1; }; \
  grep -h 'FLOW-040\|^synth:' $(1)/synth.log

# Prove netlist $(2) against reference $(1), with hints folder $(3), as job $(4).
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder, with every input one folder below it.
equiv_run = build_root=$$(readlink -f build); \
  mkdir -p $(EQUIV_DIR); \
  sed -e 's|@GOLDEN@|$(patsubst build/%,%,$(1))|g' \
      -e 's|@REVISED@|$(patsubst build/%,%,$(2))|g' \
      -e 's|@HINTS@|$(patsubst build/%,%,$(3))|g' \
      -e 's|@JOB@|$(patsubst build/%,%,$(EQUIV_DIR))/$(4)|g' \
      -e 's|@WALL@|$(EQUIV_WALL_S)|g' \
      -e 's|@LIBERTY@|$(foreach lib,$(ASAP7_SS_LIBS) $(ASAP7_MACRO_LIBS),'\''$(lib)'\'',)|' \
      -e 's|,\]|]|' \
      tools/equiv_job.yaml > $(EQUIV_DIR)/$(4).yaml; \
  cd $$build_root && $(EQUIV) --config $(patsubst build/%,%,$(EQUIV_DIR))/$(4).yaml \
    > $(patsubst build/%,%,$(EQUIV_DIR))/$(4).out 2>&1; \
  status=$$?; grep -h 'Verdict' $(patsubst build/%,%,$(EQUIV_DIR))/$(4).out; \
  test $$status -eq 0 || { tail -20 $(patsubst build/%,%,$(EQUIV_DIR))/$(4).out; echo "equiv: $(4) exit $$status"; exit 1; }

# Write reference $(1) without the scan outputs, for netlists with stitched
# chains, from the RTL files $(2), or the design's own when $(2) is empty.
EQUIV_SCAN_OUTPUTS = scan_out scan_out_ring
equiv_reference_no_scan = $(SYNTH) ref --top qnt $(foreach lib,$(ASAP7_SS_LIBS),--lib $(lib)) \
  $(foreach lib,$(ASAP7_MACRO_LIBS),--lib $(lib)) \
  $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port)) --ignore-assertions \
  --threads 4 --findings $(basename $(1)).findings -o $(1) $(or $(2),$(RTL_FILES))

# Copy layout netlist $(1) to $(2) without the scan outputs, with open scan
# inputs tied to 0, since the checker refuses an open input pin.
EQUIV_LAYOUT_WALL_S ?= 600
equiv_layout_netlist = python3 tools/equiv_netlist.py $(1) $(2) \
  $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port)) --tie-open 'SDF*/SI'

# Copy the synthesis stages in folder $(1) to folder $(2) without the scan
# outputs. The checker drops every stage whose ports differ from the reference.
equiv_layout_hints = rm -rf $(2) && mkdir -p $(2) && \
  for file in $(1)/*; do \
    case $$file in \
      *.v) python3 tools/equiv_netlist.py $$file $(2)/$$(basename $$file) \
             $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port)) > /dev/null || exit 1;; \
      *) cp $$file $(2)/;; \
    esac; \
  done

# Run the sign-off command.
signoff_run = $(SIGNOFF) run signoff/qnt.toml $(1)
SIM_VERILATE ?= $(SIM) verilate

# Four-state simulation of top $(1) from sources $(2) on $(3) threads; every
# register starts unknown.
sim_four_state = $(SIM) sim --top $(1) --timescale 1ns/1ps --threads $(3) --build-threads $(3) $(2)

# Four-state simulation of a gate netlist, with the cell models' timing paths
# and checks off
sim_four_state_netlist = $(call sim_four_state,$(1),-nospecify $(2),$(3))
