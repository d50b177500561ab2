# Scan shift simulation of a scan-inserted netlist

SCAN_NETLIST ?= $(FLOW_OUT)/3_place.v
SCAN_REPORT ?= $(FLOW_REPORTS)/2_scan_chains.rpt
SCAN_OUT ?= $(BUILD)/scan
SCAN_TABLE := $(SCAN_OUT)/chains.txt
SCAN_SIM_FLAGS = $(call sim_top,scan_shift_tb) $(SIM_GATE_FLAGS)

.PHONY: scan-shift scan-shift-selftest

# Chain table from the stitching report, checked against the scan flops of the netlist
$(SCAN_TABLE): $(SCAN_REPORT) $(SCAN_NETLIST) tests/scan/chains.py
	mkdir -p $(@D)
	$(PYTHON) tests/scan/chains.py lengths $(SCAN_REPORT) $(SCAN_NETLIST) $@

# $(1): netlist, $(2): log
# The memory models print every access, so the log keeps them and the
# console gets the chain lines only.
define scan_sim
	$(SIM_RUN) $(SCAN_SIM_FLAGS) tests/scan/scan_shift_tb.sv $(1) $(CELL_MODELS) $(SRAM_MODEL) \
	  +chains=$(SCAN_TABLE) > $(2) 2>&1
endef

scan-shift: $(SCAN_TABLE)
	$(call scan_sim,$(SCAN_NETLIST),$(SCAN_OUT)/shift.log) || { grep -E '^(chain|SCAN)' $(SCAN_OUT)/shift.log; exit 1; }
	grep -E '^(chain|SCAN)' $(SCAN_OUT)/shift.log
	grep -q '^SCAN PASS' $(SCAN_OUT)/shift.log

# The shift must fail on copies of the netlist with a chain tied low in its
# middle (clk_rast) and with four flops bypassed (hclk). The bypass is the
# case that a check of the repeating pattern alone would miss.
SCAN_BROKEN_CASES := 4:tie 9:skip

scan-shift-selftest: $(SCAN_TABLE)
	mkdir -p $(SCAN_OUT)/selftest
	for case in $(SCAN_BROKEN_CASES); do \
	  chain=$${case%%:*}; mode=$${case##*:}; \
	  netlist=$(SCAN_OUT)/selftest/chain$${chain}_$${mode}.v; \
	  log=$(SCAN_OUT)/selftest/chain$${chain}_$${mode}.log; \
	  $(PYTHON) tests/scan/chains.py break $(SCAN_NETLIST) $$chain $$mode $$netlist; \
	  if $(call scan_sim,$$netlist,$$log); then \
	    echo "scan shift passed a netlist whose chain $$chain is broken"; exit 1; \
	  fi; \
	  grep -E '^SCAN (MISMATCH|FAIL)' $$log | head -4; \
	  grep -q "^SCAN MISMATCH chain $$chain " $$log; \
	  test -z "$$(grep -E '^SCAN MISMATCH chain' $$log | grep -v "chain $$chain ")"; \
	done
	@echo "scan-shift-selftest: every broken chain was found"
