# Workload power at SS, TT and FF

FLOW_DIR ?= build/flow
STA ?= sta
POWER_DIR ?= build/checks/power
POWER_NETLIST ?= $(FLOW_DIR)/final.v
POWER_SPEF_DIR ?= build/signoff/qnt/parasitics
POWER_CORNERS ?= SS TT FF
POWER_SDC ?= constraints/qnt_func.sdc
POWER_SEED ?= 1
POWER_THREADS ?= 1
POWER_BUILD_JOBS ?= 4
POWER_ACTIVITY ?= $(POWER_DIR)/window.saif
POWER_MIN_ANNOTATED_PCT ?= 90
POWER_LIBRARY_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_SRAM_MASTERS ?= fakeram_256x64 fakeram7_64x256
POWER_SRAM_COUNT ?= 18
# the specification's allowance for each SRAM macro
POWER_SRAM_ADDED_MW ?= 2.0

# A release with its own testbench copy names its folder, and a speed grade
# its core period (+period_ns=NS).
POWER_BENCH_ROOT ?=
POWER_RUN_ARGS ?=

POWER_SIM_DIR = $(POWER_DIR)/sim
POWER_BINARY = $(POWER_DIR)/obj/Vpower_tb
power_bench = $(if $(POWER_BENCH_ROOT),$(POWER_BENCH_ROOT)/)
POWER_BENCH_SOURCES = $(power_bench)model/qnt_model_pkg.sv $(power_bench)tb/qnt_tb.sv checks/power/power_tb.sv

.PHONY: report-power-corners power-activity $(foreach corner,$(POWER_CORNERS),power-corner-$(corner))

# copy the routed netlist with the kit's cell models
$(POWER_SIM_DIR)/sources.f: $(POWER_NETLIST) checks/reset_x/prepare.py
	@rm -rf $(POWER_SIM_DIR) && mkdir -p $(POWER_SIM_DIR)
	@echo "power: simulation copy of $(POWER_NETLIST)"
	@python3 checks/reset_x/prepare.py --netlist $(POWER_NETLIST) --work $(POWER_SIM_DIR) > $(POWER_DIR)/prepare.log; \
	status=$$?; sed 's/^check: /power: /' $(POWER_DIR)/prepare.log; \
	test $$status -eq 0 || { rm -f $@; echo "power: FAIL the simulation copy of $(POWER_NETLIST)"; exit 1; }

# Build the testbench on the netlist with SAIF tracing. Unknown values are
# assigned 0, so that the SRAM models' idle read data does not toggle at random.
$(POWER_BINARY): $(POWER_SIM_DIR)/sources.f $(POWER_BENCH_SOURCES) $(wildcard $(power_bench)tb/*.svh)
	@test -n "$(SIM_VERILATE)" || { echo "power: FAIL SIM_VERILATE is not set, include tools/tools.mk"; exit 1; }
	@echo "power: building the testbench on the routed netlist"
	@start=$$(date +%s); \
	$(SIM_VERILATE) --binary --timing --trace-saif --trace-underscore -j $(POWER_BUILD_JOBS) \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-assign 0 --x-initial 0 \
	  --top-module power_tb -I$(power_bench)tb -I$(power_bench)rtl --Mdir $(POWER_DIR)/obj -o Vpower_tb \
	  -f $(POWER_SIM_DIR)/sources.f $(POWER_BENCH_SOURCES) > $(POWER_DIR)/build.log 2>&1 \
	  || { tail -30 $(POWER_DIR)/build.log; echo "power: FAIL the testbench build, see $(POWER_DIR)/build.log"; exit 1; }; \
	echo "power: built in $$(( $$(date +%s) - start )) s"

# run the workload and dump its activity
$(POWER_DIR)/workload.saif: $(POWER_BINARY)
	@rm -f $@ $(POWER_DIR)/workload.log
	@echo "power: running the workload, seed $(strip $(POWER_SEED) $(POWER_RUN_ARGS))"
	@start=$$(date +%s); \
	./$(POWER_BINARY) +test=workload +seed=$(POWER_SEED) $(POWER_RUN_ARGS) +saif=$@ > $(POWER_DIR)/workload.log 2>&1; \
	status=$$?; grep -h '^power: \|^FIGURE\|BENCH' $(POWER_DIR)/workload.log; \
	echo "power: workload exited $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(POWER_DIR)/workload.log || [ ! -s $@ ]; then \
	  rm -f $@; echo "power: FAIL the workload run, see $(POWER_DIR)/workload.log"; exit 1; \
	fi

# cut the activity to the measured window
$(POWER_DIR)/window.saif: $(POWER_DIR)/workload.saif checks/power/saif_window.py
	@python3 checks/power/saif_window.py --saif $< --log $(POWER_DIR)/workload.log \
	  --instance power_tb/bench/dut --out $@ || { rm -f $@; exit 1; }

power-activity: $(POWER_ACTIVITY)

# One session per corner, so make -j3 runs all three at once.
$(foreach corner,$(POWER_CORNERS),power-corner-$(corner)): power-corner-%: $(filter $(POWER_DIR)/window.saif,$(POWER_ACTIVITY))
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/$*.log
	@echo "power: $* corner"
	@start=$$(date +%s); \
	POWER_CORNER=$* POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF_DIR)/$*.spef \
	POWER_SAIF=$(POWER_ACTIVITY) POWER_SCOPE=dut POWER_SDC=$(POWER_SDC) \
	POWER_LIBRARY_DIR=$(POWER_LIBRARY_DIR) POWER_SRAM_MASTERS="$(POWER_SRAM_MASTERS)" \
	POWER_SRAM_COUNT=$(POWER_SRAM_COUNT) POWER_SRAM_ADDED_MW=$(POWER_SRAM_ADDED_MW) \
	POWER_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT) \
	  $(STA) -no_init -no_splash -threads $(POWER_THREADS) -exit checks/power/corner_power.tcl \
	  > $(POWER_DIR)/$*.log 2>&1; \
	status=$$?; grep -h '^power: ' $(POWER_DIR)/$*.log | grep -v '^power: RESULT'; \
	echo "power: $* took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q '^power: RESULT $* ' $(POWER_DIR)/$*.log; then \
	  grep -v '^power: \|Warning' $(POWER_DIR)/$*.log | tail -10; \
	  echo "power: FAIL $* corner, see $(POWER_DIR)/$*.log"; exit 1; \
	fi

# one table of every corner
report-power-corners: $(foreach corner,$(POWER_CORNERS),power-corner-$(corner))
	@printf 'power: %-6s %9s %9s %9s %9s %10s\n' corner 'total mW' 'cells mW' 'SRAMs mW' 'leak mW' 'activity %'
	@for corner in $(POWER_CORNERS); do \
	  line=$$(grep -h "^power: RESULT $$corner " $(POWER_DIR)/$$corner.log) \
	    || { echo "power: FAIL no result for $$corner"; exit 1; }; \
	  set -- $$line; \
	  printf 'power: %-6s %9.1f %9.1f %9.1f %9.2f %10.1f\n' $$3 $$4 $$5 $$6 $$7 $$8; \
	done
