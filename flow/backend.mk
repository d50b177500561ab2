# Layout stages after placement: clock tree, routing, final database, GDS and views

SHIFT_SDC ?= constraints/shift.sdc
BACKEND_ENV = $(FLOW_ENV) SHIFT_SDC_FILE=$(SHIFT_SDC) PNR_HOOKS=$(PNR_HOOKS)
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_OUT := $(FLOW_OUT)/views
CELL_GDS := $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(PDK_ROOT)/$(PDK)/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
PLATFORM_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

.PHONY: cts route eco final gds views clock-report clock-report-negative clock-groups clock-links antenna-check-negative

# $(1): stage, $(2): script, $(3): input database
define backend_step
	$(BACKEND_ENV) INPUT_DB=$(3) $(PNR_RUN) $(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -20 $(FLOW_LOGS)/$(1).log; exit 1; }
endef

# Content stamps
$(FLOW_OUT)/4_cts.sha256: $(FLOW_OUT)/3_place.sha256 FORCE
	sha256sum $< $(SHIFT_SDC) flow/cts.tcl > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_OUT)/5_route.sha256: $(FLOW_OUT)/4_cts.sha256 FORCE
	sha256sum $< flow/route.tcl flow/scenes.tcl flow/route_check.tcl > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_OUT)/5_3_eco.sha256: $(FLOW_OUT)/5_route.sha256 FORCE
	sha256sum $< flow/eco_route.tcl flow/clock_trim.tcl flow/scenes.tcl flow/route_check.tcl flow/antenna_check.tcl flow/antenna_reroute.tcl \
	  $(PNR_HOOKS)/routed_repair.tcl $(PNR_HOOKS)/extract_for_timing.tcl > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_OUT)/6_final.sha256: $(FLOW_OUT)/5_3_eco.sha256 FORCE
	sha256sum $< flow/finish.tcl flow/spares.tcl flow/rows.tcl flow/route_check.tcl $(PNR_HOOKS)/final_wiring.tcl > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_OUT)/6_final_gds.sha256: $(FLOW_OUT)/6_final.sha256 FORCE
	sha256sum $< flow/gds.py > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_OUT)/views.sha256: $(FLOW_OUT)/6_final.sha256 FORCE
	sha256sum $< flow/views.tcl > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Antenna check with sign-off's checker: $(1) DEF, $(2) report, $(3) SRAM LEF
# (the run-time copy with gate areas when empty)
define antenna_check
	ANTENNA_DEF=$(1) ANTENNA_REPORT=$(2) SRAM_LEF=$(or $(3),$(KIT)/$(SRAM).lef) \
	  openroad -no_splash -threads $(THREADS) -exit flow/antenna_check.tcl > $(2:.rpt=.log) 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) antenna' $(2:.rpt=.log) || tail -5 $(2:.rpt=.log); exit $$status
endef

# Clock trees and repair after them
$(FLOW_OUT)/4_cts.odb $(FLOW_OUT)/4_cts.def &: $(FLOW_OUT)/4_cts.sha256 | $(FLOW_OUT)/3_place.odb
	$(call backend_step,4_cts,flow/cts.tcl,$(FLOW_OUT)/3_place.odb)

# Global route, antennas and detailed route
# The step stops after global route when it overflows, leaving 5_1_grt.odb.
$(FLOW_OUT)/5_route.odb $(FLOW_OUT)/5_route.def &: $(FLOW_OUT)/5_route.sha256 | $(FLOW_OUT)/4_cts.odb
	$(call backend_step,5_route,flow/route.tcl,$(FLOW_OUT)/4_cts.odb)

# Fill, checks, netlist and constraints
# Repair on the routed database, on extracted parasitics
$(FLOW_OUT)/5_3_eco.odb $(FLOW_OUT)/5_3_eco.def &: $(FLOW_OUT)/5_3_eco.sha256 | $(FLOW_OUT)/5_route.odb
	$(call backend_step,5_3_eco,flow/eco_route.tcl,$(FLOW_OUT)/5_route.odb)
	if ! ( $(call antenna_check,$(FLOW_OUT)/5_3_eco.def,$(FLOW_REPORTS)/5_3_eco_antenna_openroad.rpt) ); then \
	  cp $(FLOW_OUT)/5_3_eco.odb $(FLOW_OUT)/5_3_eco_repair.odb; \
	  $(BACKEND_ENV) INPUT_DB=$(FLOW_OUT)/5_3_eco_repair.odb ANTENNA_NETS=$(FLOW_REPORTS)/5_3_eco_antenna_openroad.nets \
	    $(PNR_RUN) flow/antenna_reroute.tcl > $(FLOW_LOGS)/5_3_eco_reroute.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/5_3_eco_reroute.log; rm -f $(FLOW_OUT)/5_3_eco.odb; exit 1; }; \
	  ( $(call antenna_check,$(FLOW_OUT)/5_3_eco.def,$(FLOW_REPORTS)/5_3_eco_antenna_rerouted.rpt) ) \
	    || { mv $(FLOW_OUT)/5_3_eco.def $(FLOW_OUT)/5_3_eco_failed.def; rm -f $(FLOW_OUT)/5_3_eco.odb; exit 1; }; \
	fi

$(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.v &: $(FLOW_OUT)/6_final.sha256 | $(FLOW_OUT)/5_3_eco.odb
	$(call backend_step,6_final,flow/finish.tcl,$(FLOW_OUT)/5_3_eco.odb)

# GDS from the kit's cell layouts
$(FLOW_OUT)/6_final.gds: $(FLOW_OUT)/6_final_gds.sha256 | $(FLOW_OUT)/6_final.def
	klayout -zz -r flow/gds.py -rd def_path=$(FLOW_OUT)/6_final.def -rd out_path=$@ \
	  -rd lefs="$(PLATFORM_LEFS) $(KIT)/$(SRAM).lef" -rd gds="$(CELL_GDS) $(SRAM_GDS)" \
	  > $(FLOW_LOGS)/6_final_gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/6_final_gds.log; exit 1; }

# Views, one corner a session
$(VIEWS_OUT)/views.done: $(FLOW_OUT)/views.sha256 | $(FLOW_OUT)/6_final.odb
	mkdir -p $(VIEWS_OUT)
	for corner in $(CORNERS); do \
	  $(BACKEND_ENV) INPUT_DB=$(FLOW_OUT)/6_final.odb VIEW_CORNER=$$corner VIEWS_DIR=$(VIEWS_OUT) \
	    $(PNR_RUN) flow/views.tcl > $(FLOW_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/views_$$corner.log; exit 1; }; \
	done
	touch $@

cts: $(FLOW_OUT)/4_cts.odb
route: $(FLOW_OUT)/5_route.odb
eco: $(FLOW_OUT)/5_3_eco.odb
final: $(FLOW_OUT)/6_final.odb
gds: $(FLOW_OUT)/6_final.gds
views: $(VIEWS_OUT)/views.done

# Clock figures and the SRAM port 1 rule at every corner, on the extracted views
# Every corner is measured, and the target fails at the end if any failed.
clock-report: $(VIEWS_OUT)/views.done
	status=0; \
	for corner in $(CORNERS); do \
	  $(BACKEND_ENV) CLOCK_DB=$(FLOW_OUT)/6_final.odb CLOCK_CORNER=$$corner \
	    CLOCK_SPEF=$(VIEWS_OUT)/rast_slice_$$corner.spef \
	    $(PNR_RUN) scripts/clock_report.tcl > $(FLOW_LOGS)/clock_$$corner.log 2>&1 \
	    || { grep -h "^FAIL\|Error" $(FLOW_LOGS)/clock_$$corner.log; status=1; }; \
	done; \
	exit $$status

# SRAM clock links' last nets (driver, wire by layer, slews) at tt and ss, for
# the record of the tree (no check)
clock-links: $(VIEWS_OUT)/views.done
	for corner in tt_025C_1v80 ss_100C_1v60; do \
	  $(BACKEND_ENV) CLOCK_DB=$(FLOW_OUT)/6_final.odb CLOCK_CORNER=$$corner \
	    CLOCK_SPEF=$(VIEWS_OUT)/rast_slice_$$corner.spef \
	    $(PNR_RUN) scripts/clock_links.tcl > $(FLOW_LOGS)/clock_links_$$corner.log 2>&1 \
	    || { tail -5 $(FLOW_LOGS)/clock_links_$$corner.log; exit 1; }; \
	  tail -1 $(FLOW_REPORTS)/clock_links_$$corner.rpt; \
	done

# Register arrivals by tree group at ss, for the record of the tree (no check)
clock-groups: $(VIEWS_OUT)/views.done
	$(BACKEND_ENV) CLOCK_DB=$(FLOW_OUT)/6_final.odb CLOCK_CORNER=ss_100C_1v60 \
	  CLOCK_SPEF=$(VIEWS_OUT)/rast_slice_ss_100C_1v60.spef \
	  $(PNR_RUN) scripts/clock_groups.tcl > $(FLOW_LOGS)/clock_groups.log 2>&1 \
	  || { tail -5 $(FLOW_LOGS)/clock_groups.log; exit 1; }
	tail -4 $(FLOW_REPORTS)/clock_groups_ss_100C_1v60.rpt

# The report must fail when one bank's capture registers are clocked after its
# clk1, and at limits that the layout can't meet (tree pins over 0.05 ns, any
# clk0 ahead of its registers).
clock-report-negative: $(VIEWS_OUT)/views.done
	if $(BACKEND_ENV) CLOCK_DB=$(FLOW_OUT)/6_final.odb CLOCK_CORNER=ff_n40C_1v95 CLOCK_LATE_BANK=3 \
	  CLOCK_SPEF=$(VIEWS_OUT)/rast_slice_ff_n40C_1v95.spef CLOCK_REPORT=$(FLOW_REPORTS)/clock_negative.rpt \
	  $(PNR_RUN) scripts/clock_report.tcl > $(FLOW_LOGS)/clock_negative.log 2>&1; then \
	  echo "clock report passed a late capture clock"; exit 1; \
	fi
	grep -q "^FAIL func: clk1 of g_bank\[3\]" $(FLOW_REPORTS)/clock_negative.rpt
	if $(BACKEND_ENV) CLOCK_DB=$(FLOW_OUT)/6_final.odb CLOCK_CORNER=tt_025C_1v80 CLOCK_SLEW_LIMIT=0.05 \
	  CLOCK_PORT0_LEAD_LIMIT=0.0 CLOCK_SPEF=$(VIEWS_OUT)/rast_slice_tt_025C_1v80.spef \
	  CLOCK_REPORT=$(FLOW_REPORTS)/clock_negative_limits.rpt \
	  $(PNR_RUN) scripts/clock_report.tcl > $(FLOW_LOGS)/clock_negative_limits.log 2>&1; then \
	  echo "clock report passed tree pins over a 0.05 ns slew limit"; exit 1; \
	fi
	grep -q "^FAIL .*clock pins over the 0.050 ns clock-path slew limit" $(FLOW_REPORTS)/clock_negative_limits.rpt
	grep -q "^FAIL func: .*/clk0 leads the registers by" $(FLOW_REPORTS)/clock_negative_limits.rpt

# The stage's antenna check must fail on a routed layout that breaks the rule.
# By default that is the final layout read with a copy of the SRAM view whose
# input gate areas are 100 times too small, so that long wires into SRAM
# inputs break the ratio; ANTENNA_BAD_DEF names a layout that breaks the rule
# itself (run S03's), read with the real view.
ANTENNA_BAD_LEF := $(FLOW_OUT)/antenna_negative/$(SRAM).lef

antenna-check-negative: $(KIT_VIEWS) $(if $(ANTENNA_BAD_DEF),,$(FLOW_OUT)/6_final.def)
	mkdir -p $(FLOW_REPORTS) $(dir $(ANTENNA_BAD_LEF))
	sed 's/ANTENNAGATEAREA 0.06 ;/ANTENNAGATEAREA 0.0006 ;/' $(KIT)/$(SRAM).lef > $(ANTENNA_BAD_LEF)
	! cmp -s $(KIT)/$(SRAM).lef $(ANTENNA_BAD_LEF)
	if ( $(call antenna_check,$(or $(ANTENNA_BAD_DEF),$(FLOW_OUT)/6_final.def),$(FLOW_REPORTS)/antenna_negative.rpt,$(if $(ANTENNA_BAD_DEF),,$(ANTENNA_BAD_LEF))) ); then \
	  echo "antenna check passed a layout with a violation"; exit 1; \
	fi
	grep -q '^FAIL antenna: [1-9]' $(FLOW_REPORTS)/antenna_negative.log
