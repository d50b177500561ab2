# Araguaia-RAST slice: build, test and sign-off
SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

export PDK_ROOT ?= /opt/pdk
export PDK ?= sky130A
export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
BUILD := build
TOP := rast_slice
CONFIG := signoff/$(TOP).toml
PYTHON ?= python3

RTL := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
               $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

-include tools/tools.mk
-include flow/flow.mk
-include flow/backend.mk
-include flow/handoff.mk
-include eco/eco.mk
-include flow/eco.mk
-include model/model.mk
-include tests/scan/scan.mk
-include tests/xcheck/xcheck.mk
-include tb/seeds.mk
-include scripts/ir.mk


.PHONY: place-other check-place check-place-selftest signoff signoff-base signoff-eco scan-shift-final xcheck-final check-place-final
.PHONY: help ci lint lint-selftest check-model check-model-selftest cases bench function early signoff signoff-timing route-check-selftest

help:
	@echo "make ci          the continuous-integration test (README, Testing)"
	@echo "make lint        lint the RTL"
	@echo "make bench       the testbench on the RTL (sign-off's bench check)"
	@echo "make model       the protocol models (also in CI)"
	@echo "make place       synthesis, floorplan, scan and placement"
	@echo "make early       sign-off's early checks on the placed design"
	@echo "make signoff     every sign-off check on the routed design"

# RTL lint (LINT_RTL and LINT_WAIVERS are changed only by the self-test)
LINT_RTL ?= rtl
LINT_WAIVERS ?= lint/waivers.vlt
LINT_OUT ?= $(BUILD)/lint

lint:
	mkdir -p $(LINT_OUT)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --timescale 1ns/1ps \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module $(TOP) -I$(LINT_RTL) $(LINT_WAIVERS) \
	  $(patsubst rtl/%,$(LINT_RTL)/%,$(RTL)) $(SRAM_MODEL) $(CELL_MODELS) \
	  -Wno-fatal 2>&1 | tee $(LINT_OUT)/lint.log
	! grep -E "^%(Error|Warning)" $(LINT_OUT)/lint.log

# Lint must fail on a copy of the RTL whose register block assigns an 8-bit
# constant to a 4-bit signal, and on the waivers without the one that covers
# the arbiter's FIFO count, which only the ECO revision reads.
LINT_BAD := $(BUILD)/lint_selftest

lint-selftest:
	rm -rf $(LINT_BAD)
	mkdir -p $(LINT_BAD)/width/rtl $(LINT_BAD)/waiver
	cp rtl/*.sv $(LINT_BAD)/width/rtl/
	sed -i "0,/^endmodule/s//  logic [3:0] lint_selftest_narrow = 8'hA5;\nendmodule/" $(LINT_BAD)/width/rtl/ahb_regs.sv
	grep -v 'bank_arbiter.sv.*fifo_count' lint/waivers.vlt > $(LINT_BAD)/waiver/waivers.vlt
	! cmp -s rtl/ahb_regs.sv $(LINT_BAD)/width/rtl/ahb_regs.sv
	! cmp -s lint/waivers.vlt $(LINT_BAD)/waiver/waivers.vlt
	if $(MAKE) --no-print-directory lint LINT_RTL=$(LINT_BAD)/width/rtl LINT_OUT=$(LINT_BAD)/width \
	  > $(LINT_BAD)/width.out 2>&1; then echo "lint passed the RTL copy with a width fault"; exit 1; fi
	if $(MAKE) --no-print-directory lint LINT_WAIVERS=$(LINT_BAD)/waiver/waivers.vlt LINT_OUT=$(LINT_BAD)/waiver \
	  > $(LINT_BAD)/waiver.out 2>&1; then echo "lint passed without the FIFO-count waiver"; exit 1; fi
	grep -m 1 -E '^%Warning-WIDTH[A-Z]*: $(LINT_BAD)/width/rtl/ahb_regs.sv:' $(LINT_BAD)/width/lint.log
	grep -m 1 -E '^%Warning-UNUSEDSIGNAL: rtl/bank_arbiter.sv:.*fifo_count' $(LINT_BAD)/waiver/lint.log
	@echo "lint-selftest: lint fails on both damaged copies"

# Reference model and golden cases
check-model:
	$(PYTHON) model/check_model.py

cases:
	$(PYTHON) model/gen_cases.py
	git diff --exit-code -- tests/cases

# The model check must fail on copies with a seed off by one, a decay that can
# leave a cell unchanged, and a golden case that no longer matches the model.
CHECK_MODEL_BAD := $(BUILD)/check_model_selftest

check-model-selftest:
	rm -rf $(CHECK_MODEL_BAD)
	for damage in seed decay case; do \
	  mkdir -p $(CHECK_MODEL_BAD)/$$damage/tests && cp -r model $(CHECK_MODEL_BAD)/$$damage/ && \
	  cp -r tests/cases $(CHECK_MODEL_BAD)/$$damage/tests/ || exit 1; \
	done
	sed -i 's|return ((1 << 24) + divisor) // (2 \* divisor)|return ((1 << 24) + divisor) // (2 * divisor) + 1|' \
	  $(CHECK_MODEL_BAD)/seed/model/rast_model.py
	sed -i 's|return cell - max(1, cell >> shift)|return cell - (cell >> shift)|' $(CHECK_MODEL_BAD)/decay/model/rast_model.py
	echo 0 >> $(CHECK_MODEL_BAD)/case/tests/cases/case0_map.hex
	for damage in seed decay case; do \
	  if diff -rq model $(CHECK_MODEL_BAD)/$$damage/model >/dev/null && diff -rq tests/cases $(CHECK_MODEL_BAD)/$$damage/tests/cases >/dev/null; then \
	    echo "check-model-selftest: the $$damage copy is unchanged"; exit 1; fi; \
	  if $(PYTHON) $(CHECK_MODEL_BAD)/$$damage/model/check_model.py > $(CHECK_MODEL_BAD)/$$damage.log 2>&1; then \
	    echo "check_model passed the $$damage copy"; exit 1; fi; \
	  grep -m 3 '^FAIL' $(CHECK_MODEL_BAD)/$$damage.log; \
	done

# Function: design rules, testbench, mutants
bench:
	signoff run $(CONFIG) $(SIGNOFF_VARS) --only lock,design,bench --out $(BUILD)/signoff_bench

function:
	signoff run $(CONFIG) $(SIGNOFF_VARS) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff_function

# Constraints and taps on the placed design
early: $(FLOW_OUT)/3_place.def
	signoff run $(CONFIG) $(SIGNOFF_VARS) --early $(FLOW_OUT)/3_place.def --out $(BUILD)/signoff_early

# Placed design: constrained endpoints, legal macros, connected supplies
CHECK_PLACE_ENV = SRAM_LEF=$(KIT)/$(SRAM).lef SRAM_LIB=$(KIT)/$(SRAM)_TT_1p8V_25C.lib

check-place: $(FLOW_OUT)/3_place.def
	$(CHECK_PLACE_ENV) CHECK_DEF=$< SDC_FILE=constraints/func.sdc $(PNR_RUN) scripts/check_place.tcl \
	  > $(FLOW_LOGS)/check_place.log 2>&1 || { grep -E '^(FAIL|Error)' $(FLOW_LOGS)/check_place.log; exit 1; }
	grep -E '^(PASS|FAIL|check_place)' $(FLOW_LOGS)/check_place.log

# The check must fail on a copy whose SRAMs lose their supply and overlap, and on
# constraints that leave the reset synchronizers unbounded.
CHECK_PLACE_BAD := $(FLOW_OUT)/check_place_selftest

check-place-selftest: $(FLOW_OUT)/3_place.def
	mkdir -p $(CHECK_PLACE_BAD)
	sed -e 's/ ( \* vccd1 )//' \
	  -e '/g_bank\\\[1\\\].u_bank_lane.u_sram.u_macro sky130_sram/s/FIXED ( [0-9]* [0-9]* )/FIXED ( 62100 39660 )/' \
	  $< > $(CHECK_PLACE_BAD)/bad.def
	sed -e '/set_max_delay .*rst_rast_n/d' constraints/func.sdc > $(CHECK_PLACE_BAD)/bad.sdc
	if $(CHECK_PLACE_ENV) CHECK_DEF=$(CHECK_PLACE_BAD)/bad.def SDC_FILE=$(CHECK_PLACE_BAD)/bad.sdc \
	  $(PNR_RUN) scripts/check_place.tcl > $(CHECK_PLACE_BAD)/check.log 2>&1; then \
	  echo "check_place passed a bad layout"; exit 1; \
	fi
	grep -E '^FAIL' $(CHECK_PLACE_BAD)/check.log
	grep -q '^FAIL timing setup: u_rast_reset' $(CHECK_PLACE_BAD)/check.log
	grep -q '^FAIL macros .* overlap' $(CHECK_PLACE_BAD)/check.log
	grep -q '^FAIL supply pin .*vccd1 is not connected' $(CHECK_PLACE_BAD)/check.log

# Overflow checks of the routing stages, on written congestion reports
route-check-selftest:
	tclsh tests/route/route_check_selftest.tcl $(BUILD)/route_check_selftest

# Whole sign-off of both revisions: the command on each routed layout, then the own checks of
# what it does not measure. An own check that fails counts as open when
# signoff/pending lists its name (the target's, with underscores).
OWN_SIGNOFF := scan-shift-final xcheck-final check-floorplan check-place-final clock-report ir-row

scan-shift-final: $(FLOW_OUT)/6_final.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$< SCAN_OUT=$(BUILD)/scan_final

xcheck-final: $(FLOW_OUT)/6_final.v
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$< XCHECK_OUT=$(BUILD)/xcheck_final

check-place-final: $(FLOW_OUT)/6_final.def
	$(CHECK_PLACE_ENV) CHECK_DEF=$< SDC_FILE=constraints/func.sdc $(PNR_RUN) scripts/check_place.tcl \
	  > $(FLOW_LOGS)/check_place_final.log 2>&1 || { grep -E '^(FAIL|Error)' $(FLOW_LOGS)/check_place_final.log; exit 1; }
	grep -E '^(PASS|FAIL|check_place)' $(FLOW_LOGS)/check_place_final.log

# Own checks of a revision: $(1) revision, $(2) checks. A check that fails, or
# that passes with an item open, is OPEN (listed) when signoff/pending lists
# the item, and the open ones are written to own_open_$(1).txt.
define own_checks
	mkdir -p $(BUILD)/signoff; \
	for check in $(2); do \
	  key=$$(echo $$check | tr - _); log=$(BUILD)/signoff/own_$$check.log; \
	  if $(MAKE) --no-print-directory $$check 2>&1 | tee $$log; then \
	    if grep -q '^OPEN (listed)' $$log; then echo "own check $$check: OPEN (listed)"; open="$$open $$check"; \
	    else echo "own check $$check: PASS"; fi; \
	  elif grep -q "^$$key " signoff/pending 2>/dev/null; then echo "own check $$check: OPEN (listed)"; open="$$open $$check"; \
	  else echo "own check $$check: FAIL"; status=1; fi; \
	done; \
	echo "$(1):$${open:- none}" > $(BUILD)/signoff/own_open_$(1).txt
endef

# SIGNOFF_ARGS=--record renews runs/signoff.csv.
signoff:
	status=0; \
	rm -f $(BUILD)/signoff/own_open_base.txt $(BUILD)/signoff/own_open_eco.txt; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	echo "own checks open and listed in signoff/pending, by revision:"; \
	cat $(BUILD)/signoff/own_open_base.txt $(BUILD)/signoff/own_open_eco.txt || status=1; \
	exit $$status

signoff-base: $(FLOW_OUT)/6_final.gds $(VIEWS_OUT)/views.done
	$(MAKE) --no-print-directory power-sources-check POWER_DEF=$(FLOW_OUT)/6_final.def
	$(MAKE) --no-print-directory handoff REVISION=base
	status=0; open=""; \
	signoff run $(CONFIG) $(SIGNOFF_VARS) -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP) || status=1; \
	$(call own_checks,base,$(OWN_SIGNOFF)); \
	exit $$status

# The ECO revision: its stage on the routed base, then its own sign-off, the
# scan-shift and four-state simulations of its netlist and the row IR check
ECO_OWN_SIGNOFF := eco-scan-shift eco-xcheck eco-ir-row

signoff-eco:
	$(MAKE) --no-print-directory eco-final
	$(MAKE) --no-print-directory handoff REVISION=eco
	$(MAKE) --no-print-directory eco-except-check
	status=0; open=""; \
	signoff run signoff/$(TOP)_eco.toml $(SIGNOFF_VARS) -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TOP)_eco || status=1; \
	$(call own_checks,eco,$(ECO_OWN_SIGNOFF)); \
	exit $$status

# The outline that is not the default, through placement and its checks (its
# feed points among them), in a folder of its own
OUTLINE_OTHER := $(if $(filter r10,$(OUTLINE)),r11,r10)

place-other:
	$(MAKE) --no-print-directory place check-place check-floorplan power-sources-check OUTLINE=$(OUTLINE_OTHER) \
	  FLOW_OUT=$(BUILD)/flow_$(OUTLINE_OTHER)

CI_CHECKS := lint lint-selftest check-model check-model-selftest cases function place equiv-place equiv-place-negative early check-place check-place-selftest check-floorplan \
  power-sources-check power-sources-selftest place-other check-floorplan-selftest scan-shift scan-shift-selftest scan-chains-selftest xcheck xcheck-selftest \
  eco-function eco-mutants eco-assert eco-assert-selftest eco-bench-selftest eco-except-selftest handoff-views handoff-views-selftest \
  route-check-selftest

# The protocol models, their self-test, the bench's split self-test and a
# seed regression with its self-test run on their own threads beside the
# other checks, with their output kept in build/ci/ and shown at the end.
CI_BESIDE := model model-selftest bench-split-selftest bench-seeds-ci bench-seeds-selftest
CI_LOGS := $(BUILD)/ci

# The ECO copy of the RTL is made once, ahead of both lines of checks.
ci:
	rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	$(MAKE) --no-print-directory eco-rtl > $(CI_LOGS)/eco-rtl.log 2>&1 || { cat $(CI_LOGS)/eco-rtl.log; exit 1; }; \
	( for check in $(CI_BESIDE); do \
	    if $(MAKE) --no-print-directory $$check > $(CI_LOGS)/$$check.log 2>&1; then echo "$$check passed"; \
	    else echo "$$check FAILED"; fi; \
	  done > $(CI_LOGS)/beside.txt ) & beside=$$!; \
	failed=0; passed=0; \
	for check in $(CI_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$check FAILED"; fi; \
	done; \
	wait $$beside; \
	for check in $(CI_BESIDE); do \
	  echo "ci: $$check (run beside the others, log $(CI_LOGS)/$$check.log):"; tail -12 $(CI_LOGS)/$$check.log; \
	  if grep -qx "$$check passed" $(CI_LOGS)/beside.txt; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$check FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
