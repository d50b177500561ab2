# Tool commands, synthesis and equivalence

SYNTH_RUN := gatesyn
PNR_RUN := laypnr -no_init -no_splash -threads $(THREADS) -exit
SIM_RUN := poppy sim --threads $(THREADS)
EQ_RUN := eqcheck
# Steps that use laypnr's own commands, sourced by the layout scripts
PNR_HOOKS := tools/hooks

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
CELL_LIB := $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIB := $(PDK_ROOT)/$(PDK)/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
KIT := $(BUILD)/kit
KIT_VIEWS := $(KIT)/$(SRAM).lef $(KIT)/$(SRAM)_TT_1p8V_25C.lib
SYNTH_OUT := $(BUILD)/synth
EQ_OUT := $(BUILD)/eq

.PHONY: tools-present kit synth synth-units equiv-synth equiv-place equiv-place-negative FORCE

# The four tools that the machine must provide
tools-present:
	for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done

# Run-time kit views
kit: $(KIT_VIEWS)

$(KIT_VIEWS) &: flow/prepare_kit.py
	$(PYTHON) flow/prepare_kit.py $(KIT)

# Synthesis
# The netlist is rebuilt when the content of its inputs changes, not their dates.
SYNTH_INPUTS = $(RTL) constraints/func.sdc tools/synth.tcl $(KIT_VIEWS)

$(SYNTH_OUT)/inputs.sha256: $(KIT_VIEWS) FORCE
	mkdir -p $(@D)
	sha256sum $(SYNTH_INPUTS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_OUT)/$(TOP).v: $(SYNTH_OUT)/inputs.sha256
	rm -rf $@ $(SYNTH_OUT)/stages
	THREADS=$(THREADS) $(SYNTH_RUN) tools/synth.tcl $(SYNTH_OUT) $(KIT) constraints/func.sdc $(RTL) \
	  2>&1 | tee $(SYNTH_OUT)/synth.log

synth: $(SYNTH_OUT)/$(TOP).v

# Cells and area by module, from a second run that keeps the hierarchy
synth-units: $(SYNTH_OUT)/inputs.sha256
	mkdir -p $(SYNTH_OUT)/units
	SYNTH_UNITS=1 THREADS=$(THREADS) $(SYNTH_RUN) tools/synth.tcl $(SYNTH_OUT)/units $(KIT) constraints/func.sdc $(RTL) \
	  > $(SYNTH_OUT)/units/synth.log 2>&1

# Equivalence with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder of
# build/eq with each job's inputs one level down. Scan outputs are taken off both sides, and the
# netlist keeps them as inner wires.
STRIP_SCAN_OUT = perl -0pe 's{(module\s+$(TOP)\s*\()(.*?)(\)\s*;)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); $$ports =~ s/,\s*scan_out\b//; "$$head$$ports$$tail"}se; s{^(\s*)output(\s*\[\d+:\d+\])?\s*scan_out\s*;}{$$1wire$$2 scan_out;}m'

# An x of the RTL (a read past the end of an array, say) may take any value in the netlist, so such a
# reference, as its findings tell, is compared under golden_x: dont_care.
# $(1): job name, $(2): netlist
define equivalence
	rm -rf $(EQ_OUT)/$(1) $(EQ_OUT)/$(1).yaml
	mkdir -p $(EQ_OUT)/$(1)
	$(SYNTH_RUN) ref --top $(TOP) --lib $(CELL_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	  --findings $(EQ_OUT)/$(1)/ref.findings -o $(EQ_OUT)/$(1)/ref.v $(RTL)
	$(STRIP_SCAN_OUT) $(2) > $(EQ_OUT)/$(1)/net.v
	cp -r $(SYNTH_OUT)/stages $(EQ_OUT)/$(1)/stages
	golden_x=free; if grep -q '^x ' $(EQ_OUT)/$(1)/ref.findings; then golden_x=dont_care; fi; \
	sed -e 's|@JOB@|$(1)|g' -e 's|@TOP@|$(TOP)|g' -e 's|@CELL_LIB@|$(CELL_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' \
	  -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml.in > $(EQ_OUT)/$(1).yaml
endef

equiv-synth: $(SYNTH_OUT)/$(TOP).v
	$(call equivalence,synth,$<)
	cd "$$(realpath $(EQ_OUT))" && $(EQ_RUN) --config synth.yaml

# The placed netlist comes from the layout flow, written without its tap cells.
equiv-place: $(BUILD)/flow/3_place.v $(SYNTH_OUT)/$(TOP).v
	$(call equivalence,place,$<)
	cd "$$(realpath $(EQ_OUT))" && $(EQ_RUN) --config place.yaml

# A copy of the placed netlist with its first and2 made an or2 must fail.
EQ_BROKEN := $(EQ_OUT)/place_broken.v

equiv-place-negative: $(BUILD)/flow/3_place.v $(SYNTH_OUT)/$(TOP).v
	mkdir -p $(EQ_OUT)
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  broken = re.sub(r"sky130_fd_sc_hd__and2_(\d)", r"sky130_fd_sc_hd__or2_\1", text, count=1); \
	  assert broken != text, "no and2 cell to change"; open(sys.argv[2], "w").write(broken)' $< $(EQ_BROKEN)
	$(call equivalence,place_negative,$(EQ_BROKEN))
	if (cd "$$(realpath $(EQ_OUT))" && $(EQ_RUN) --config place_negative.yaml > place_negative.log 2>&1); then \
	  echo "equivalence passed a placed netlist with one gate changed"; exit 1; \
	fi
	grep -h "Verdict: NOT-EQUIVALENT" $(EQ_OUT)/place_negative.log

# Simulator options for the own simulations of RTL and netlists
# $(call sim_top,MODULE) names the testbench top.
sim_top = --top $(1)
SIM_TIMESCALE := --timescale 1ns/1ps
SIM_GATE_FLAGS := $(SIM_TIMESCALE) -DFUNCTIONAL -DUNIT_DELAY= -nospecify
