# Testbench on a routed netlist

BENCH_NETLIST ?= $(FLOW_DIR)/final.v
BENCH_NETLIST_RUNS ?= malformed
BENCH_NETLIST_WORK ?= $(BENCH_DIR)/netlist
BENCH_NETLIST_WALL_S ?= 3600

# every kit cell model, all flavors mapped to RVT, the only models the kit has
BENCH_NETLIST_CELLS = $(sort $(wildcard $(BENCH_CELL_DIR)/asap7sc7p5t_*_RVT_*.v))

# The held-data check binds inside the design, which a flat netlist no longer
# has, so these runs build without it.
BENCH_NETLIST_SOURCES = $(BENCH_ROOT)/model/qnt_model_pkg.sv $(BENCH_MODELS) $(BENCH_ROOT)/tb/qnt_tb.sv
BENCH_NETLIST_BINARY = $(BENCH_NETLIST_WORK)/obj/Vqnt_tb

# release 1.2's layout, whose ID a testbench of a later release must refuse
BENCH_NETLIST_FAULT ?= $(ECO12_FLOW_DIR)/final.v
BENCH_NETLIST_FAULT_ID ?= 514e5401
BENCH_NETLIST_FAULT_WORK ?= $(BENCH_DIR)/netlist_fault

.PHONY: bench-netlist bench-netlist-build bench-netlist-fault

# Print every read of the ID register that leaves the design on the ring.
# The probe binds to the testbench, never inside the design. The runs report
# the first read, made by the design itself as the column's first copy.
define bench_netlist_probe
// Identification reads on the ring

module qnt_tb_id_probe (
  input logic ring_clk,
  input logic ring_out_valid,
  input logic [47:0] ring_out_data
);

  // show executed reads of address 00 half a cycle after they leave
  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_data[43:32] === 12'h200) begin
      $$display("ID read %08h", ring_out_data[31:0]);
    end
  end

endmodule

bind qnt_tb qnt_tb_id_probe id_probe (
  .ring_clk(ring_clk),
  .ring_out_valid(ring_out_valid),
  .ring_out_data(ring_out_data)
);
endef

$(BENCH_NETLIST_WORK)/inputs.sum: FORCE
	$(call content_stamp,$@,$(BENCH_NETLIST) $(BENCH_NETLIST_SOURCES) $(wildcard $(BENCH_ROOT)/tb/*.svh) tb/netlist.mk)

# copy the netlist with every flavor on the RVT models, and the probe
$(BENCH_NETLIST_WORK)/qnt.v: export BENCH_NETLIST_PROBE = $(bench_netlist_probe)
$(BENCH_NETLIST_WORK)/qnt.v: $(BENCH_NETLIST_WORK)/inputs.sum
	@echo "bench: netlist $(BENCH_NETLIST), testbench from $(BENCH_ROOT)/tb, without the held-data check"
	@physical=$$(grep -c -E '^ *(TAPCELL|FILLER|FILLCELL|DECAP)' $(BENCH_NETLIST)); \
	if [ "$$physical" != 0 ]; then echo "bench: FAIL $(BENCH_NETLIST) holds $$physical physical-only cells"; exit 1; fi
	@sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(BENCH_NETLIST) > $@
	@printf '%s\n' "$$BENCH_NETLIST_PROBE" > $(BENCH_NETLIST_WORK)/id_probe.sv

# Build the testbench on the netlist, then fail on any pin of the design that
# the testbench leaves open or names wrongly (the stitched scan ports).
$(BENCH_NETLIST_BINARY): $(BENCH_NETLIST_WORK)/qnt.v
	@start=$$(date +%s); \
	$(SIM_VERILATE) --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wwarn-PINMISSING \
	  --x-initial unique --x-assign unique \
	  --top-module qnt_tb -I$(BENCH_ROOT)/tb --Mdir $(BENCH_NETLIST_WORK)/obj -o Vqnt_tb \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	  $(BENCH_NETLIST_CELLS) $(BENCH_NETLIST_WORK)/qnt.v $(BENCH_NETLIST_SOURCES) $(BENCH_NETLIST_WORK)/id_probe.sv \
	  > $(BENCH_NETLIST_WORK)/build.log 2>&1 \
	  || { tail -40 $(BENCH_NETLIST_WORK)/build.log; exit 1; }; \
	echo "bench: built in $$(( $$(date +%s) - start )) s"
	@if grep -E 'PINMISSING|PINNOTFOUND' $(BENCH_NETLIST_WORK)/build.log | grep 'qnt_tb\.sv'; then \
	  rm -f $@; echo "bench: FAIL the testbench and the netlist's ports differ"; exit 1; fi

bench-netlist-build: $(BENCH_NETLIST_BINARY)

# Run test $$run of the testbench built in folder $(1), print its time,
# verdict, the first ID read and its first mismatches, and set passed.
define bench_netlist_run
log=$(1)/$$run.log; \
start=$$(date +%s); \
timeout $(BENCH_NETLIST_WALL_S) $(abspath $(1)/obj/Vqnt_tb) +test=$$run +seed=$(BENCH_SEED) \
  +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) > $$log 2>&1; \
status=$$?; \
last=$$(grep -v '^- ' $$log | tail -n 1); \
verdict=$$(grep -m 1 -h 'BENCH FAIL' $$log || echo "$$last"); \
if [ $$status = 124 ]; then verdict="stopped after $(BENCH_NETLIST_WALL_S) s"; fi; \
identity=$$(grep -m 1 '^ID read ' $$log | cut -d ' ' -f 3); \
printf '%-12s %6d s  %s, ID read %s\n' $$run $$(( $$(date +%s) - start )) "$$verdict" "$${identity:-nothing}"; \
grep -h 'MISMATCH' $$log | head -n 3 | cut -c 1-200 | sed 's/^/             /'; \
passed=1; \
if [ $$status != 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log || [ -z "$$identity" ]; then \
  passed=0; \
fi
endef

# run each selected test
bench-netlist: $(BENCH_NETLIST_BINARY)
	@failed=0; \
	for run in $(if $(RUN),$(RUN),$(BENCH_NETLIST_RUNS)); do \
	  $(call bench_netlist_run,$(BENCH_NETLIST_WORK)); \
	  if [ $$passed = 0 ]; then failed=1; fi; \
	done; \
	exit $$failed

# The fault passes only when every run of this testbench on the earlier
# release's netlist fails, and each of its mismatches is a read of that
# release's ID or one of the new tests' own.
# A release's new tests may add their own mismatches (BENCH_NETLIST_FAULT_NEW).
BENCH_NETLIST_FAULT_NEW ?=
bench_netlist_fault_mismatch = ID reads $(BENCH_NETLIST_FAULT_ID)$$\|ring: design returned v1 hop [0-9]* b0 w0 x1 e0 addr 00 data $(BENCH_NETLIST_FAULT_ID) for$(if $(BENCH_NETLIST_FAULT_NEW),\|$(BENCH_NETLIST_FAULT_NEW))

bench-netlist-fault:
	@echo "bench: fault, testbench from $(BENCH_ROOT)/tb on $(BENCH_NETLIST_FAULT)"
	@$(MAKE) --no-print-directory bench-netlist-build BENCH_NETLIST=$(BENCH_NETLIST_FAULT) \
	  BENCH_NETLIST_WORK=$(BENCH_NETLIST_FAULT_WORK)
	@failed=0; \
	for run in $(if $(RUN),$(RUN),$(BENCH_NETLIST_RUNS)); do \
	  $(call bench_netlist_run,$(BENCH_NETLIST_FAULT_WORK)); \
	  identity_mismatches=$$(grep 'MISMATCH' $$log | grep -c '$(bench_netlist_fault_mismatch)'); \
	  other_mismatches=$$(grep 'MISMATCH' $$log | grep -vc '$(bench_netlist_fault_mismatch)'); \
	  if [ $$passed = 0 ] && grep -q 'BENCH FAIL' $$log && [ "$$identity" = $(BENCH_NETLIST_FAULT_ID) ] \
	     && grep -q 'MISMATCH ID reads $(BENCH_NETLIST_FAULT_ID)$$' $$log && [ "$$other_mismatches" = 0 ]; then \
	    echo "bench: PASS $$run fails on the ID $(BENCH_NETLIST_FAULT_ID) of $(BENCH_NETLIST_FAULT) ($$identity_mismatches mismatches)"; \
	  else \
	    echo "bench: FAIL $$run did not fail on the ID alone (passed $$passed, $$identity_mismatches ID mismatches," \
	      "$$other_mismatches others)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
