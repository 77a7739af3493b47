# MODELS BEFORE THE RTL

MODEL_BUILD ?= build/model
MODEL_PYTHON ?= python3
MODEL_CC ?= cc -O2 -mcx16
MODEL_TIMEOUT ?= 300
MODEL_THREADS ?= 4

# Variants that must pass, and contract variants that must fail with the error named.
MODEL_VARIANTS := \
  vp_a vp_b vp_b_ungated vp_a_rw_contract vp_a_clear_contract vp_a_credits_only vp_a_wide vp_a_split \
  vp_a_order_contract \
  up_a up_b up_b_ungated up_a_rw_contract up_a_posted_contract up_a_clear_contract up_a_split \
  up_a_bypass_contract

SINGLE := -e '/-- wide$$/d'
REVISION_A := -e '/-- revision B$$/d'
SPLIT := -e 's/PAIRED_RELEASE: 1;/PAIRED_RELEASE: 0;/' -e '/-- paired$$/d'

vp_a_EDIT := $(SINGLE) $(REVISION_A)
vp_a_EXPECT := No error found
vp_b_EDIT := $(SINGLE) -e 's/REVISION: 0;/REVISION: 1;/'
vp_b_EXPECT := No error found
vp_b_ungated_EDIT := $(SINGLE) -e 's/REVISION: 0;/REVISION: 2;/'
vp_b_ungated_EXPECT := REL_NWD for a predecessor that is no longer owned
vp_a_rw_contract_EDIT := $(SINGLE) $(REVISION_A) -e 's/RW_HOLD: 2;/RW_HOLD: 0;/'
vp_a_rw_contract_EXPECT := row access for a version that was freed
vp_a_clear_contract_EDIT := $(SINGLE) $(REVISION_A) -e 's/CLEAR_CREDITS: 1;/CLEAR_CREDITS: 0;/' -e 's/MAP_CAPACITY: 1;/MAP_CAPACITY: 0;/'
vp_a_clear_contract_EXPECT := No error found
vp_a_credits_only_EDIT := $(SINGLE) $(REVISION_A) -e 's/MAP_CAPACITY: 1;/MAP_CAPACITY: 0;/'
vp_a_credits_only_EXPECT := deadlock
vp_a_wide_EDIT := $(REVISION_A) -e 's/WIDE_SLOTS: 0;/WIDE_SLOTS: 1;/' -e 's/RELEASE_DEPTH: 3;/RELEASE_DEPTH: 4;/'
vp_a_wide_EXPECT := No error found
vp_a_wide_BOUND := --bound 26
vp_a_split_EDIT := $(SINGLE) $(REVISION_A) $(SPLIT)
vp_a_split_EXPECT := No error found
vp_a_order_contract_EDIT := $(SINGLE) $(REVISION_A) -e 's/ROW_ORDER: 1;/ROW_ORDER: 0;/'
vp_a_order_contract_EXPECT := row access for a version that was freed

up_a_EDIT := $(REVISION_A)
up_a_EXPECT := No error found
up_b_EDIT := -e 's/REVISION: 0;/REVISION: 1;/'
up_b_EXPECT := No error found
up_b_ungated_EDIT := -e 's/REVISION: 0;/REVISION: 2;/'
up_b_ungated_EXPECT := REL_NWD for a predecessor that is no longer owned
up_a_rw_contract_EDIT := $(REVISION_A) -e 's/RW_HOLD: 2;/RW_HOLD: 0;/'
up_a_rw_contract_EXPECT := row access for a version that was freed
up_a_posted_contract_EDIT := $(REVISION_A) -e 's/POSTED_HOLD: 1;/POSTED_HOLD: 0;/'
up_a_posted_contract_EXPECT := read renamed to a freed version
up_a_clear_contract_EDIT := $(REVISION_A) -e 's/CLEAR_CREDITS: 1;/CLEAR_CREDITS: 0;/' -e 's/MAP_CAPACITY: 1;/MAP_CAPACITY: 0;/'
up_a_clear_contract_EXPECT := No error found
up_a_split_EDIT := $(REVISION_A) $(SPLIT)
up_a_split_EXPECT := No error found
up_a_bypass_contract_EDIT := $(REVISION_A) -e 's/BYPASS_LOOKUP: 1;/BYPASS_LOOKUP: 0;/'
up_a_bypass_contract_EXPECT := row read returned stale data

.PHONY: model model-murphi model-cycle model-rumur

model: model-murphi model-cycle

model-rumur:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

$(MODEL_BUILD):
	mkdir -p $@

model-murphi: $(foreach variant,$(MODEL_VARIANTS),$(MODEL_BUILD)/$(variant).result)
	cat $^ > $(MODEL_BUILD)/murphi_results.txt
	cat $(MODEL_BUILD)/murphi_results.txt

# The message model wants a state with no enabled rule, the pipeline model a clock that changes nothing.
$(MODEL_BUILD)/vp_%.result: model/version_protocol.m | $(MODEL_BUILD) model-rumur
	$(call run_murphi,vp_$*,stuck)

$(MODEL_BUILD)/up_%.result: model/update_pipeline.m | $(MODEL_BUILD) model-rumur
	$(call run_murphi,up_$*,stuttering)

# A run that ends by time-out, or with an error other than the one expected, fails the target.
define run_murphi
	sed $($(1)_EDIT) $< > $(MODEL_BUILD)/$(1).m
	rumur --quiet --threads $(MODEL_THREADS) --pack-state off --deadlock-detection $(2) $($(1)_BOUND) \
	  $(MODEL_BUILD)/$(1).m -o $(MODEL_BUILD)/$(1).c
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	/usr/bin/time -f '%e' -o $(MODEL_BUILD)/$(1).time timeout $(MODEL_TIMEOUT) \
	  $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "$(1): TIMEOUT after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	grep -q '$($(1)_EXPECT)' $(MODEL_BUILD)/$(1).log || { echo "$(1): expected '$($(1)_EXPECT)'"; exit 1; }; \
	if [ '$($(1)_EXPECT)' = 'No error found' ] && [ $$status -ne 0 ]; then echo "$(1): exit $$status"; exit 1; fi; \
	printf '%-22s %-48s %12s states %8s s\n' $(1) '$($(1)_EXPECT)' \
	  "$$(grep -o '[0-9]* states' $(MODEL_BUILD)/$(1).log | tail -1 | cut -d' ' -f1)" \
	  "$$(tail -1 $(MODEL_BUILD)/$(1).time)" > $@
endef

model-cycle: | $(MODEL_BUILD)
	$(MODEL_PYTHON) model/cycle_model.py --suite --threads $(MODEL_THREADS) > $(MODEL_BUILD)/cycle_results.txt
	head -40 $(MODEL_BUILD)/cycle_results.txt
