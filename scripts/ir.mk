# IR drop in a row of abutted slices

IR_DEF ?= $(BUILD)/flow/6_final.def
IR_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
IR_TECH_LEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
IR_SELFTEST ?= $(BUILD)/ir_row_selftest
IR_ROW = $(PYTHON) scripts/ir_row.py --tlef $(IR_TECH_LEF)

.PHONY: power-sources power-sources-check power-sources-selftest ir-row eco-ir-row ir-row-selftest

# Edge feed points for sign-off's ir check, one generated file for each
# outline, which the configurations include through their [vars]. The grid is
# complete from the floorplan on, so the placed layout serves; the check
# compares the committed file with the layout of the outline built.
POWER_DEF ?= $(FLOW_OUT)/3_place.def
POWER_FILE := signoff/$(TOP)_power_$(OUTLINE).toml
POWER_SELFTEST := $(BUILD)/power_sources_selftest

power-sources: $(POWER_DEF)
	$(PYTHON) scripts/power_sources.py --def $(POWER_DEF) --out $(POWER_FILE) --outline $(OUTLINE)

power-sources-check: $(POWER_DEF)
	$(PYTHON) scripts/power_sources.py --def $(POWER_DEF) --check $(POWER_FILE)

# The check must fail on a copy with one feed point moved by 0.1 um, and on
# the other outline's file where one is committed.
power-sources-selftest: $(POWER_DEF)
	rm -rf $(POWER_SELFTEST) && mkdir -p $(POWER_SELFTEST)
	awk '!done && /^  \["met5", / { sub(/\]/, ""); split($$0, f, ", "); \
	  $$0 = sprintf("%s, %s, %.3f],", f[1], f[2], f[3] + 0.1); done = 1 } { print }' $(POWER_FILE) > $(POWER_SELFTEST)/moved.toml
	! cmp -s $(POWER_FILE) $(POWER_SELFTEST)/moved.toml
	if $(PYTHON) scripts/power_sources.py --def $(POWER_DEF) --check $(POWER_SELFTEST)/moved.toml > $(POWER_SELFTEST)/moved.log; then \
	  cat $(POWER_SELFTEST)/moved.log; echo "the feed-point check passed a moved point"; exit 1; \
	fi
	grep -q '^FAIL power sources: 2 feed points differ' $(POWER_SELFTEST)/moved.log
	for other in $(filter-out $(POWER_FILE),$(wildcard signoff/$(TOP)_power_r*.toml)); do \
	  if $(PYTHON) scripts/power_sources.py --def $(POWER_DEF) --check $$other > $(POWER_SELFTEST)/other.log; then \
	    echo "the feed-point check passed $$other on outline $(OUTLINE)"; exit 1; \
	  fi; \
	  tail -n 1 $(POWER_SELFTEST)/other.log; \
	done
	tail -n 1 $(POWER_SELFTEST)/moved.log
	@echo "power-sources-selftest: the check failed every bad list"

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
