# Seed regression of the bench: the tests that draw random values, under more
# seeds than the sign-off bench runs, on both revisions (make bench-seeds;
# SEEDS and THREADS may be given).

SEEDS ?= $(shell seq 3 62)
SEED_TESTS := deposit decay stalls workload reset_rast reset_hclk reset_sweep golden
SEED_OUT := $(BUILD)/bench_seeds
SEED_BENCH := tb/rast_ref_pkg.sv tb/rast_slice_tb.sv

.PHONY: bench-seeds bench-seeds-ci bench-seeds-selftest

# $(1): folder of the build, $(2): RTL files
define seed_build
	mkdir -p $(1)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module rast_slice_tb -Irtl \
	  -DFUNCTIONAL -DUNIT_DELAY= -j $(THREADS) $(SRAM_MODEL) $(CELL_MODELS) $(2) $(SEED_BENCH) \
	  -Mdir $(1)/obj > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# $(1): list of "binary logdir revision test seed" lines, $(2): results file
define seed_runs
	xargs -P $(THREADS) -L 1 tb/seed_run.sh < $(1) > $(2)
	sort $(2) -o $(2)
endef

bench-seeds: eco-rtl
	rm -rf $(SEED_OUT)/base/logs $(SEED_OUT)/eco/logs
	mkdir -p $(SEED_OUT)/base/logs $(SEED_OUT)/eco/logs
	$(call seed_build,$(SEED_OUT)/base,$(RTL))
	$(call seed_build,$(SEED_OUT)/eco,$(ECO_COPY))
	for seed in $(SEEDS); do \
	  for revision in base eco; do \
	    for test in $(SEED_TESTS) $$([ $$revision = eco ] && echo eco); do \
	      echo "$(SEED_OUT)/$$revision/obj/Vrast_slice_tb $(SEED_OUT)/$$revision/logs $$revision $$test $$seed"; \
	    done; \
	  done; \
	done > $(SEED_OUT)/runs.txt
	$(call seed_runs,$(SEED_OUT)/runs.txt,$(SEED_OUT)/results.txt)
	echo "bench-seeds: $$(grep -c '^ok' $(SEED_OUT)/results.txt) of $$(wc -l < $(SEED_OUT)/runs.txt) runs passed, seeds $(firstword $(SEEDS)) to $(lastword $(SEEDS))"
	! grep '^FAIL' $(SEED_OUT)/results.txt
	test "$$(grep -c '^ok' $(SEED_OUT)/results.txt)" -eq "$$(wc -l < $(SEED_OUT)/runs.txt)"

# CI runs the first 20 of those seeds on its own threads, beside its other
# checks (make bench-seeds-ci).
CI_SEEDS := $(shell seq 3 22)

bench-seeds-ci:
	$(MAKE) --no-print-directory bench-seeds SEEDS="$(CI_SEEDS)"

# The regression must report a failing run: a copy of the base RTL whose
# decay leaves a cell below 2^s unchanged (the failing case of finding R2 of
# the design review) must fail the decay test under two seeds.
SEED_BAD := $(SEED_OUT)/selftest

bench-seeds-selftest:
	rm -rf $(SEED_BAD)
	mkdir -p $(SEED_BAD)/rtl $(SEED_BAD)/logs
	cp $(RTL) $(SEED_BAD)/rtl/
	test "$$(grep -c "return value - 16'd1;" $(SEED_BAD)/rtl/bank_lane.sv)" = 1 || \
	  { echo "bench-seeds-selftest: the decay's step of one is no longer one line of bank_lane.sv"; exit 1; }
	sed -i "s/return value - 16'd1;/return value;/" $(SEED_BAD)/rtl/bank_lane.sv
	$(call seed_build,$(SEED_BAD),$(addprefix $(SEED_BAD)/rtl/,$(notdir $(RTL))))
	for seed in 3 4; do echo "$(SEED_BAD)/obj/Vrast_slice_tb $(SEED_BAD)/logs base decay $$seed"; done > $(SEED_BAD)/runs.txt
	$(call seed_runs,$(SEED_BAD)/runs.txt,$(SEED_BAD)/results.txt)
	cat $(SEED_BAD)/results.txt
	test "$$(grep -c '^FAIL base decay' $(SEED_BAD)/results.txt)" = 2
	@echo "bench-seeds-selftest: the regression reported both failing runs"

# The bench must catch a decoder that sees the deposit grant fall one cycle
# late and so issues a group after a frame's start edge (the failing case of
# finding R19 of the design review): the deposit test fails on a beat that no
# cut of the pending groups explains. CI runs this target.
SPLIT_BAD := $(SEED_OUT)/split_selftest
SPLIT_TAKE := assign take = head_valid & dep_grant & ctrl_valid;

.PHONY: bench-split-selftest

bench-split-selftest:
	rm -rf $(SPLIT_BAD)
	mkdir -p $(SPLIT_BAD)/rtl
	cp $(RTL) $(SPLIT_BAD)/rtl/
	test "$$(grep -cF '$(SPLIT_TAKE)' $(SPLIT_BAD)/rtl/run_decoder.sv)" = 1 || \
	  { echo "bench-split-selftest: the decoder's take is no longer one line of run_decoder.sv"; exit 1; }
	sed -i 's/assign take = head_valid & dep_grant & ctrl_valid;/logic grant_seen;\n  always_ff @(posedge clk) grant_seen <= dep_grant;\n  assign take = head_valid \& (dep_grant | grant_seen) \& ctrl_valid;/' \
	  $(SPLIT_BAD)/rtl/run_decoder.sv
	grep -qF 'assign take = head_valid & (dep_grant | grant_seen) & ctrl_valid;' $(SPLIT_BAD)/rtl/run_decoder.sv
	$(call seed_build,$(SPLIT_BAD),$(addprefix $(SPLIT_BAD)/rtl/,$(notdir $(RTL))))
	if $(SPLIT_BAD)/obj/Vrast_slice_tb +test=deposit > $(SPLIT_BAD)/deposit.log 2>&1; then \
	  echo "bench-split-selftest: the deposit test passed the late grant"; exit 1; fi
	grep -m 1 'no split of the' $(SPLIT_BAD)/deposit.log || \
	  { echo "bench-split-selftest: the deposit test failed otherwise"; tail -5 $(SPLIT_BAD)/deposit.log; exit 1; }
	@echo "bench-split-selftest: the deposit test fails the late grant"
