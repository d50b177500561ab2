# IR drop in a row of abutted slices

IR_DEF ?= $(BUILD)/flow/6_final.def
IR_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
IR_TECH_LEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
IR_SELFTEST ?= $(BUILD)/ir_row_selftest
IR_ROW = $(PYTHON) scripts/ir_row.py --tlef $(IR_TECH_LEF)

.PHONY: power-sources ir-row eco-ir-row ir-row-selftest

# Edge feed points for sign-off's ir check
power-sources:
	$(PYTHON) scripts/power_sources.py --def $(IR_DEF) --out signoff/$(TOP)_power.toml

# Reads the output of a sign-off run whose configuration includes the edge feed points
ir-row:
	$(IR_ROW) --def $(IR_DEF) --signoff $(IR_SIGNOFF)

# The same row of four with the ECO revision's slices
eco-ir-row:
	$(MAKE) --no-print-directory ir-row IR_DEF=$(BUILD)/eco_flow/6_final.def IR_SIGNOFF=$(BUILD)/signoff/$(TOP)_eco

# Straps cut to a quarter of their width must fail, with four times the
# resistance of the real ones. The copy keeps the sign-off run of the real
# layout, so its file check is waived there. A missing run must fail too.
ir-row-selftest:
	mkdir -p $(IR_SELFTEST)
	awk '{ for (i = 2; i < NF; i++) if ($$i == "met5" && ($$(i - 1) == "NEW" || $$(i - 1) == "ROUTED") && $$(i + 1) ~ /^[0-9]+$$/) \
	  $$(i + 1) = int($$(i + 1) / 4); print }' $(IR_DEF) > $(IR_SELFTEST)/narrow.def
	$(IR_ROW) --def $(IR_DEF) --signoff $(IR_SIGNOFF) > $(IR_SELFTEST)/real.log || true
	if $(IR_ROW) --def $(IR_SELFTEST)/narrow.def --signoff $(IR_SIGNOFF) --other-layout > $(IR_SELFTEST)/narrow.log; then \
	  cat $(IR_SELFTEST)/narrow.log; echo "ir_row passed straps of a quarter width"; exit 1; \
	fi
	cat $(IR_SELFTEST)/narrow.log
	grep -q '^FAIL VDD ' $(IR_SELFTEST)/narrow.log
	grep -q '^FAIL VSS ' $(IR_SELFTEST)/narrow.log
	paste <(awk '/^R_s / { print $$3 }' $(IR_SELFTEST)/real.log) <(awk '/^R_s / { print $$3 }' $(IR_SELFTEST)/narrow.log) \
	  | awk '{ if ($$2 < 3.99 * $$1 || $$2 > 4.01 * $$1) bad = 1 } END { exit bad || NR != 2 }'
	paste <(awk '$$2 == "edge" { print $$4 }' $(IR_SELFTEST)/real.log) <(awk '$$2 == "edge" { print $$4 }' $(IR_SELFTEST)/narrow.log) \
	  | awk '{ if ($$2 < 3.99 * $$1 || $$2 > 4.01 * $$1) bad = 1 } END { exit bad || NR != 2 }'
	if $(IR_ROW) --def $(IR_DEF) --signoff $(IR_SELFTEST)/no_run > $(IR_SELFTEST)/missing.log; then \
	  echo "ir_row passed without a sign-off run"; exit 1; \
	fi
	grep -q '^FAIL input' $(IR_SELFTEST)/missing.log
	echo "ir-row-selftest: PASS"
