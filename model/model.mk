# PROTOCOL MODELS

MODEL_BUILD := build/model
MODEL_SECONDS := 300
MODEL_CC := cc -std=c11 -O2 -mcx16

# name, source, deadlock detection
define run_model
	rumur --deadlock-detection $(3) --output $(MODEL_BUILD)/$(1).c $(2)
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "checking $(1)"
	@timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 \
	  || { grep -v "states explored in" $(MODEL_BUILD)/$(1).log | tail -60; echo "MODEL FAIL $(1) (exit $$?)"; exit 1; }
	@grep -q "No error found" $(MODEL_BUILD)/$(1).log || { echo "MODEL FAIL $(1)"; exit 1; }
	@grep "states, .* rules fired" $(MODEL_BUILD)/$(1).log
endef

# The second configuration of each model is its source with other sizes.
# The pipeline's wrap run has no write-through, so its write covers go.
.PHONY: model
model:
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  LINE_COUNT: 2;.*/  LINE_COUNT: 1;/' -e 's/^  CTX_COUNT: 1;.*/  CTX_COUNT: 2;/' \
	  model/rmac_messages.m > $(MODEL_BUILD)/rmac_messages_contexts.m
	sed -e 's/^  FLUSH_LIMIT: 1;.*/  FLUSH_LIMIT: 2;/' -e 's/^  WRITE_LIMIT: 1;.*/  WRITE_LIMIT: 0;/' \
	  -e '/^cover "merge write/,/;$$/d' -e '/^cover "lookup of a line accepted while/,/;$$/d' \
	  model/rmac_pipeline.m > $(MODEL_BUILD)/rmac_pipeline_wrap.m
	$(call run_model,rmac_messages,model/rmac_messages.m,stuck)
	$(call run_model,rmac_messages_contexts,$(MODEL_BUILD)/rmac_messages_contexts.m,stuck)
	$(call run_model,rmac_pipeline,model/rmac_pipeline.m,stuttering)
	$(call run_model,rmac_pipeline_wrap,$(MODEL_BUILD)/rmac_pipeline_wrap.m,stuttering)
	@echo "MODEL PASS"
