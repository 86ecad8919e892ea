# Reference model tests (CI) and the Murphi models (outside CI)

MODEL_BUILD := $(BUILD)/model
RUMUR ?= rumur
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MURPHI_MODELS := page_credit pipeline

.PHONY: model model-test

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# The verifier exits non-zero on an error, and timeout gives 124 when a model
# runs past its limit, so either one fails the target.
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MURPHI_MODELS)))

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	timeout $(MODEL_TIME_LIMIT) $< > $@.part 2>&1 || { tail -n 40 $@.part; exit 1; }
	@grep -q "No error found" $@.part || { tail -n 40 $@.part; exit 1; }
	@mv $@.part $@
	@sed -n '/^Status:/,$$p' $@
