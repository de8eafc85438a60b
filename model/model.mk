# ----------------------------------------------------------------------------
# model.mk : protocol model checks for make model
# ----------------------------------------------------------------------------

# ============================================================================
# Settings
# ============================================================================
MODEL_DIR     := build/model
MODELS        := context_protocol slice_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

RUMUR         := rumur
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CC      := cc
MODEL_CFLAGS  := -O2 -mcx16 -pthread

# Each entry turns the listed switches of one model off and must fail.
MODEL_FAULTS  := context_protocol:ORDERED_COMMANDS \
                 context_protocol:WALK_AFTER_END \
                 context_protocol:RECORD_PER_TYPE \
                 context_protocol:BUILD_BEFORE_WALK \
                 context_protocol:RECHECK_AT_START \
                 slice_pipeline:WRITE_IN_S3 \
                 slice_pipeline:NET_PROGRESS \
                 slice_pipeline:HOLD_LAST_PAGE \
                 slice_pipeline:WALK_AFTER_END+STOP_AT_OPEN_PAGE \
                 slice_pipeline:ORDERED_COMMANDS

.PHONY: model model-counterexamples
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

# ============================================================================
# Checks
# ============================================================================
model: $(MODELS:%=$(MODEL_DIR)/%.result)
	@cat $^

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: model/%.m model/model.mk | $(MODEL_DIR)
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# A run that finds an error, or does not finish in time, fails the target.
$(MODEL_DIR)/%.result: $(MODEL_DIR)/%.verifier
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then echo "$*: no result within $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  grep -A3 "error trace for" $(MODEL_DIR)/$*.log; echo "$*: FAIL, see $(MODEL_DIR)/$*.log"; exit 1; \
	fi; \
	states=$$(grep -E "^[[:space:]]*[0-9]+ states," $(MODEL_DIR)/$*.log | tail -1 | awk '{print $$1}'); \
	echo "$*: PASS, $$states states, $$seconds s" > $@

# ============================================================================
# Counterexamples of the earlier rules
# ============================================================================
model-counterexamples: | $(MODEL_DIR)
	@for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; switches=$${fault#*:}; variant=$(MODEL_DIR)/$$name-$$switches; \
	  cp model/$$name.m $$variant.m; \
	  for switch in $$(echo $$switches | tr + ' '); do \
	    sed -i "s/^\(  $$switch *:\) *true;/\1 false;/" $$variant.m; \
	    grep -q "^  $$switch *: *false;" $$variant.m || { echo "$$name has no switch $$switch"; exit 1; }; \
	  done; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$variant.c $$variant.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$variant.verifier $$variant.c || exit 1; \
	  timeout $(MODEL_SECONDS) ./$$variant.verifier > $$variant.log 2>&1; \
	  if ! grep -q "error trace for" $$variant.log; then echo "$$fault: no counterexample"; exit 1; fi; \
	  { grep -A2 "error trace for" $$variant.log | tail -1; grep -E "^Rule" $$variant.log; } > $$variant.trace; \
	  echo "$$fault: $$(head -1 $$variant.trace | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: //')"; \
	done
