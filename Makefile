SHELL := /bin/bash
CONFIG := signoff/tsu.toml
JOBS ?= 8

.PHONY: all bench mutants coverage function early flow-check ci signoff signoff-b clean-signoff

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
# From the RTL to GDS, then signoff's own run in both modes and our own scripts, for revision A and then for
# revision B, which its ECO stage builds from revision A's final database (flow/eco_b.mk), with its log in
# build/eco_b.log (its last lines are printed when it fails). Revision B's synthesis reads nothing of revision
# A's flow, so it runs beside revision A's flow from the start (log build/revb_synth.log); the ECO stage finds it
# built. Revision B's ECO stage runs after revision A's sign-off and own checks, not beside them: in signoff-14
# its window route (22.4 GB) beside revision A's sign-off run (two processes of about 9.5 GB each, and the
# DRC and routing tiles) brought the machine down to 2 GB free, and the memory watchdog stopped it.
# Each run writes its figures to runs/signoff.csv.
# Every verdict is kept even when an earlier one fails; revision B is signed off only if its ECO stage built it.
REVB_CHECKS = CHECKS_RESULTS=$(REVB_RESULTS) CHECKS_OUT=build/checks/revb \
	CHECKS_FLOORPLAN_ODB=$(TSU_RESULTS)/2_floorplan.odb CHECKS_FLOORPLAN_REPORT=$(TSU_REPORTS)/floorplan_outline.txt \
	CHECKS_SYNTH_NETLIST=$(REVB_SYNTH)

signoff:
	mkdir -p build; rm -f build/revb_synth.status; \
	( $(MAKE) --no-print-directory revb-synth > build/revb_synth.log 2>&1; echo $$? > build/revb_synth.status ) & synth_b=$$!; \
	$(MAKE) --no-print-directory final; status=$$?; wait $$synth_b; \
	if [ $$status != 0 ]; then echo "revision A: the flow failed, so neither revision is signed off"; exit $$status; fi; \
	signoff run $(CONFIG) --record -j $(JOBS) --out build/signoff/tsu; status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	if $(MAKE) --no-print-directory eco-b > build/eco_b.log 2>&1; then \
	  echo "revision B: ECO stage built (log build/eco_b.log)"; \
	  signoff run signoff/tsu_revb.toml --record -j $(JOBS) --out build/signoff/revb || status=1; \
	  $(MAKE) --no-print-directory own-checks $(REVB_CHECKS) || status=1; \
	else \
	  tail -n 40 build/eco_b.log; \
	  echo "revision B: its ECO stage failed (log build/eco_b.log), so it is not signed off"; status=1; \
	fi; \
	exit $$status

# Revision B alone, on the revision A database that the build folder holds.
signoff-b: eco-b
	signoff run signoff/tsu_revb.toml --record -j $(JOBS) --out build/signoff/revb; status=$$?; \
	$(MAKE) --no-print-directory own-checks $(REVB_CHECKS) || status=1; \
	exit $$status

include model/model.mk
include checks/checks.mk
include flow/flow.mk
include flow/eco_b.mk
