# ECO revision: the frozen RTL with eco/rtl.patch applied, in a copy under build/eco

ECO_DIR := $(BUILD)/eco
ECO_CONFIG := signoff/$(TOP)_eco.toml
ECO_DESIGN := eco/design_eco.json
ECO_RTL_INPUTS = $(RTL) eco/rtl.patch

.PHONY: eco-rtl eco-bench eco-function eco-mutants eco-assert eco-force

# The copy is made again when the content of its inputs changes, not their
# dates. CI's two lines of checks both ask for it, so each writes its sum to a
# file of its own.
$(ECO_DIR)/inputs.sha256: eco-force
	mkdir -p $(@D)
	new=$$(mktemp $@.XXXXXX); sha256sum $(ECO_RTL_INPUTS) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_DIR)/rtl/done: $(ECO_DIR)/inputs.sha256
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)/rtl
	cp $(RTL) $(ECO_DIR)/rtl/
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR) < eco/rtl.patch
	touch $@

eco-rtl: $(ECO_DIR)/rtl/done

# Sign-off's function checks on the ECO revision
eco-bench: eco-rtl
	signoff run $(ECO_CONFIG) $(SIGNOFF_VARS) --only lock,design,bench --out $(BUILD)/signoff_eco_bench

eco-function: eco-rtl
	signoff run $(ECO_CONFIG) $(SIGNOFF_VARS) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff_eco_function

# Sign-off's mutant draw over the changed module and the top's own lines
eco-mutants: eco-rtl
	signoff run signoff/$(TOP)_eco_arbiter.toml --only lock,design,mutants -j $(THREADS) --out $(BUILD)/signoff_eco_arbiter

# Hand-over assertions bound inside the RTL. The bench itself stays on the ports,
# so these run beside sign-off's bench, on the ECO copy only.
ECO_ASSERT_OUT := $(BUILD)/eco/assert
ECO_ASSERT_TESTS := eco workload stalls reset_rast reset_hclk
ECO_BENCH := tb/rast_ref_pkg.sv tb/rast_slice_tb.sv
ECO_COPY = $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
ECO_SIM_FLAGS = $(call sim_top,rast_slice_tb) $(SIM_TIMESCALE) -DFUNCTIONAL -DUNIT_DELAY= $(SRAM_MODEL) $(CELL_MODELS)
ECO_PASSED = grep -q '^BENCH PASS' $(1) && ! grep -qE '^(ERROR:|%Error)' $(1)

.PHONY: eco-assert-selftest eco-bench-selftest

eco-assert: eco-rtl
	mkdir -p $(ECO_ASSERT_OUT)
	status=0; \
	for test in $(ECO_ASSERT_TESTS); do \
	  log=$(ECO_ASSERT_OUT)/$$test.log; \
	  $(SIM_RUN) $(ECO_SIM_FLAGS) $(ECO_COPY) $(ECO_BENCH) eco/handover_check.sv +test=$$test +eco +period_ns=12 > $$log 2>&1; \
	  if $(call ECO_PASSED,$$log); then echo "$$test: pass"; else echo "$$test: FAIL"; status=1; fi; \
	done; \
	exit $$status

# A copy whose sweep decides one more read a turn must trip the assertions.
ECO_BROKEN := $(ECO_ASSERT_OUT)/selftest/rtl
ECO_BROKEN_LINE := TURN_SWEEP_END = 4'd7;

eco-assert-selftest: eco-rtl
	rm -rf $(ECO_ASSERT_OUT)/selftest
	mkdir -p $(ECO_BROKEN)
	cp $(ECO_COPY) $(ECO_BROKEN)
	test "$$(grep -c "$(ECO_BROKEN_LINE)" $(ECO_BROKEN)/bank_arbiter.sv)" = 1 || \
	  { echo "eco-assert-selftest: the end of the sweep's turn is no longer one line of bank_arbiter.sv"; exit 1; }
	sed -i "s/$(ECO_BROKEN_LINE)/TURN_SWEEP_END = 4'd6;/" $(ECO_BROKEN)/bank_arbiter.sv
	if $(SIM_RUN) $(ECO_SIM_FLAGS) $(addprefix $(ECO_BROKEN)/,$(notdir $(RTL))) $(ECO_BENCH) eco/handover_check.sv \
	  +test=eco +eco +period_ns=12 > $(ECO_ASSERT_OUT)/selftest/eco.log 2>&1; then \
	  echo "eco-assert-selftest: a sweep turn one read too long passed"; exit 1; \
	fi
	grep -m1 '^ERROR: .*deposit and sweep in flight together' $(ECO_ASSERT_OUT)/selftest/eco.log

# The ECO test must fail on the frozen RTL, which never shares the banks during a frame.
eco-bench-selftest:
	mkdir -p $(ECO_ASSERT_OUT)
	if $(SIM_RUN) $(ECO_SIM_FLAGS) $(RTL) $(ECO_BENCH) +test=eco +eco +period_ns=12 > $(ECO_ASSERT_OUT)/frozen.log 2>&1; then \
	  echo "eco-bench-selftest: the ECO test passed on the frozen RTL"; exit 1; \
	fi
	grep -m1 'ERROR 12 runs queued during a frame: 0 groups' $(ECO_ASSERT_OUT)/frozen.log
