# Layout stages: floorplan, scan and placement

# Outline: r11 (release 1.1, sizes in flow/outline_r11.tcl) or r10 (release 1.0)
OUTLINE_DEFAULT := r11
OUTLINE ?= $(OUTLINE_DEFAULT)
export FLOORPLAN_OUTLINE := $(OUTLINE)

# Sign-off reads the outline's own committed files (feed points, frozen list,
# hand-off views) through its [vars]. The default outline's level is named
# rast_slice; the other one's carries its outline in the name, so that each
# has its own rows in runs/signoff.csv and signoff/pending.
LEVEL_SUFFIX := $(if $(filter $(OUTLINE_DEFAULT),$(OUTLINE)),,_$(OUTLINE))
SIGNOFF_VARS := -D outline=$(OUTLINE) -D level_suffix=$(LEVEL_SUFFIX)

FLOW_OUT := $(BUILD)/flow
FLOW_REPORTS := $(FLOW_OUT)/reports
FLOW_LOGS := $(FLOW_OUT)/logs
FLOW_NETLIST ?= $(SYNTH_OUT)/$(TOP).v
FLOW_SDC ?= constraints/func.sdc
FLOW_ENV = NETLIST=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
  RESULTS_DIR=$(FLOW_OUT) REPORTS_DIR=$(FLOW_REPORTS) \
  SRAM_LEF=$(KIT)/$(SRAM).lef SRAM_LIB=$(KIT)/$(SRAM)_TT_1p8V_25C.lib

.PHONY: floorplan scan place place-picture check-floorplan check-floorplan-selftest

# $(1): stage, $(2): script
define flow_step
	$(FLOW_ENV) $(PNR_RUN) $(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -20 $(FLOW_LOGS)/$(1).log; exit 1; }
endef

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates.
# Each stamp holds the sums of the stage's own files and of the stamp before it.
$(FLOW_OUT)/1_floorplan.sha256: $(FLOW_NETLIST) $(KIT_VIEWS) FORCE
	mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	{ sha256sum $(FLOW_NETLIST) $(KIT_VIEWS) flow/settings.tcl flow/outline_r11.tcl flow/floorplan.tcl \
	  flow/pins.tcl flow/pdn.tcl; echo "outline $(OUTLINE)"; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_OUT)/2_scan.sha256: $(FLOW_OUT)/1_floorplan.sha256 FORCE
	sha256sum $< flow/scan_swap.tcl flow/scan_stitch.tcl > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_OUT)/3_place.sha256: $(FLOW_OUT)/2_scan.sha256 $(FLOW_SDC) FORCE
	sha256sum $< $(FLOW_SDC) flow/place.tcl flow/scan_enable_tree.tcl > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Floorplan, pins and power grid
$(FLOW_OUT)/1_floorplan.odb $(FLOW_OUT)/1_floorplan.def &: $(FLOW_OUT)/1_floorplan.sha256
	$(call flow_step,1_floorplan,flow/floorplan.tcl)

# Scan twins, then chains by location
$(FLOW_OUT)/2_scan.odb $(FLOW_OUT)/2_scan.def &: $(FLOW_OUT)/2_scan.sha256 | $(FLOW_OUT)/1_floorplan.odb
	$(call flow_step,2_1_scan_swap,flow/scan_swap.tcl)
	$(call flow_step,2_2_scan_stitch,flow/scan_stitch.tcl)

# Placement and its netlist
$(FLOW_OUT)/3_place.odb $(FLOW_OUT)/3_place.def $(FLOW_OUT)/3_place.v &: $(FLOW_OUT)/3_place.sha256 | $(FLOW_OUT)/2_scan.odb
	$(call flow_step,3_place,flow/place.tcl)

floorplan: $(FLOW_OUT)/1_floorplan.odb
scan: $(FLOW_OUT)/2_scan.odb
place: $(FLOW_OUT)/3_place.odb

# Layout picture
place-picture: $(FLOW_OUT)/3_place.png

$(FLOW_OUT)/%.png: $(FLOW_OUT)/%.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=1200 PICTURE_HIGHLIGHT='spare_*' \
	  SRAM_LEF=$(KIT)/$(SRAM).lef openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl \
	  > $(FLOW_LOGS)/$*_picture.log 2>&1

# Floorplan and scan targets on the placed design
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
  --sram-lef $(KIT)/$(SRAM).lef

check-floorplan: $(FLOW_OUT)/3_place.def $(FLOW_OUT)/2_scan.def
	$(FLOORPLAN_CHECK) --start $(FLOW_OUT)/2_scan.def $(FLOW_OUT)/3_place.def

# The check must reject a small placed design whose pins break the order,
# whatever the pending list holds, and must reject a listed row whose item
# passes.
check-floorplan-selftest:
	mkdir -p $(FLOW_LOGS)
	if $(FLOORPLAN_CHECK) --pending /dev/null tests/cases/floorplan_bad_pins.def \
	  > $(FLOW_LOGS)/check_selftest.log 2>&1; then \
	  echo "check_floorplan passed a bad layout"; exit 1; \
	fi
	grep -q "^FAIL pin order" $(FLOW_LOGS)/check_selftest.log
	printf 'check_floorplan.pin_sides  self-test row\ncheck_floorplan.pin_order  self-test row\n' \
	  > $(FLOW_LOGS)/check_selftest_pending
	if $(FLOORPLAN_CHECK) --pending $(FLOW_LOGS)/check_selftest_pending tests/cases/floorplan_bad_pins.def \
	  > $(FLOW_LOGS)/check_selftest_listed.log 2>&1; then \
	  echo "check_floorplan passed a listed row whose item passes"; exit 1; \
	fi
	grep -q "^FAIL pin sides: listed but passing" $(FLOW_LOGS)/check_selftest_listed.log
	grep -q "^OPEN (listed) pin order" $(FLOW_LOGS)/check_selftest_listed.log
