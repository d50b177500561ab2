# Murphi models of the bank lane and the bank hand-over, run by hand (outside CI)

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
