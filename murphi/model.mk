# Murphi models: make model (outside CI)

model_default_goal := $(.DEFAULT_GOAL)

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_TIMEOUT ?= 300
MODEL_DIR ?= murphi
MODEL_BUILD ?= build/murphi

MODEL_RUNS := claim_protocol tag_pipeline_tagger tag_pipeline_claim

.PHONY: model model-tools

model: $(addprefix model-,$(MODEL_RUNS))

model-tools:
	@command -v $(RUMUR) >/dev/null || { apt-get update -q && apt-get install -y -q rumur; } >/dev/null
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# model sources, one per run
$(MODEL_BUILD)/claim_protocol.m: $(MODEL_DIR)/claim_protocol.m | model-tools
	cp $< $@

# The tag pipeline model checks its two halves in separate runs, selected by
# its TAGGER constant.
$(MODEL_BUILD)/tag_pipeline_tagger.m: $(MODEL_DIR)/tag_pipeline.m | model-tools
	sed 's/^  TAGGER: [01];/  TAGGER: 1;/' $< > $@
	grep -q '^  TAGGER: 1;' $@

$(MODEL_BUILD)/tag_pipeline_claim.m: $(MODEL_DIR)/tag_pipeline.m | model-tools
	sed 's/^  TAGGER: [01];/  TAGGER: 0;/' $< > $@
	grep -q '^  TAGGER: 0;' $@

# Build and run on one thread.  The verifier exits non-zero on an error,
# a deadlock, a failed liveness property or a cover never hit; the log must
# also say so in its own words.
model-%: $(MODEL_BUILD)/%.m model-tools
	$(RUMUR) --quiet --threads 1 --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; \
	status=$$?; \
	end=$$(date +%s); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, stopped after $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	grep -A3 'error trace for the error' $(MODEL_BUILD)/$*.log | tail -2; \
	grep 'not hit' $(MODEL_BUILD)/$*.log; \
	states=$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//; s/\.$$//'); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log || [ -z "$$states" ]; then \
	  echo "model $*: FAIL (exit $$status), see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: pass, $$states, wall $$((end - start)) s"

.DEFAULT_GOAL := $(model_default_goal)
