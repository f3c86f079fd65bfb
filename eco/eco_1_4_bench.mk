# Release 1.4: testbench runs and fault cases of ERROR_ADDR

ECO14_MUTANT_DIR := $(ECO14_DIR)/mutants
ECO14_MUTANTS ?= tests/faults/error_addr_capture.patch tests/faults/error_addr_read.patch tests/faults/error_addr_late.patch \
  tests/faults/error_addr_bit.patch

.PHONY: eco14-bench-mutants

# Each fault of ERROR_ADDR, applied to its own copy of the patched sources,
# must make the run error_addr fail. A fault that does not apply, a build that
# fails or a run that ends without a verdict fails the target too.
eco14-bench-mutants: eco14-src
	@failed=0; \
	for fault in $(ECO14_MUTANTS); do \
	  name=$$(basename $$fault .patch); \
	  dir=$(ECO14_MUTANT_DIR)/$$name; \
	  rm -rf $$dir && mkdir -p $$dir; \
	  cp -r $(ECO14_SRC)/rtl $(ECO14_SRC)/model $(ECO14_SRC)/tb $$dir/; \
	  if ! patch -s -p1 -d $$dir < $$fault > $$dir/patch.log 2>&1; then \
	    echo "$$name: FAIL, the fault does not apply"; failed=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory bench BENCH_ROOT=$$dir BENCH_DIR=$$dir/bench RUN=error_addr \
	    > $$dir/bench.log 2>&1; \
	  if [ ! -x $$dir/bench/obj/Vqnt_tb ] || [ ! -s $$dir/bench/error_addr.log ]; then \
	    echo "$$name: FAIL, the bench did not build or run (see $$dir/bench.log)"; failed=1; \
	  elif grep -q '^BENCH PASS' $$dir/bench/error_addr.log && ! grep -q 'BENCH FAIL' $$dir/bench/error_addr.log; then \
	    echo "$$name: survived"; failed=1; \
	  elif grep -q 'BENCH FAIL' $$dir/bench/error_addr.log; then \
	    echo "$$name: caught, $$(grep -m 1 'MISMATCH' $$dir/bench/error_addr.log | cut -c 1-160)"; \
	  else \
	    echo "$$name: FAIL, the run ended without a verdict (see $$dir/bench/error_addr.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
