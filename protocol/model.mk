# Protocol model checks

MODEL_DIR := build/model
MODEL_NAMES := handshake mop_pipeline arrive
MODEL_FAULTS := BROKEN_RELEASE SHORT_RING EARLY_STORE SWAP_SKIPS_LOADS \
	SWAP_SKIPS_STORES NO_PENDING_CHECK SINGLE_RELEASE
handshake_FAULTS := $(MODEL_FAULTS)
mop_pipeline_FAULTS := $(MODEL_FAULTS)
arrive_FAULTS := LOAD_PASSES_ARRIVE COUNT_FROM_START
MODEL_VARIANTS := $(foreach name,$(MODEL_NAMES),$(patsubst %,$(name)-%,$($(name)_FAULTS)))
MODEL_BINARIES := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES) $(MODEL_VARIANTS))
MODEL_TIMEOUT := 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

# The handshake model stops in a deadlock. The pipeline and arrival models
# always have a clock rule, so there a deadlock is a state that every cycle
# leaves unchanged.
handshake_DEADLOCK := stuck
mop_pipeline_DEADLOCK := stuttering
arrive_DEADLOCK := stuttering

.PHONY: model model-broken
.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c

# Run the models as written and expect every property to hold
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%)
	@for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$$name.log; then \
	    echo "model: FAIL $$name (exit $$status, see $(MODEL_DIR)/$$name.log)"; \
	    exit 1; \
	  fi; \
	  explored=$$(grep 'rules fired' $(MODEL_DIR)/$$name.log | sed 's/^[[:space:]]*//'); \
	  echo "model: pass $$name, $$explored"; \
	done

# Run each model with one fault switched on and expect the checker to find it
model-broken: $(MODEL_VARIANTS:%=$(MODEL_DIR)/%)
	@for name in $(MODEL_VARIANTS); do \
	  echo "model: checking $$name"; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q 'error(s) found' $(MODEL_DIR)/$$name.log; then \
	    echo "model: FAIL $$name was not caught (exit $$status, see $(MODEL_DIR)/$$name.log)"; \
	    exit 1; \
	  fi; \
	  found=$$(grep -A2 -E 'error trace for the error|violated' $(MODEL_DIR)/$$name.log \
	    | grep -v -E 'error trace|^$$' | head -1 | sed 's/^[[:space:]]*//'); \
	  echo "model: caught $$name: $$found"; \
	done

# Copy the models, and switch one fault on in each broken variant
$(MODEL_DIR)/%.m: protocol/%.m
	@mkdir -p $(@D)
	cp $< $@

define model_variant
$(MODEL_DIR)/$(1)-$(2).m: protocol/$(1).m
	@mkdir -p $$(@D)
	sed 's/^\(  $(2)\) : false;/\1 : true;/' $$< > $$@
	grep -q '^  $(2) : true;' $$@
endef
$(foreach name,$(MODEL_NAMES),\
  $(foreach fault,$($(name)_FAULTS),$(eval $(call model_variant,$(name),$(fault)))))

# Translate to C and compile the verifier
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	@echo "model: translating $*"
	$(RUMUR) --quiet --threads 2 \
	  --deadlock-detection $($(firstword $(subst -, ,$*))_DEADLOCK) \
	  --output $@ $<

$(MODEL_BINARIES): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	@echo "model: compiling $*"
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
