# Murphi models of the bank: `make model` runs them clean, `make model-fault` seeds faults

MODEL_DIR := model/murphi
MODEL_BUILD := $(BUILD)/model
MODEL_TIMEOUT := 300
MODEL_CC := gcc
MODEL_CFLAGS := -O2 -mcx16

# The message model ends in a state with no rule enabled, so its deadlock
# check is left to the liveness property. The pipeline model restarts when
# drained, so any state it cannot leave is a stuttering deadlock.
MODEL_DEADLOCK_kvf_messages := off
MODEL_DEADLOCK_kvf_bank_pipe := stuttering

# States are kept unpacked, which trades memory (under 400 MB) for about a
# fifth of the run time.

# Clean runs. A run other than a model's own name is a configuration of
# that model, made by editing its constants in a copy.
MODEL_RUNS := kvf_messages kvf_bank_pipe kvf_bank_pipe_dereg
MODEL_SOURCE_kvf_bank_pipe_dereg := kvf_bank_pipe
MODEL_EDIT_kvf_bank_pipe_dereg := s/^  LOOKUPS : 4;/  LOOKUPS : 3;/; s/^  OTHER : true;/  OTHER : false;/; s/^  DEREG : false;/  DEREG : true;/

# Each seeded fault must stop its run with this message
MODEL_EXPECT_kvf_messages-1 := miss on a tag whose fill is still outstanding
MODEL_EXPECT_kvf_messages-2 := deregistered key returned an address
MODEL_EXPECT_kvf_bank_pipe-1 := second miss for a page whose register has room
MODEL_EXPECT_kvf_bank_pipe-2 := replay read a slot before its lookup was written
MODEL_EXPECT_kvf_bank_pipe-3 := deadlock
MODEL_EXPECT_kvf_bank_pipe-4 := queue results out of order
MODEL_EXPECT_kvf_bank_pipe-5 := replay took the fill of another page
MODEL_EXPECT_kvf_bank_pipe-6 := release read a slot without its result
MODEL_EXPECT_kvf_bank_pipe_dereg-7 := deregistered key returned an address
MODEL_FAULTS := kvf_messages-1 kvf_messages-2 \
	kvf_bank_pipe-1 kvf_bank_pipe-2 kvf_bank_pipe-3 kvf_bank_pipe-4 \
	kvf_bank_pipe-5 kvf_bank_pipe-6 kvf_bank_pipe_dereg-7

# usage: $(call model_run,run name,model name,source,expected message or empty)
define model_run
@command -v rumur >/dev/null || { echo "model: rumur not found, install the Debian package rumur"; exit 1; }
rumur --quiet --threads 1 --pack-state off --deadlock-detection $(MODEL_DEADLOCK_$(2)) --output $(MODEL_BUILD)/$(1).c $(3)
$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
@log=$(MODEL_BUILD)/$(1).log; rc=0; start=$$(date +%s); \
timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $$log 2>&1 || rc=$$?; \
seconds=$$(( $$(date +%s) - start )); \
states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$log || echo 'no state count'); \
if [ $$rc = 124 ]; then echo "model: $(1) timed out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
if [ -z '$(4)' ]; then \
  if [ $$rc != 0 ] || ! grep -q 'No error found' $$log; then \
    echo "model: $(1) FAILED (exit $$rc, $$states), see $$log"; \
    grep -A2 'error trace for\|violated' $$log | head -4; exit 1; \
  fi; \
  echo "model: $(1) passed, $$states, $$seconds s"; \
else \
  if [ $$rc = 0 ] || ! grep -qF '$(4)' $$log; then \
    echo "model: $(1) did not stop with its seeded message (exit $$rc), see $$log"; exit 1; \
  fi; \
  echo "model: $(1) failed as seeded, $$states, $$seconds s"; grep -m1 -F '$(4)' $$log; \
fi
endef

.PHONY: model model-fault

model: $(addprefix model-run-,$(MODEL_RUNS))

model_source = $(or $(MODEL_SOURCE_$(1)),$(1))
model_edits = $(MODEL_EDIT_$(1))$(if $(and $(MODEL_EDIT_$(1)),$(2)),; )$(2)

# usage: $(call model_copy,run name,extra sed edit,copy); the copy must differ
# from the model in exactly one line per edit
define model_copy
@mkdir -p $(MODEL_BUILD)
sed '$(call model_edits,$(1),$(2))' $(MODEL_DIR)/$(call model_source,$(1)).m > $(3)
@edits=$$(printf '%s' '$(call model_edits,$(1),$(2))' | grep -o 's/\^' | wc -l); \
changed=$$(diff $(MODEL_DIR)/$(call model_source,$(1)).m $(3) | grep -c '^>' || true); \
[ $$edits = $$changed ] || { echo "model: $$edits edits for $(3) changed $$changed lines"; exit 1; }
endef

model-run-%:
	$(call model_copy,$*,,$(MODEL_BUILD)/$*.m)
	$(call model_run,$*,$(call model_source,$*),$(MODEL_BUILD)/$*.m,)

model-fault: $(addprefix model-fault-,$(MODEL_FAULTS))

# The fault number replaces FAULT in a copy of the run's model.
fault_run = $(firstword $(subst -, ,$(1)))
fault_number = $(lastword $(subst -, ,$(1)))

model-fault-%:
	$(call model_copy,$(call fault_run,$*),s/^  FAULT : 0;/  FAULT : $(call fault_number,$*);/,$(MODEL_BUILD)/$*.m)
	$(call model_run,$*,$(call model_source,$(call fault_run,$*)),$(MODEL_BUILD)/$*.m,$(MODEL_EXPECT_$*))
