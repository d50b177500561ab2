# Murphi models of the bank lane and the bank hand-over (make model), with the
# hand-over model's self-test; both run in CI beside the other checks

MODEL_DIR     := build/model_murphi
MODEL_NAMES   := bank_pipeline handover
MODEL_THREADS := 4

MODEL_SOURCES   := $(MODEL_NAMES:%=$(MODEL_DIR)/%.c)
MODEL_VERIFIERS := $(MODEL_NAMES:%=$(MODEL_DIR)/%.verifier)
MODEL_LOGS      := $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

.PHONY: model
model: $(MODEL_LOGS)

.SECONDARY: $(MODEL_SOURCES) $(MODEL_VERIFIERS)

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on a failed property; keep its log only on a pass
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	./$< > $@.run 2>&1 || { sed -n '/error trace/,$$p' $@.run | head -200; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@
	@echo "$*: $$(grep -E '^[[:space:]]*[0-9]+ states, ' $@ | sed 's/^[[:space:]]*//')"

# Each line moves one constant of the hand-over model and names the property
# that must then fail. The turn's edges, the beat latency and the wait bounds
# are tight, while the base deposit drain has three cycles to spare.
define HANDOVER_VARIANTS
TURN_SWEEP_END 7 6 deposit and sweep never in flight together
TURN_TO_DEP 3 2 deposit beat reaches a bank that deposits do not own
TURN_DEP_END 9 10 burst of other than four decoder grants
BEAT_STAGES 10 11 deposit beat reaches a bank that deposits do not own
DEP_DRAIN 14 10 deposit and sweep never in flight together
ECO_WAIT 9 8 sweep holding a credit waits too long
BASE_START_WAIT 15 14 first read of a frame waits too long
ECO_START_WAIT 20 19 first read of a frame waits too long
endef
export HANDOVER_VARIANTS

.PHONY: model-selftest
model-selftest:
	mkdir -p $(MODEL_DIR)/selftest
	echo "$$HANDOVER_VARIANTS" | while read -r name from to says; do \
	  variant=$(MODEL_DIR)/selftest/$$name; \
	  sed -E "s/^( *$$name +: )$$from;/\1$$to;/" model/handover.m > $$variant.m; \
	  if cmp -s model/handover.m $$variant.m; then echo "model-selftest: no constant $$name = $$from"; exit 1; fi; \
	  rumur --quiet --threads $(MODEL_THREADS) --output $$variant.c $$variant.m; \
	  cc -O2 -mcx16 -o $$variant.verifier $$variant.c -lpthread; \
	  if ./$$variant.verifier > $$variant.log 2>&1; then echo "model-selftest: $$name = $$to passed"; exit 1; fi; \
	  grep -q "$$says" $$variant.log || { echo "model-selftest: $$name = $$to failed otherwise"; exit 1; }; \
	  echo "$$name $$from -> $$to: $$says"; \
	done
