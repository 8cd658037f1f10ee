# -----------------------------------------------------------------------------
# model.mk : release protocol model checks (outside CI)
# -----------------------------------------------------------------------------

MODEL_SOURCE  ?= model/murphi
MODEL_DIR     := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300
MODEL_NAMES   := release_messages release_pipeline
MODEL_BINS    := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
MODEL_LOGS    := $(addsuffix .log,$(MODEL_BINS))

model: $(MODEL_LOGS)

$(MODEL_DIR)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BINS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	gcc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A verifier still running at the limit is stopped and counts as a failure
$(MODEL_LOGS): $(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	status=0; timeout $(MODEL_LIMIT) $< > $@.run 2>&1 || status=$$?; \
	grep -A2 "error trace for" $@.run; grep -E "No error found|states, .* rules fired" $@.run; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  echo "$*: FAIL (exit $$status, log $@.run)"; exit 1; \
	fi
	mv $@.run $@
