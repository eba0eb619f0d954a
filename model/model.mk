# ----------------------------------------------------------------------------
# model.mk : Murphi checks of the plane link and aligner
# ----------------------------------------------------------------------------

MODEL_DIR        ?= model
MODEL_BUILD      ?= build/model
MODEL_THREADS    ?= 4
MODEL_SECONDS    ?= 300
MODEL_MEMORY_KB  ?= 8388608
LINK_VARIANT     ?= AS_SPECIFIED
PIPELINE_VARIANT ?= AS_SPECIFIED

RUMUR        ?= rumur
MODEL_CC     ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

# ==========================================================================
# Checks
# ==========================================================================

.PHONY: model model-link-live model-link-safety model-pipeline

model: model-link-live model-link-safety model-pipeline

# two faults, with the check that every state can drain once faults stop
model-link-live: $(MODEL_BUILD)/link_live.log

# three faults, safety properties only
model-link-safety: $(MODEL_BUILD)/link_safety.log

model-pipeline: $(MODEL_BUILD)/pipeline.log

# one run at a time, to keep within the thread limit under make -j
.NOTPARALLEL: model

$(MODEL_BUILD)/link_live.m: $(MODEL_DIR)/link_messages.m | $(MODEL_BUILD)
	sed -e 's/^\(  VARIANT *: \).*;/\1$(LINK_VARIANT);/' $< > $@

$(MODEL_BUILD)/link_safety.m: $(MODEL_DIR)/link_messages.m | $(MODEL_BUILD)
	sed -e 's/^\(  VARIANT *: \).*;/\1$(LINK_VARIANT);/' \
	    -e 's/^\(  FAULT_LIMIT *: \).*;/\13;/' \
	    -e 's/^\(  DRAIN_CHECK *: \).*;/\1false;/' $< > $@

$(MODEL_BUILD)/pipeline.m: $(MODEL_DIR)/align_pipeline.m | $(MODEL_BUILD)
	sed -e 's/^\(  VARIANT *: \).*;/\1$(PIPELINE_VARIANT);/' $< > $@

# The variant is part of the source, so every run regenerates it.
.PHONY: $(MODEL_BUILD)/link_live.m $(MODEL_BUILD)/link_safety.m $(MODEL_BUILD)/pipeline.m

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.run: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run that passes the time limit fails, and the model must be cut down.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.run
	@echo "model check $*"
	@rm -f $@; \
	ulimit -v $(MODEL_MEMORY_KB); \
	start=$$(date +%s); \
	timeout $(MODEL_SECONDS) ./$< > $@.part 2>&1; status=$$?; \
	echo "seconds: $$(( $$(date +%s) - start ))" >> $@.part; \
	awk '/error trace for the error/ { getline; getline; print }' $@.part; \
	grep -E 'cover|error\(s\) found|No error found|states, .* rules fired|seconds:' $@.part; \
	if [ $$status -eq 124 ]; then echo "model check $* ran past $(MODEL_SECONDS) s"; fi; \
	if [ $$status -ne 0 ]; then echo "model check $* failed, trace in $@.part"; exit 1; fi; \
	mv $@.part $@

$(MODEL_BUILD):
	mkdir -p $@
