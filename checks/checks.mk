CHECKS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

CHECKS_RESULTS ?= build/flow/results/asap7/tsu/base
CHECKS_REPORTS ?= $(subst /results/,/reports/,$(CHECKS_RESULTS))
CHECKS_OUT ?= build/checks
CHECKS_THREADS ?= 4

CHECKS_NETLIST ?= $(CHECKS_RESULTS)/6_final.v
CHECKS_ODB ?= $(CHECKS_RESULTS)/6_final.odb
CHECKS_SDC ?= $(CHECKS_RESULTS)/6_final.sdc
CHECKS_SPEF ?= $(CHECKS_RESULTS)/6_final.spef
# Used only when there is no SPEF
CHECKS_ESTIMATE ?= global_routing
CHECKS_FLOORPLAN_ODB ?= $(CHECKS_RESULTS)/2_floorplan.odb
CHECKS_FLOORPLAN_REPORT ?= $(CHECKS_REPORTS)/floorplan_outline.txt

CHECKS = scan_shift xprop clock_tree clock_slew slvt_share utilization pdn_rails pdn_drc
CHECKS_OPENROAD = openroad -exit -no_init -no_splash -threads $(CHECKS_THREADS)

.PHONY: own-checks $(addprefix check-,$(CHECKS)) check-xprop-synth check-assertions

# ALL OWN CHECKS
# Every check runs even after another has failed, and the target fails if any of them did.
own-checks:
	@$(MAKE) --no-print-directory -k -f $(CHECKS_MAKEFILE) $(addprefix check-,$(CHECKS)); \
	status=$$?; \
	echo "Own checks on $(CHECKS_RESULTS):"; \
	for check in $(CHECKS); do \
	  cat $(CHECKS_OUT)/$$check.txt 2>/dev/null || echo "CHECK $$check FAIL no result"; \
	done; \
	exit $$status

# SIMULATIONS OF THE FINAL NETLIST
check-scan_shift:
	$(CHECKS_DIR)/run.sh scan_shift $(CHECKS_OUT) 1500 \
	  python3 $(CHECKS_DIR)/scan_shift.py --netlist $(CHECKS_NETLIST) --out $(CHECKS_OUT) --seconds 600

check-xprop:
	$(CHECKS_DIR)/run.sh xprop $(CHECKS_OUT) 1500 \
	  python3 $(CHECKS_DIR)/xprop.py --netlist $(CHECKS_NETLIST) --out $(CHECKS_OUT) --seconds 600

# The synthesized netlist carries Yosys attributes, which the netlist reader does not take, so this check runs
# on a copy without them.
CHECKS_SYNTH_NETLIST ?= $(CHECKS_RESULTS)/1_2_yosys.v

check-xprop-synth:
	mkdir -p $(CHECKS_OUT)
	sed -E 's/\(\*([^*]|\*[^)])*\*\)//g' $(CHECKS_SYNTH_NETLIST) > $(CHECKS_OUT)/1_2_yosys_plain.v
	$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-xprop CHECKS_NETLIST=$(CHECKS_OUT)/1_2_yosys_plain.v

# RTL ASSERTIONS
# Sign-off builds its bench without --assert, so the RTL's immediate assertions are evaluated only here.
# CHECKS_RTL runs the check on a copy of rtl/.
CHECKS_RTL ?=

check-assertions:
	$(CHECKS_DIR)/run.sh assertions $(CHECKS_OUT) 3600 \
	  python3 $(CHECKS_DIR)/assertions.py --out $(CHECKS_OUT) --jobs $(CHECKS_THREADS) $(if $(CHECKS_RTL),--rtl $(CHECKS_RTL))

# ROUTED DATABASE
check-clock_tree:
	CHECKS_ODB=$(CHECKS_ODB) CHECKS_SDC=$(CHECKS_SDC) CHECKS_SPEF=$(CHECKS_SPEF) CHECKS_ESTIMATE=$(CHECKS_ESTIMATE) \
	CHECKS_OUT=$(CHECKS_OUT) CHECKS_THREADS=$(CHECKS_THREADS) CHECKS_DIR=$(CHECKS_DIR) \
	  $(CHECKS_DIR)/run.sh clock_tree $(CHECKS_OUT) 2000 $(CHECKS_DIR)/clock_tree.sh

check-clock_slew:
	CHECKS_ODB=$(CHECKS_ODB) CHECKS_SDC=$(CHECKS_SDC) CHECKS_SPEF=$(CHECKS_SPEF) CHECKS_ESTIMATE=$(CHECKS_ESTIMATE) \
	CHECKS_OUT=$(CHECKS_OUT) \
	  $(CHECKS_DIR)/run.sh clock_slew $(CHECKS_OUT) 1200 $(CHECKS_OPENROAD) $(CHECKS_DIR)/clock_slew.tcl

check-slvt_share:
	CHECKS_ODB=$(CHECKS_ODB) CHECKS_OUT=$(CHECKS_OUT) \
	  $(CHECKS_DIR)/run.sh slvt_share $(CHECKS_OUT) 600 $(CHECKS_OPENROAD) $(CHECKS_DIR)/slvt_share.tcl

check-utilization:
	CHECKS_FLOORPLAN_ODB=$(CHECKS_FLOORPLAN_ODB) CHECKS_FLOORPLAN_REPORT=$(CHECKS_FLOORPLAN_REPORT) \
	CHECKS_FINAL_ODB=$(CHECKS_ODB) CHECKS_OUT=$(CHECKS_OUT) \
	  $(CHECKS_DIR)/run.sh utilization $(CHECKS_OUT) 600 $(CHECKS_OPENROAD) $(CHECKS_DIR)/utilization.tcl

# SUPPLY RAILS
# Every followpin rail within reach of a grid connection (flow/pdn_repair.py in check mode, on the final
# database), and the kit's DRC deck on clips around the repair's joins and stitches, before and after it.
check-pdn_rails:
	@mkdir -p $(CHECKS_OUT)
	TSU_PDN_CHECK=1 TSU_PDN_IN=$(CHECKS_ODB) TSU_PDN_OUT=/dev/null TSU_PDN_REPORT=$(CHECKS_OUT)/pdn_rails_report.txt \
	  $(CHECKS_DIR)/run.sh pdn_rails $(CHECKS_OUT) 900 sh -c 'openroad -python -exit flow/pdn_repair.py; \
	  status=$$?; summary=$$(tail -1 $(CHECKS_OUT)/pdn_rails_report.txt 2>/dev/null); \
	  if [ $$status -eq 0 ] && [ -n "$$summary" ]; then echo "CHECK pdn_rails PASS $$summary"; \
	  else echo "CHECK pdn_rails FAIL $${summary:-no report}"; fi > $(CHECKS_OUT)/pdn_rails.txt; exit $$status'

check-pdn_drc:
	CHECKS_RESULTS=$(CHECKS_RESULTS) CHECKS_REPORTS=$(CHECKS_REPORTS) CHECKS_OUT=$(CHECKS_OUT) CHECKS_DIR=$(CHECKS_DIR) \
	  $(CHECKS_DIR)/run.sh pdn_drc $(CHECKS_OUT) 1800 $(CHECKS_DIR)/pdn_drc.sh

