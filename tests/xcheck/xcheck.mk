# Four-state reset simulation of the RTL and of a netlist

XCHECK_NETLIST ?= $(FLOW_OUT)/3_place.v
XCHECK_RTL ?= $(RTL)
XCHECK_OUT ?= $(BUILD)/xcheck
XCHECK_SIM_FLAGS = $(call sim_top,xcheck_tb) $(SIM_GATE_FLAGS)
XCHECK_SUMMARY := '^(XCHECK|[A-Za-z_]+ (read|unknown in)|run_ready at|frame of)'

.PHONY: xcheck xcheck-selftest

# $(1): design files, $(2): log
# The log keeps the memory models' access lines, the console gets the summary.
define xcheck_sim
	$(SIM_RUN) $(XCHECK_SIM_FLAGS) tests/xcheck/xcheck_tb.sv $(1) $(CELL_MODELS) $(SRAM_MODEL) > $(2) 2>&1
endef

# Both runs go ahead, so that one report shows the RTL and the netlist.
xcheck: $(XCHECK_NETLIST)
	mkdir -p $(XCHECK_OUT)
	status=0; \
	$(call xcheck_sim,$(XCHECK_RTL),$(XCHECK_OUT)/rtl.log) || status=1; \
	$(call xcheck_sim,$(XCHECK_NETLIST),$(XCHECK_OUT)/netlist.log) || status=1; \
	for run in rtl netlist; do \
	  echo "$$run:"; \
	  grep -E $(XCHECK_SUMMARY) $(XCHECK_OUT)/$$run.log | sed 's/^/  /'; \
	  grep -q '^XCHECK PASS' $(XCHECK_OUT)/$$run.log || status=1; \
	done; \
	exit $$status

# A copy of the RTL whose output FIFO fill count has no reset must fail on
# map_valid.
XCHECK_BROKEN := $(XCHECK_OUT)/selftest/rtl
XCHECK_BROKEN_LINE := ^\s*fill <= 3.d0;

xcheck-selftest:
	rm -rf $(XCHECK_OUT)/selftest
	mkdir -p $(XCHECK_BROKEN)
	cp $(RTL) $(XCHECK_BROKEN)
	test "$$(grep -cE '$(XCHECK_BROKEN_LINE)' $(XCHECK_BROKEN)/readout_sweep.sv)" = 1 || \
	  { echo "xcheck-selftest: the reset of fill is no longer one line of readout_sweep.sv"; exit 1; }
	sed -Ei '/$(XCHECK_BROKEN_LINE)/d' $(XCHECK_BROKEN)/readout_sweep.sv
	if $(call xcheck_sim,$(addprefix $(XCHECK_BROKEN)/,$(notdir $(RTL))),$(XCHECK_OUT)/selftest/rtl.log); then \
	  echo "xcheck passed an RTL whose fill count has no reset"; exit 1; \
	fi
	grep -E '^(XCHECK|ERROR)' $(XCHECK_OUT)/selftest/rtl.log | head -12
	grep -q '^XCHECK FAIL map_valid' $(XCHECK_OUT)/selftest/rtl.log
	@echo "xcheck-selftest: the missing reset was found"
