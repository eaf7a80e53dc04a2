# ------------------------------------------------------------------------------
#  model.mk : protocol models and the line-rate cycle model
# ------------------------------------------------------------------------------

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300

BUILD     ?= build
MODEL_DIR := $(BUILD)/model
MODELS    := fcrx_messages fcrx_pipeline

# ------------------------------------------------------------------------------
#  Verifiers
# ------------------------------------------------------------------------------

.PHONY: model model-tool $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }

$(MODEL_DIR)/%.c: model/%.m | model-tool
	@mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

.SECONDARY: $(addprefix $(MODEL_DIR)/,$(addsuffix .c,$(MODELS)))

# Generated C from rumur, so no host tuning flags
$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# A run that errs, leaves a cover unhit or passes the limit fails
$(addprefix model-,$(MODELS)): model-%: $(MODEL_DIR)/% | model-tool
	@echo "model: $* (limit $(MODEL_LIMIT) s)"
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -E 'states, .* rules fired' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*/model: $*: /'; \
	echo "model: $*: $$((end - start)) s, log in $(MODEL_DIR)/$*.log"; \
	if [ $$status -eq 124 ]; then echo "model: $*: FAIL, past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model: $*: FAIL"; grep -E -A3 'error trace|not hit' $(MODEL_DIR)/$*.log; exit 1; fi; \
	echo "model: $*: PASS"

# ------------------------------------------------------------------------------
#  Line-rate cycle model
# ------------------------------------------------------------------------------

PYTHON          ?= python3
LINE_RATE_FLAGS ?=

LINE_RATE_LAGS  ?= 0-542

.PHONY: line-rate line-rate-sweep

line-rate:
	@mkdir -p $(MODEL_DIR)
	$(PYTHON) model/line_rate.py --jobs $(MODEL_THREADS) $(LINE_RATE_FLAGS) --output $(MODEL_DIR)/line_rate.txt

# Fails when the rule of release 1.5 misses line rate or passes 66 pages
line-rate-sweep:
	@mkdir -p $(MODEL_DIR)
	$(PYTHON) model/line_rate.py --jobs $(MODEL_THREADS) --sweep-lags $(LINE_RATE_LAGS) $(LINE_RATE_FLAGS) --output $(MODEL_DIR)/line_rate_sweep.txt
