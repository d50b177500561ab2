# ECO revision: synthesis of its RTL and equivalence of its routed netlist
# Included by flow/eco.mk, which sets ECO_OUT.

ECO_SYNTH_OUT := $(ECO_OUT)/synth
ECO_EQ_OUT := $(ECO_OUT)/eq
ECO_RTL = $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")

.PHONY: synth-eco equiv-eco equiv-eco-negative

# Synthesis with the base's script and constraints, redone when the content of its inputs changes
$(ECO_SYNTH_OUT)/inputs.sha256: eco-rtl $(KIT_VIEWS) FORCE
	mkdir -p $(@D)
	sha256sum $(ECO_RTL) constraints/func.sdc tools/synth.tcl $(KIT_VIEWS) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_OUT)/$(TOP).v: $(ECO_SYNTH_OUT)/inputs.sha256
	rm -rf $@ $(ECO_SYNTH_OUT)/stages
	THREADS=$(THREADS) $(SYNTH_RUN) tools/synth.tcl $(ECO_SYNTH_OUT) $(KIT) constraints/func.sdc $(ECO_RTL) \
	  > $(ECO_SYNTH_OUT)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_OUT)/synth.log; exit 1; }

synth-eco: $(ECO_SYNTH_OUT)/$(TOP).v

# The patch's cone mapped onto the spare pool's gate types
$(ECO_OUT)/cone_mapped.v: $(ECO_OUT)/cone.v $(ECO_OUT)/spare_types.txt tools/spare_map.tcl
	$(SYNTH_RUN) tools/spare_map.tcl $(ECO_OUT)/cone.v $@ $$(cat $(ECO_OUT)/spare_types.txt) \
	  > $(ECO_LOGS)/spare_map.log 2>&1 || { tail -20 $(ECO_LOGS)/spare_map.log; exit 1; }

# Equivalence of the routed ECO netlist with the ECO RTL, the ECO synthesis giving the hints
# $(1): job name, $(2): netlist
eco_equivalence = $(let SYNTH_OUT EQ_OUT RTL,$(ECO_SYNTH_OUT) $(ECO_EQ_OUT) $(ECO_RTL),$(call equivalence,$(1),$(2)))

equiv-eco: $(ECO_OUT)/6_final.v $(ECO_SYNTH_OUT)/$(TOP).v
	$(call eco_equivalence,eco,$<)
	cd "$$(realpath $(ECO_EQ_OUT))" && $(EQ_RUN) --config eco.yaml > eco.log 2>&1 || { tail -5 eco.log; exit 1; }
	grep -h "Verdict" $(ECO_EQ_OUT)/eco.log

# The base's routed netlist must fail against the ECO RTL.
equiv-eco-negative: $(ECO_SYNTH_OUT)/$(TOP).v
	test -f $(FLOW_OUT)/6_final.v
	$(call eco_equivalence,eco_negative,$(FLOW_OUT)/6_final.v)
	if (cd "$$(realpath $(ECO_EQ_OUT))" && $(EQ_RUN) --config eco_negative.yaml > eco_negative.log 2>&1); then \
	  echo "equivalence passed the base netlist against the ECO RTL"; exit 1; \
	fi
	grep -h "Verdict: NOT-EQUIVALENT" $(ECO_EQ_OUT)/eco_negative.log
