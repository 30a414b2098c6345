# =============================================================================
# model.mk            Model checking of the protocol and pipeline models
# =============================================================================

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODELS        := scu_messages scu_pipeline

.PHONY: model $(addprefix model-,$(MODELS))

model: $(addprefix model-,$(MODELS))

# The verifier is Debian's package, installed on first use
$(addprefix model-,$(MODELS)): | rumur-installed

.PHONY: rumur-installed
rumur-installed:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

# A verifier that is missing, crashes, times out or reports anything but a
# clean pass fails the target. The verifier is built with -O3, which inlines
# its state accessors and nearly halves the run time against -O2.
$(addprefix model-,$(MODELS)): model-%: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --pack-state off \
	  --output $(MODEL_BUILD)/$*.c $<
	cc -O3 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || \
	  { tail -n 40 $(MODEL_BUILD)/$*.log; echo "$*: check failed"; exit 1; }
	@grep -q "No error found" $(MODEL_BUILD)/$*.log || \
	  { tail -n 40 $(MODEL_BUILD)/$*.log; echo "$*: no clean pass"; exit 1; }
	@grep "states, .* rules fired" $(MODEL_BUILD)/$*.log
