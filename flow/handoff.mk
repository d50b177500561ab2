# Hand-off views of a revision from its final layout: make handoff REVISION=base|eco

REVISION ?= base
HANDOFF_FLOW_base := $(FLOW_OUT)
HANDOFF_FLOW_eco := $(BUILD)/eco_flow
HANDOFF_FLOW ?= $(HANDOFF_FLOW_$(REVISION))
HANDOFF_MAKES_base := make final gds views
HANDOFF_MAKES_eco := make eco-final
HANDOFF_REPORTS_base := $(FLOW_OUT)/reports/5_3_eco.rpt $(FLOW_OUT)/reports/6_final.rpt
HANDOFF_REPORTS_eco := $(BUILD)/eco_flow/reports/eco_patch.rpt
HANDOFF_REPORTS ?= $(HANDOFF_REPORTS_$(REVISION))
HANDOFF_VIEWS ?= $(HANDOFF_FLOW)/views
HANDOFF_OUT := $(BUILD)/handoff/$(REVISION)
HANDOFF_DEV := $(BUILD)/handoff_dev/$(REVISION)
HANDOFF_COMMITTED := handoff/$(REVISION)
HANDOFF_MODES := func shift
HANDOFF_CONSTRAINTS ?= constraints

HANDOFF_INPUTS = $(HANDOFF_FLOW)/6_final.odb $(HANDOFF_FLOW)/6_final.def $(HANDOFF_FLOW)/6_final.v \
  $(HANDOFF_FLOW)/6_final.gds $(HANDOFF_VIEWS)/$(TOP).lef \
  $(foreach corner,$(CORNERS),$(HANDOFF_VIEWS)/$(TOP)_$(corner).lib $(HANDOFF_VIEWS)/$(TOP)_$(corner).spef) \
  $(HANDOFF_REPORTS)
HANDOFF_SCRIPTS := flow/handoff.mk scripts/handoff_sdc.tcl scripts/pin_order.py \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CONSTRAINTS)/$(mode).sdc)

# Committed files, and the parasitics, which are built only
HANDOFF_KEPT := $(TOP).gds.gz $(TOP).v.gz $(TOP).lef $(foreach corner,$(CORNERS),$(TOP)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(TOP)_$(mode).sdc) $(TOP)_pins.csv $(TOP)_reports.txt $(TOP).sha256
HANDOFF_PARASITICS := $(foreach corner,$(CORNERS),$(TOP)_$(corner).spef.gz)
HANDOFF_FILES := $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_KEPT) $(HANDOFF_PARASITICS))

HANDOFF_ENV = SRAM_LEF=$(KIT)/$(SRAM).lef SRAM_LIB=$(KIT)/$(SRAM)_TT_1p8V_25C.lib \
  HANDOFF_SPEF_DIR=$(HANDOFF_VIEWS) HANDOFF_DB=$(HANDOFF_FLOW)/6_final.odb \
  HANDOFF_NETLIST=$(HANDOFF_OUT)/$(TOP).v.gz
HANDOFF_GZIP := gzip -n -9

.PHONY: handoff handoff-check handoff-selftest handoff-folder

# Content stamp
# The layout comes from the flow's own targets, which this one never calls.
$(HANDOFF_DEV)/inputs.sha256: FORCE
	mkdir -p $(@D) $(HANDOFF_OUT)
	for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "handoff: no $$file; the layout flow makes it ($(HANDOFF_MAKES_$(REVISION)))"; exit 1; }; \
	done
	sha256sum $(HANDOFF_INPUTS) $(HANDOFF_SCRIPTS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each writer stamps its name and build on the first line, which would make
# views of the same layout differ between tool builds, so the line is dropped.
DROP_STAMP := sed -e '1{/generated-by:/d}'

# GDS dates zeroed, as a writer without timestamps leaves them
define zero_gds_dates
import struct, sys
data = bytearray(open(sys.argv[1], "rb").read())
at = 0
while at < len(data):
    length, kind = struct.unpack(">HH", data[at:at + 4])
    if length < 4:
        sys.exit(f"{sys.argv[1]}: broken record at byte {at}")
    if kind in (0x0102, 0x0502):
        data[at + 4:at + length] = bytes(length - 4)
    at += length
sys.stdout.buffer.write(data)
endef
export zero_gds_dates

$(HANDOFF_OUT)/$(TOP).gds.gz: $(HANDOFF_DEV)/inputs.sha256
	$(PYTHON) -c "$$zero_gds_dates" $(HANDOFF_FLOW)/6_final.gds | $(HANDOFF_GZIP) > $@

# Scan-inserted netlist, abstract and timing models
$(HANDOFF_OUT)/$(TOP).v.gz: $(HANDOFF_DEV)/inputs.sha256
	$(DROP_STAMP) $(HANDOFF_FLOW)/6_final.v | $(HANDOFF_GZIP) > $@

$(HANDOFF_OUT)/$(TOP).lef: $(HANDOFF_DEV)/inputs.sha256
	$(DROP_STAMP) $(HANDOFF_VIEWS)/$(TOP).lef > $@

$(HANDOFF_OUT)/$(TOP)_%.lib: $(HANDOFF_DEV)/inputs.sha256
	$(DROP_STAMP) $(HANDOFF_VIEWS)/$(TOP)_$*.lib > $@

# Parasitics, with the writer's name taken out of the header
$(HANDOFF_OUT)/$(TOP)_%.spef.gz: $(HANDOFF_DEV)/inputs.sha256
	sed -e '1,12{s/^\*PROGRAM .*/*PROGRAM ""/;s/^\*VERSION .*/*VERSION ""/}' $(HANDOFF_VIEWS)/$(TOP)_$*.spef \
	  | $(HANDOFF_GZIP) > $@

# Constraints of each mode, port budgets resolved on the final layout
$(HANDOFF_OUT)/$(TOP)_%.sdc: $(HANDOFF_DEV)/inputs.sha256
	$(HANDOFF_ENV) HANDOFF_STEP=write HANDOFF_MODE=$* HANDOFF_MODE_SDC=$(HANDOFF_CONSTRAINTS)/$*.sdc HANDOFF_SDC=$@ \
	  $(PNR_RUN) scripts/handoff_sdc.tcl > $(HANDOFF_DEV)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DEV)/sdc_$*.log; rm -f $@; exit 1; }

# Pin order and the flow's reports of the final stages
$(HANDOFF_OUT)/$(TOP)_pins.csv: $(HANDOFF_DEV)/inputs.sha256
	$(PYTHON) scripts/pin_order.py $(HANDOFF_FLOW)/6_final.def $@

$(HANDOFF_OUT)/$(TOP)_reports.txt: $(HANDOFF_DEV)/inputs.sha256
	for report in $(HANDOFF_REPORTS); do echo "== $$(basename $$report)"; cat $$report; done > $@

# Content sums, of compressed files uncompressed
$(HANDOFF_OUT)/$(TOP).sha256: $(filter-out %.sha256,$(HANDOFF_FILES))
	cd $(HANDOFF_OUT) && for file in $(sort $(notdir $^)); do \
	  case $$file in \
	    *.gz) echo "$$(gzip -dc $$file | sha256sum | cut -c1-64)  $${file%.gz}" ;; \
	    *) sha256sum $$file ;; \
	  esac; \
	done > $(@F)

# Checks of the hand-off
# Each mode's constraints are timed at every corner as sign-off reads them,
# then the hand-off SDC is read alone and must give the same slack at every
# port. The fast Liberty must be the fastest and the slow one the slowest.
HANDOFF_CHECK_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(mode).$(corner)))

# Mean of every delay table of a Liberty file
LIBERTY_MEAN_DELAY = awk '/cell_(rise|fall) *\(/ { take = 1; next } \
  take && /values/ { sub(/.*values *\(/, ""); gsub(/[",);\\]/, " "); \
    count = split($$0, values, /[ ,]+/); for (i = 1; i <= count; i++) if (values[i] != "") { sum += values[i]; number++ }; take = 0 } \
  END { if (!number) exit 1; printf "%.4f\n", sum / number }'

reverse = $(if $(1),$(call reverse,$(wordlist 2,$(words $(1)),$(1))) $(firstword $(1)))

# $(1): slow, typical and fast Liberty files
define liberty_order
	slow=$$($(LIBERTY_MEAN_DELAY) $(word 1,$(1))); typical=$$($(LIBERTY_MEAN_DELAY) $(word 2,$(1))); \
	fast=$$($(LIBERTY_MEAN_DELAY) $(word 3,$(1))); \
	echo "liberty mean delay: slow $$slow, typical $$typical, fast $$fast ns"; \
	awk -v slow=$$slow -v typical=$$typical -v fast=$$fast 'BEGIN { exit !(fast < typical && typical < slow) }' \
	  || { echo "FAIL liberty: the corners' delays are out of order"; exit 1; }
endef

$(HANDOFF_DEV)/reference_%.txt: $(HANDOFF_DEV)/inputs.sha256 $(HANDOFF_OUT)/$(TOP).v.gz
	mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2-); \
	$(HANDOFF_ENV) HANDOFF_STEP=reference HANDOFF_MODE=$$mode HANDOFF_MODE_SDC=$(HANDOFF_CONSTRAINTS)/$$mode.sdc \
	  HANDOFF_CORNER=$$corner HANDOFF_REFERENCE=$@ \
	  sta -no_splash -threads $(THREADS) -exit scripts/handoff_sdc.tcl > $(HANDOFF_DEV)/reference_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DEV)/reference_$*.log; rm -f $@; exit 1; }

# $(1): mode, $(2): corner, $(3): hand-off SDC, $(4): log
define sdc_check
	$(HANDOFF_ENV) HANDOFF_STEP=check HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(3) \
	  HANDOFF_REFERENCE=$(HANDOFF_DEV)/reference_$(1)_$(2).txt HANDOFF_SPEF=$(HANDOFF_OUT)/$(TOP)_$(2).spef.gz \
	  sta -no_splash -threads $(THREADS) -exit scripts/handoff_sdc.tcl > $(4) 2>&1
endef

$(HANDOFF_DEV)/check.log: $(HANDOFF_FILES) \
  $(foreach run,$(HANDOFF_CHECK_RUNS),$(HANDOFF_DEV)/reference_$(subst .,_,$(run)).txt)
	status=0; \
	for run in $(HANDOFF_CHECK_RUNS); do \
	  mode=$${run%%.*}; corner=$${run#*.}; \
	  $(call sdc_check,$${mode},$${corner},$(HANDOFF_OUT)/$(TOP)_$${mode}.sdc,$(HANDOFF_DEV)/check_$${mode}_$$corner.log) \
	    || status=1; \
	  grep -hE '^(FAIL|slack|handoff sdc|Error)' $(HANDOFF_DEV)/check_$${mode}_$$corner.log || true; \
	done > $@.new; \
	( $(call liberty_order,$(foreach corner,$(CORNERS),$(HANDOFF_OUT)/$(TOP)_$(corner).lib)) ) >> $@.new || status=1; \
	cat $@.new; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	mv $@.new $@

handoff: $(HANDOFF_FILES) $(HANDOFF_DEV)/check.log
	@echo "handoff $(REVISION): $(HANDOFF_OUT)"
	@cd $(HANDOFF_OUT) && du -ch $(HANDOFF_KEPT) | tail -1 | sed 's/total/committed files/'
	@cd $(HANDOFF_OUT) && du -ch $(HANDOFF_PARASITICS) | tail -1 | sed 's/total/parasitics, built only/'

handoff-check: $(HANDOFF_DEV)/check.log

# Committed copy of the revision's hand-off, compared with a fresh build by sign-off's rebuilt check
handoff-folder: handoff
	mkdir -p $(HANDOFF_COMMITTED)
	cp $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_KEPT)) $(HANDOFF_COMMITTED)/

# The checks must fail on an SDC that sources the sign-off installation, has one port budget
# moved and names a port that is not there, on Liberty corners given in the wrong order, and
# on a DEF with a pin off the die edge.
HANDOFF_BAD := $(HANDOFF_DEV)/selftest

handoff-selftest: $(HANDOFF_DEV)/check.log
	mkdir -p $(HANDOFF_BAD)
	{ echo "source /opt/signoff/sdc.tcl"; \
	  sed -e '/^set_input_delay 4.8000 .* -max .*\[get_ports {run_valid}\]/s/^set_input_delay 4.8000/set_input_delay 3.8000/' \
	    $(HANDOFF_OUT)/$(TOP)_func.sdc; \
	  echo "set_input_delay 1.0 -clock [get_clocks clk_rast] [get_ports no_such_port]"; } > $(HANDOFF_BAD)/bad_func.sdc
	grep -q '^set_input_delay 3.8000 .*run_valid' $(HANDOFF_BAD)/bad_func.sdc
	if $(call sdc_check,func,tt_025C_1v80,$(HANDOFF_BAD)/bad_func.sdc,$(HANDOFF_BAD)/sdc.log); then \
	  echo "the SDC check passed a bad SDC"; exit 1; \
	fi
	grep -E '^FAIL' $(HANDOFF_BAD)/sdc.log
	grep -q "^FAIL func: bad_func.sdc line 1 holds 'source /opt/signoff/sdc.tcl'" $(HANDOFF_BAD)/sdc.log
	grep -q '^FAIL func tt_025C_1v80: read_sdc' $(HANDOFF_BAD)/sdc.log
	grep -q '^FAIL func tt_025C_1v80: setup slack at run_valid ' $(HANDOFF_BAD)/sdc.log
	if ( $(call liberty_order,$(foreach corner,$(call reverse,$(CORNERS)),$(HANDOFF_OUT)/$(TOP)_$(corner).lib)) ) \
	  > $(HANDOFF_BAD)/liberty.log; then \
	  echo "the Liberty check passed corners in the wrong order"; exit 1; \
	fi
	grep '^FAIL liberty' $(HANDOFF_BAD)/liberty.log
	sed -e '/^    - run_valid /,/;/s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 50000 )/' $(HANDOFF_FLOW)/6_final.def > $(HANDOFF_BAD)/pin_inside.def
	if $(PYTHON) scripts/pin_order.py $(HANDOFF_BAD)/pin_inside.def $(HANDOFF_BAD)/pins.csv > $(HANDOFF_BAD)/pins.log 2>&1; then \
	  echo "the pin order passed a pin off the die edge"; exit 1; \
	fi
	grep 'run_valid touches 0 die edges' $(HANDOFF_BAD)/pins.log
	@echo "handoff-selftest: every bad input was found"

# Consistency of the committed hand-off folders: pins of abstract, models, netlist, pin order
# and constraints, and the models' arcs against the port budgets (scripts/handoff_views.py)
HANDOFF_VIEWS_SELFTEST := $(BUILD)/handoff_views_selftest

.PHONY: handoff-views handoff-views-selftest

handoff-views:
	status=0; for revision in base eco; do $(PYTHON) scripts/handoff_views.py handoff/$$revision || status=1; done; exit $$status

# Each damaged copy of the base folder must fail: a pin left out of one model, an AHB input
# timed against the wrong clock, a pin moved in the pin order, and a missing model.
handoff-views-selftest:
	rm -rf $(HANDOFF_VIEWS_SELFTEST)
	for case in dropped clock moved missing; do \
	  mkdir -p $(HANDOFF_VIEWS_SELFTEST)/$$case && cp handoff/base/* $(HANDOFF_VIEWS_SELFTEST)/$$case/; \
	done
	$(PYTHON) -c "import re, sys; p = sys.argv[1]; t = open(p).read(); \
	  i = t.index('pin(\"frame_req\")'); j = t.index('pin(', i + 5); open(p, 'w').write(t[:i] + t[j:])" \
	  $(HANDOFF_VIEWS_SELFTEST)/dropped/$(TOP)_tt_025C_1v80.lib
	$(PYTHON) -c "import sys; p = sys.argv[1]; t = open(p).read(); \
	  i = t.index('pin(\"hsel\")'); j = t.index('pin(', i + 5); \
	  open(p, 'w').write(t[:i] + t[i:j].replace('related_pin : \"hclk\"', 'related_pin : \"clk_rast\"') + t[j:])" \
	  $(HANDOFF_VIEWS_SELFTEST)/clock/$(TOP)_ff_n40C_1v95.lib
	awk -F, -v OFS=, '$$1 == "irq" { $$6 = sprintf("%.3f", $$6 + 1.84) } { print }' handoff/base/$(TOP)_pins.csv \
	  > $(HANDOFF_VIEWS_SELFTEST)/moved/$(TOP)_pins.csv
	rm $(HANDOFF_VIEWS_SELFTEST)/missing/$(TOP)_ss_100C_1v60.lib
	for case in dropped clock moved missing; do \
	  if $(PYTHON) scripts/handoff_views.py $(HANDOFF_VIEWS_SELFTEST)/$$case > $(HANDOFF_VIEWS_SELFTEST)/$$case.log; then \
	    cat $(HANDOFF_VIEWS_SELFTEST)/$$case.log; echo "handoff views passed the $$case copy"; exit 1; \
	  fi; \
	done
	grep -q 'frame_req is in the abstract but not in the tt_025C_1v80 model' $(HANDOFF_VIEWS_SELFTEST)/dropped.log
	grep -q 'ff_n40C_1v95: hsel is timed against' $(HANDOFF_VIEWS_SELFTEST)/clock.log
	grep -q '^finding: irq: pin order gives' $(HANDOFF_VIEWS_SELFTEST)/moved.log
	grep -q '^FAIL handoff views: .*ss_100C_1v60.lib' $(HANDOFF_VIEWS_SELFTEST)/missing.log
	tail -n 1 $(HANDOFF_VIEWS_SELFTEST)/*.log
