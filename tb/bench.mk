# Testbench build and runs

BENCH_DIR ?= build/bench
BENCH_RUNS ?= workload mixed qp bank ring core_reset ring_reset malformed smallblocks ties
BENCH_SEED ?= 1
BENCH_JOBS ?= 4
RUN ?=

# kit cells that the RTL instantiates (clock gates)
BENCH_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELLS ?= $(BENCH_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(BENCH_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  $(BENCH_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# A patched copy of the sources builds from its own root.
BENCH_ROOT ?= .
BENCH_RTL ?= $(BENCH_ROOT)/rtl/qnt_pkg.sv \
  $(filter-out $(BENCH_ROOT)/rtl/qnt_pkg.sv,$(sort $(wildcard $(BENCH_ROOT)/rtl/*.sv)))
BENCH_MODELS ?= $(sort $(wildcard $(BENCH_ROOT)/tb/models/*.v))

# The held-data check binds to the ring node and the configuration receiver
# from a file of its own. Sign-off's bench may not reach inside the design,
# so it builds without this file, and only these runs make the check.
BENCH_CHECKS ?= $(BENCH_ROOT)/tb/qnt_tb_held_data.sv
BENCH_SOURCES = $(BENCH_ROOT)/model/qnt_model_pkg.sv $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_ROOT)/tb/qnt_tb.sv \
  $(BENCH_CHECKS)
BENCH_BINARY = $(BENCH_DIR)/obj/Vqnt_tb

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

# build the bench once for every run
$(BENCH_BINARY): $(BENCH_SOURCES) $(wildcard $(BENCH_ROOT)/tb/*.svh)
	@mkdir -p $(BENCH_DIR)
	$(SIM_VERILATE) --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module qnt_tb -I$(BENCH_ROOT)/tb -I$(BENCH_ROOT)/rtl --Mdir $(BENCH_DIR)/obj -o Vqnt_tb \
	  $(BENCH_CELLS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# run each selected test and report its last line
bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(if $(RUN),$(RUN),$(BENCH_RUNS)); do \
	  start=$$(date +%s.%N); \
	  $(abspath $(BENCH_BINARY)) +test=$$run +seed=$(BENCH_SEED) > $(BENCH_DIR)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  verdict=$$(grep -m 1 -h 'BENCH FAIL' $(BENCH_DIR)/$$run.log || echo "$$last"); \
	  printf '%-12s %6.2f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$verdict"; \
	  grep -h 'MISMATCH' $(BENCH_DIR)/$$run.log | head -n 3 | cut -c 1-200 | sed 's/^/             /'; \
	  grep -h '^FIGURE' $(BENCH_DIR)/$$run.log | sed 's/^/             /'; \
	  grep -h -m 1 ': error records:' $(BENCH_DIR)/$$run.log | sed 's/^.*: error records: /             error records /'; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then failed=1; fi; \
	  checked=$$(grep -c 'held data: first transfer checked' $(BENCH_DIR)/$$run.log); \
	  if [ -n "$(BENCH_CHECKS)" ] && [ "$$checked" -lt 2 ]; then \
	    echo "             FAIL the held-data check ran in $$checked of 2 places"; failed=1; \
	  fi; \
	done; \
	exit $$failed
