# Timing exceptions and the endpoints they cover

FLOW_DIR ?= build/flow
OPENROAD ?= openroad
EXCEPTIONS_DIR ?= build/checks/exceptions
EXCEPTIONS_NETLIST ?= $(FLOW_DIR)/final.v
EXCEPTIONS_CONFIG ?= signoff/qnt.toml

# modes and their constraint files, as sign-off reads them
exceptions_modes = python3 -c 'import sys, tomllib; \
  modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
  print(" ".join(mode["name"] for mode in modes) if len(sys.argv) < 3 else \
        " ".join(next(mode["sdc"] for mode in modes if mode["name"] == sys.argv[2])))'
EXCEPTIONS_MODES := $(shell $(exceptions_modes) $(EXCEPTIONS_CONFIG))

.PHONY: report-exceptions

# Each mode gets a session of its own, so make -j2 counts both at once.
$(EXCEPTIONS_DIR)/%.tsv: $(EXCEPTIONS_NETLIST) $(EXCEPTIONS_CONFIG) $(wildcard constraints/*.sdc) \
    checks/exceptions/count.tcl flow/settings.tcl flow/common.tcl
	@mkdir -p $(EXCEPTIONS_DIR)
	@rm -f $@
	@echo "exceptions: counting mode $* on $(EXCEPTIONS_NETLIST)"
	@sdc="$$($(exceptions_modes) $(EXCEPTIONS_CONFIG) $*)" || exit 1; \
	EXCEPTIONS_MODE=$* EXCEPTIONS_SDC="$$sdc" EXCEPTIONS_NETLIST=$(EXCEPTIONS_NETLIST) EXCEPTIONS_DIR=$(EXCEPTIONS_DIR) \
	  $(OPENROAD) -no_splash -threads 1 -exit checks/exceptions/count.tcl > $(EXCEPTIONS_DIR)/$*.log 2>&1; \
	status=$$?; grep -h '^exceptions: ' $(EXCEPTIONS_DIR)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q '^exceptions: wrote ' $(EXCEPTIONS_DIR)/$*.log; then \
	  grep -v '^exceptions: ' $(EXCEPTIONS_DIR)/$*.log | grep -v 'STA-1212' | tail -10; \
	  rm -f $@; echo "exceptions: FAIL mode $*, see $(EXCEPTIONS_DIR)/$*.log"; exit 1; \
	fi

# Fail on a missing netlist, so that this target never starts a layout stage.
$(EXCEPTIONS_NETLIST):
	@echo "exceptions: FAIL no netlist $@, route the layout first"; exit 1

# one table of every mode, with the totals that sign-off reports
report-exceptions: $(foreach mode,$(EXCEPTIONS_MODES),$(EXCEPTIONS_DIR)/$(mode).tsv)
	@test -n "$(EXCEPTIONS_MODES)" || { echo "exceptions: FAIL no mode in $(EXCEPTIONS_CONFIG)"; exit 1; }
	@tclsh checks/exceptions/table.tcl $^ > $(EXCEPTIONS_DIR)/table.txt; status=$$?; \
	cat $(EXCEPTIONS_DIR)/table.txt; exit $$status
