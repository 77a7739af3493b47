SHELL := /bin/bash
CONFIG := signoff/tsu.toml
JOBS ?= 8

.PHONY: all bench mutants coverage function early flow-check ci signoff clean-signoff

all: place

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(JOBS) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage -j $(JOBS) --out build/signoff/coverage

# EARLY CHECKS ON THE PLACED DATABASE
early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(JOBS) --out build/signoff/early

# CONTINUOUS INTEGRATION
ci:
	bash .ci/run

# FULL SIGN-OFF
# From the RTL to GDS, then signoff's own run in both modes and our own scripts.
# The run writes its figures to runs/signoff.csv. Both verdicts are kept
# even when the first fails.
signoff: final
	signoff run $(CONFIG) --record -j $(JOBS) --out build/signoff/tsu; status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

include model/model.mk
include checks/checks.mk
include flow/flow.mk
include flow/eco_b.mk
