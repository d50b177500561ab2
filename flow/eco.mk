# ECO stage on the routed base: netlist patch, layout, GDS and views
# The stage reads whatever the base's final step left in $(FLOW_OUT) and never
# builds it; `make final` does.

ECO_OUT := $(BUILD)/eco_flow
ECO_REPORTS := $(ECO_OUT)/reports
ECO_LOGS := $(ECO_OUT)/logs
ECO_VIEWS_OUT := $(ECO_OUT)/views
ECO_BASE := $(FLOW_OUT)/6_final
ECO_BASE_NETLIST := $(FLOW_NETLIST)
ECO_ENV = $(BACKEND_ENV) PNR_HOOKS=$(PNR_HOOKS) RESULTS_DIR=$(ECO_OUT) REPORTS_DIR=$(ECO_REPORTS)

# Synthesis and equivalence of the ECO revision
include tools/eco.mk

.PHONY: eco-patch eco-layout eco-gds eco-views eco-final eco-scan-shift eco-xcheck

# Content stamps
$(ECO_OUT)/patch.sha256: $(ECO_SYNTH_OUT)/$(TOP).v FORCE
	mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	for file in $(ECO_BASE_NETLIST) $(ECO_BASE).def $(ECO_BASE).odb; do \
	  test -f $$file || { echo "no base $$file; make final builds it"; exit 1; }; \
	done
	sha256sum $(ECO_BASE_NETLIST) $(ECO_BASE).def $< scripts/eco_cone.py tools/spare_map.tcl $(KIT_VIEWS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_OUT)/layout.sha256: $(ECO_OUT)/patch.tcl FORCE
	sha256sum $< $(ECO_BASE).odb $(FLOW_SDC) $(SHIFT_SDC) flow/eco_patch.tcl flow/scenes.tcl flow/route_check.tcl flow/settings.tcl scripts/eco_layers.py \
	  flow/antenna_check.tcl $(PNR_HOOKS)/final_wiring.tcl > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_OUT)/gds.sha256: $(ECO_OUT)/layout.sha256 FORCE
	sha256sum $< flow/gds.py > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_OUT)/views.sha256: $(ECO_OUT)/layout.sha256 FORCE
	sha256sum $< flow/views.tcl > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Netlist patch: the cones that the ECO synthesis changed, mapped onto the base,
# then onto the gate types of the base's spare pool (tools/eco.mk)
$(ECO_OUT)/patch_cone.tcl $(ECO_OUT)/cone.v $(ECO_OUT)/cone.json $(ECO_OUT)/spare_types.txt &: $(ECO_OUT)/patch.sha256
	$(PYTHON) scripts/eco_cone.py --liberty $(CELL_LIB) --liberty $(KIT)/$(SRAM)_TT_1p8V_25C.lib \
	  --base $(ECO_BASE_NETLIST) --eco $(ECO_SYNTH_OUT)/$(TOP).v --layout $(ECO_BASE).def \
	  --patch $(ECO_OUT)/patch_cone.tcl --report $(ECO_REPORTS)/eco_cone.rpt \
	  --cone $(ECO_OUT)/cone.v --cone-json $(ECO_OUT)/cone.json --spare-types $(ECO_OUT)/spare_types.txt \
	  > $(ECO_LOGS)/eco_cone.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_cone.log; exit 1; }
	grep -E "^(endpoints to patch|registers|gates added|pins)" $(ECO_REPORTS)/eco_cone.rpt

$(ECO_OUT)/patch.tcl: $(ECO_OUT)/cone_mapped.v scripts/eco_spare_map.py
	$(PYTHON) scripts/eco_spare_map.py --liberty $(CELL_LIB) --cone-json $(ECO_OUT)/cone.json \
	  --mapped $< --patch $@ --report $(ECO_REPORTS)/eco_spare_map.rpt > $(ECO_LOGS)/eco_spare_map.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/eco_spare_map.log; exit 1; }
	cat $(ECO_REPORTS)/eco_spare_map.rpt

# Patch, placement, clock, scan and routing on the base database, then the
# antenna check of sign-off's checker, which fails the stage on any violation.
# The base's DEF is kept beside it as the start of sign-off's frozen check.
$(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.def $(ECO_OUT)/6_final.v &: $(ECO_OUT)/layout.sha256
	cp $(ECO_BASE).def $(ECO_OUT)/base.def
	$(ECO_ENV) INPUT_DB=$(ECO_BASE).odb ECO_PATCH=$(ECO_OUT)/patch.tcl $(PNR_RUN) flow/eco_patch.tcl \
	  > $(ECO_LOGS)/eco_patch.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_patch.log; exit 1; }
	( $(call antenna_check,$(ECO_OUT)/6_final.def,$(ECO_REPORTS)/eco_antenna_openroad.rpt) ) \
	  || { mv $(ECO_OUT)/6_final.def $(ECO_OUT)/6_final_failed.def; rm -f $(ECO_OUT)/6_final.odb; exit 1; }
	grep -E "^(cells added|cut cells|spares taken|free spares|longest|nets|detailed|eco )" $(ECO_REPORTS)/eco_patch.rpt
	$(PYTHON) scripts/eco_layers.py $(ECO_OUT)/base.def $(ECO_OUT)/6_final.def --report $(ECO_REPORTS)/eco_layers.rpt \
	  || { mv $(ECO_OUT)/6_final.def $(ECO_OUT)/6_final_failed.def; rm -f $(ECO_OUT)/6_final.odb; exit 1; }

# GDS from the kit's cell layouts
$(ECO_OUT)/6_final.gds: $(ECO_OUT)/gds.sha256 | $(ECO_OUT)/6_final.def
	klayout -zz -r flow/gds.py -rd def_path=$(ECO_OUT)/6_final.def -rd out_path=$@ \
	  -rd lefs="$(PLATFORM_LEFS) $(KIT)/$(SRAM).lef" -rd gds="$(CELL_GDS) $(SRAM_GDS)" \
	  > $(ECO_LOGS)/6_final_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/6_final_gds.log; exit 1; }

# Views, one corner a session
$(ECO_VIEWS_OUT)/views.done: $(ECO_OUT)/views.sha256 | $(ECO_OUT)/6_final.odb
	mkdir -p $(ECO_VIEWS_OUT)
	for corner in $(CORNERS); do \
	  $(ECO_ENV) INPUT_DB=$(ECO_OUT)/6_final.odb VIEW_CORNER=$$corner VIEWS_DIR=$(ECO_VIEWS_OUT) \
	    $(PNR_RUN) flow/views.tcl > $(ECO_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/views_$$corner.log; exit 1; }; \
	done
	touch $@

# The base's own checks on the ECO netlist: scan shift along the chains that
# the stage traced, and the four-state reset run of the ECO RTL and netlist
eco-scan-shift: $(ECO_OUT)/6_final.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$< SCAN_REPORT=$(ECO_REPORTS)/eco_scan_chains.rpt \
	  SCAN_OUT=$(ECO_OUT)/scan

eco-xcheck: $(ECO_OUT)/6_final.v eco-rtl
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(ECO_RTL)" XCHECK_NETLIST=$< XCHECK_OUT=$(ECO_OUT)/xcheck

eco-patch: $(ECO_OUT)/patch.tcl
eco-layout: $(ECO_OUT)/6_final.odb
eco-gds: $(ECO_OUT)/6_final.gds
eco-views: $(ECO_VIEWS_OUT)/views.done
eco-final: eco-layout eco-gds eco-views

# The [frozen] except list of the ECO configuration is the stage's list of
# swept base cells and new flops, which follows the base layout, so each
# outline has its own frozen table, included by the configuration: eco-except
# rewrites its list, eco-except-check (run before the ECO sign-off) compares it.
ECO_FROZEN_CONFIG := signoff/$(TOP)_eco_frozen_$(OUTLINE).toml
ECO_FROZEN_LIST := $(ECO_REPORTS)/eco_frozen.txt
ECO_EXCEPT_TEST := $(BUILD)/eco_except_selftest

.PHONY: eco-except eco-except-check eco-except-selftest
eco-except: $(ECO_OUT)/6_final.odb
	$(PYTHON) scripts/eco_except.py --write $(ECO_FROZEN_CONFIG) $(ECO_FROZEN_LIST)

eco-except-check: $(ECO_OUT)/6_final.odb
	$(PYTHON) scripts/eco_except.py --check $(ECO_FROZEN_CONFIG) $(ECO_FROZEN_LIST)

# The comparison must pass the configuration's own list and fail on a list
# with one name more and on a configuration with one name dropped.
eco-except-selftest:
	rm -rf $(ECO_EXCEPT_TEST) && mkdir -p $(ECO_EXCEPT_TEST)
	sed -n '/^except = \[/,/^\]/p' $(ECO_FROZEN_CONFIG) | grep -o '"[^"]*"' | tr -d '"' > $(ECO_EXCEPT_TEST)/listed.txt
	test -s $(ECO_EXCEPT_TEST)/listed.txt
	$(PYTHON) scripts/eco_except.py --check $(ECO_FROZEN_CONFIG) $(ECO_EXCEPT_TEST)/listed.txt
	{ cat $(ECO_EXCEPT_TEST)/listed.txt; echo no_such_cell; } > $(ECO_EXCEPT_TEST)/longer.txt
	if $(PYTHON) scripts/eco_except.py --check $(ECO_FROZEN_CONFIG) $(ECO_EXCEPT_TEST)/longer.txt \
	  > $(ECO_EXCEPT_TEST)/longer.log; then echo "the except check passed a missing name"; exit 1; fi
	grep -q '^FAIL eco_except: no_such_cell is in' $(ECO_EXCEPT_TEST)/longer.log
	first=$$(head -1 $(ECO_EXCEPT_TEST)/listed.txt); \
	sed -e "/^except = \[/,/^\]/s/ \"$$first\",//" $(ECO_FROZEN_CONFIG) > $(ECO_EXCEPT_TEST)/dropped.toml; \
	if $(PYTHON) scripts/eco_except.py --check $(ECO_EXCEPT_TEST)/dropped.toml $(ECO_EXCEPT_TEST)/listed.txt \
	  > $(ECO_EXCEPT_TEST)/dropped.log; then echo "the except check passed a dropped name"; exit 1; fi; \
	grep -q "^FAIL eco_except: $$first is in" $(ECO_EXCEPT_TEST)/dropped.log
	cp $(ECO_FROZEN_CONFIG) $(ECO_EXCEPT_TEST)/rewritten.toml
	$(PYTHON) scripts/eco_except.py --write $(ECO_EXCEPT_TEST)/rewritten.toml $(ECO_EXCEPT_TEST)/listed.txt
	cmp $(ECO_FROZEN_CONFIG) $(ECO_EXCEPT_TEST)/rewritten.toml || \
	  { echo "rewriting the list from itself changed the configuration"; exit 1; }
	@echo "eco-except-selftest: the check found every bad list"

# The layer report must fail on an ECO that moves a cell.
ECO_LAYERS_TEST := $(BUILD)/eco_layers_selftest

.PHONY: eco-layers-selftest
eco-layers-selftest: $(ECO_OUT)/6_final.odb
	rm -rf $(ECO_LAYERS_TEST) && mkdir -p $(ECO_LAYERS_TEST)
	awk '/^COMPONENTS/ {on = 1} on && !done && /\+ PLACED \( [0-9]+ / {sub(/\+ PLACED \( [0-9]+ /, "+ PLACED ( 460 "); done = 1} {print}' \
	  $(ECO_OUT)/6_final.def > $(ECO_LAYERS_TEST)/moved.def
	! cmp -s $(ECO_OUT)/6_final.def $(ECO_LAYERS_TEST)/moved.def
	if $(PYTHON) scripts/eco_layers.py $(ECO_OUT)/base.def $(ECO_LAYERS_TEST)/moved.def \
	  --report $(ECO_LAYERS_TEST)/moved.rpt > $(ECO_LAYERS_TEST)/moved.log; then \
	  echo "the layer report passed an ECO with a moved cell"; exit 1; fi
	grep -q '^components: differ' $(ECO_LAYERS_TEST)/moved.rpt
	@echo "eco-layers-selftest: the report failed the moved cell"
