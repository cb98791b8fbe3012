# Model checking

BUILD ?= build
MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 2
MODEL_SECONDS := 300

.PHONY: model model-ordering model-bank_pipeline

model: model-ordering model-bank_pipeline
	@echo "model: both models pass"

# Run the models one after the other, each on its own two threads
model-bank_pipeline: model-ordering

model-ordering model-bank_pipeline: model-%: model/%.m
	@mkdir -p $(MODEL_BUILD)
	@echo "model $*: generating the verifier"
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	cc -std=gnu11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model $*: checking, limit $(MODEL_SECONDS) s, log in $(MODEL_BUILD)/$*.log"
	@status=0; timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, did not finish in $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  grep -A 3 "error trace for" $(MODEL_BUILD)/$*.log; echo "model $*: FAIL, exit status $$status"; exit 1; fi; \
	echo "model $*: pass,$$(grep 'states,' $(MODEL_BUILD)/$*.log | tail -n 1)"
