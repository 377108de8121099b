# ==============================================================================
# model.mk               Protocol and reference model targets
# ==============================================================================

MODEL_BUILD   := $(BUILD)/model
MODEL_TIMEOUT := 300
MURPHI_MODELS := pfe_messages pfe_pipeline

.PHONY: model

model: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.log)
	python3 model/pfe_model.py --self-test

# ------------------------------------------------------------------------------
# Murphi models
# ------------------------------------------------------------------------------

# The message model reports a state with no move at all, because its idle
# rule loops in place. The pipeline model checks its own progress instead.
$(MODEL_BUILD)/pfe_messages.c: DEADLOCK := stuck
$(MODEL_BUILD)/pfe_pipeline.c: DEADLOCK := off

$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --deadlock-detection $(DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout $(MODEL_TIMEOUT) $< > $@.part 2>&1 || { tail -40 $@.part; exit 1; }
	grep -q "No error found" $@.part
	mv $@.part $@
	sed -n '/^Status:/,$$p' $@
