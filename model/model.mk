# ---------------------------------------------------------------------------
# model.mk   Model checking of the protocol models
# ---------------------------------------------------------------------------

MODEL_DIR      ?= model
MODEL_BUILD    ?= build/model
MODEL_THREADS  ?= 4
MODEL_SECONDS  ?= 300
RUMUR          ?= rumur
MODEL_CC       ?= cc

# ---------------------------------------------------------------------------
# Runs: model, constants changed from the file, depth bound (0: none),
# deadlock check, and for a failing run the error it must report. Failing
# runs use one thread, so that their traces are the shortest and repeatable.
# ---------------------------------------------------------------------------

MODEL_PASS            := messages pairs stream third_run collide full
MODEL_FAIL            := append_rule enable_rule pipeline_append_rule pending_rule

messages_SOURCE       := pri_messages
messages_SET          :=
messages_BOUND        := 0
messages_DEADLOCK     := stuck

pairs_SOURCE          := pri_pipeline
pairs_SET             := LIMIT=1 LIMIT1=1 PARKED=false AGAIN=false CHECK_DRAIN=true
pairs_BOUND           := 0
pairs_DEADLOCK        := stuttering

stream_SOURCE         := pri_pipeline
stream_SET            :=
stream_BOUND          := 0
stream_DEADLOCK       := stuttering

third_run_SOURCE      := pri_pipeline
third_run_SET         := SLOTS=5
third_run_BOUND       := 0
third_run_DEADLOCK    := stuttering

collide_SOURCE        := pri_pipeline
collide_SET           := LIMIT=2 LIMIT1=1 PARKED=false AGAIN=false FAILING=0
collide_BOUND         := 36
collide_DEADLOCK      := stuttering

full_SOURCE           := pri_pipeline
full_SET              := PAGES=3 LIMIT=3 LIMIT1=0 PARKED=false AGAIN=false
full_BOUND            := 0
full_DEADLOCK         := stuttering

append_rule_SOURCE    := pri_messages
append_rule_SET       := APPEND_RULE=0
append_rule_BOUND     := 0
append_rule_DEADLOCK  := stuck
append_rule_EXPECT    := fault appended to a run whose index was reused
append_rule_THREADS   := 1

enable_rule_SOURCE    := pri_messages
enable_rule_SET       := ENABLE_RULE=0
enable_rule_BOUND     := 0
enable_rule_DEADLOCK  := stuck
enable_rule_EXPECT    := PRG index reused while a holder remains
enable_rule_THREADS   := 1

pipeline_append_rule_SOURCE   := pri_pipeline
pipeline_append_rule_SET      := APPEND_RULE=0
pipeline_append_rule_BOUND    := 0
pipeline_append_rule_DEADLOCK := stuttering
pipeline_append_rule_EXPECT   := descriptor appended to a run of another group
pipeline_append_rule_THREADS  := 1

pending_rule_SOURCE   := pri_pipeline
pending_rule_SET      := PAGES=3 LIMIT=3 LIMIT1=0 PARKED=false AGAIN=false FREE_RULE=0
pending_rule_BOUND    := 0
pending_rule_DEADLOCK := stuttering
pending_rule_EXPECT   := deadlock
pending_rule_THREADS  := 1

.PHONY: model model-counterexamples model-install
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODEL_PASS:%=$(MODEL_BUILD)/%.pass)

model-counterexamples: $(MODEL_FAIL:%=$(MODEL_BUILD)/%.fail)

# ---------------------------------------------------------------------------
# Verifier build
# ---------------------------------------------------------------------------

# The checker is the distribution's package rumur, installed with apt-get
# when it is missing, which needs root
model-install:
	@command -v $(RUMUR) > /dev/null || { apt-get update && apt-get install -y rumur; }
	@command -v $(MODEL_CC) > /dev/null || { apt-get update && apt-get install -y gcc; }
	@dpkg-query -W rumur 2> /dev/null || command -v $(RUMUR)

model_name  = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))

# Copy of the model with the run's constants
define model_copy
$(MODEL_BUILD)/$(1).m: $(MODEL_DIR)/$($(1)_SOURCE).m $(MODEL_DIR)/model.mk
	mkdir -p $(MODEL_BUILD)
	sed -e '' $(foreach s,$($(1)_SET),-e 's/^\(  $(call model_name,$(s)) *: *\)[^;]*;/\1$(call model_value,$(s));/') $$< > $$@
	$(foreach s,$($(1)_SET),grep -q '^  $(call model_name,$(s)) *: *$(call model_value,$(s));' $$@ &&) true
endef
$(foreach run,$(MODEL_PASS) $(MODEL_FAIL),$(eval $(call model_copy,$(run))))

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-install
	$(RUMUR) --quiet --threads $(or $($*_THREADS),$(MODEL_THREADS)) --deadlock-detection $($*_DEADLOCK) \
	  $(if $(filter-out 0,$($*_BOUND)),--bound $($*_BOUND)) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# A time-out or a crash fails like a counterexample does
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$*.log | tail -1); \
	if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "$*: pass, $$states states, $$seconds s" | tee $@; \
	else \
	  echo "$*: FAIL (exit $$status after $$seconds s), see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi

# Each rule the models replaced is restored in a copy, which must fail with
# the expected error
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$*.log | tail -1); \
	error=$$(grep -A2 "error trace for" $(MODEL_BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'); \
	if echo "$$error" | grep -q "$($*_EXPECT)"; then \
	  echo "$*: counterexample, $$states states, $$seconds s, $$error" | tee $@; \
	else \
	  echo "$*: FAIL, expected \"$($*_EXPECT)\", see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi
