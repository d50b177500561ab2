# Scan shift simulation of a scan-inserted netlist

SCAN_NETLIST ?= $(FLOW_OUT)/3_place.v
SCAN_REPORT ?= $(FLOW_REPORTS)/2_scan_chains.rpt
SCAN_OUT ?= $(BUILD)/scan
SCAN_TABLE := $(SCAN_OUT)/chains.txt
SCAN_SIM_FLAGS = $(call sim_top,scan_shift_tb) $(SIM_GATE_FLAGS)

.PHONY: scan-shift scan-shift-selftest scan-chains-selftest

# Chain table from the stitching report, checked against the scan flops of the netlist
$(SCAN_TABLE): $(SCAN_REPORT) $(SCAN_NETLIST) tests/scan/chains.py
	mkdir -p $(@D)
	$(PYTHON) tests/scan/chains.py lengths $(SCAN_REPORT) $(SCAN_NETLIST) $@

# $(1): netlist, $(2): log
# The memory models print every access, so the log keeps them and the
# console gets the chain lines only.
define scan_sim
	$(SIM_RUN) $(SCAN_SIM_FLAGS) tests/scan/scan_shift_tb.sv $(1) $(CELL_MODELS) $(SRAM_MODEL) \
	  +chains=$(SCAN_TABLE) $(3) > $(2) 2>&1
endef

# The second shift changes both reset pins at every clock edge.
scan-shift: $(SCAN_TABLE)
	$(call scan_sim,$(SCAN_NETLIST),$(SCAN_OUT)/shift.log) || { grep -E '^(chain|SCAN)' $(SCAN_OUT)/shift.log; exit 1; }
	grep -E '^(chain|SCAN)' $(SCAN_OUT)/shift.log
	grep -q '^SCAN PASS' $(SCAN_OUT)/shift.log
	$(call scan_sim,$(SCAN_NETLIST),$(SCAN_OUT)/shift_resets.log,+toggle_resets) \
	  || { grep -E '^(chain|SCAN)' $(SCAN_OUT)/shift_resets.log; exit 1; }
	grep -E '^SCAN' $(SCAN_OUT)/shift_resets.log
	grep -q '^SCAN PASS' $(SCAN_OUT)/shift_resets.log

# The shift must fail on copies of the netlist with a chain tied low in its
# middle (clk_rast), with four flops bypassed (hclk), and with a scan input
# gated by hresetn (clk_rast), which only the changing resets show. The bypass
# is the case that a check of the repeating pattern alone would miss.
SCAN_BROKEN_CASES := 4:tie 9:skip 2:reset

scan-shift-selftest: $(SCAN_TABLE)
	mkdir -p $(SCAN_OUT)/selftest
	for case in $(SCAN_BROKEN_CASES); do \
	  chain=$${case%%:*}; mode=$${case##*:}; \
	  netlist=$(SCAN_OUT)/selftest/chain$${chain}_$${mode}.v; \
	  log=$(SCAN_OUT)/selftest/chain$${chain}_$${mode}.log; \
	  $(PYTHON) tests/scan/chains.py break $(SCAN_NETLIST) $$chain $$mode $$netlist; \
	  if $(call scan_sim,$$netlist,$$log,+toggle_resets); then \
	    echo "scan shift passed a netlist whose chain $$chain is broken"; exit 1; \
	  fi; \
	  grep -E '^SCAN (MISMATCH|FAIL)' $$log | head -4; \
	  grep -q "^SCAN MISMATCH chain $$chain " $$log; \
	  test -z "$$(grep -E '^SCAN MISMATCH chain' $$log | grep -v "chain $$chain ")"; \
	done
	@echo "scan-shift-selftest: every broken chain was found"

# The chain table must refuse stitching reports whose lengths don't add up to
# the netlist's scan flops (chain 0 one flop longer), whose chain ends on
# another chain's output (chain 3 on scan_out[4]), or that list no chain.
SCAN_BAD_REPORTS := $(SCAN_OUT)/report_selftest

scan-chains-selftest: $(SCAN_REPORT) $(SCAN_NETLIST)
	rm -rf $(SCAN_BAD_REPORTS)
	mkdir -p $(SCAN_BAD_REPORTS)
	awk '/^scan_in\[0\] / && !done { $$4 = $$4 + 1; done = 1 } { print }' $(SCAN_REPORT) > $(SCAN_BAD_REPORTS)/length.rpt
	sed '/^scan_in\[3\] /s/scan_out\[3\]/scan_out[4]/' $(SCAN_REPORT) > $(SCAN_BAD_REPORTS)/end.rpt
	grep -v '^scan_in\[' $(SCAN_REPORT) > $(SCAN_BAD_REPORTS)/empty.rpt
	for case in "length:chains hold" "end:scan_in\[3\] ends on scan_out\[4\]" "empty:no chains"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if cmp -s $(SCAN_REPORT) $(SCAN_BAD_REPORTS)/$$name.rpt; then echo "scan-chains-selftest: the $$name copy is unchanged"; exit 1; fi; \
	  if $(PYTHON) tests/scan/chains.py lengths $(SCAN_BAD_REPORTS)/$$name.rpt $(SCAN_NETLIST) \
	    $(SCAN_BAD_REPORTS)/$$name.txt > $(SCAN_BAD_REPORTS)/$$name.log 2>&1; then \
	    echo "the chain table accepted the $$name report"; exit 1; fi; \
	  grep -E "$$message" $(SCAN_BAD_REPORTS)/$$name.log; \
	done
	@echo "scan-chains-selftest: every damaged report was refused"
