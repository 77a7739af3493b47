REVB_WORK ?= build/revb
REVB_RTL = $(REVB_WORK)/rtl
REVB_DESIGN_JSON = $(REVB_WORK)/tsu_revb.json
REVB_SYNTH_WORK = $(REVB_WORK)/synth
REVB_SYNTH = $(REVB_SYNTH_WORK)/results/asap7/tsu/base/1_2_yosys.v
REVB_RESULTS = $(TSU_WORK)/results/asap7/tsu/revb
REVB_LOGS = $(TSU_WORK)/logs/asap7/tsu/revb
REVB_REPORTS = $(TSU_WORK)/reports/asap7/tsu/revb

# Revision A's signed-off database is the start: its wires are the ones that sign-off passed, and the
# [frozen] check of revision B compares against it. Another database of the same netlist (the globally
# routed one, say) can stand in with REVB_START_ODB and REVB_START_SDC.
REVB_START_ODB ?= $(TSU_RESULTS)/6_final.odb
REVB_START_SDC ?= $(TSU_RESULTS)/6_final.sdc
REVB_START_NETLIST = $(REVB_WORK)/eco/start.v

.PHONY: revb-rtl revb-synth eco-b revb-bench

# PATCHED RTL
# A fresh copy of rtl/ takes the patch, so rtl/ itself stays revision A.
revb-rtl: $(REVB_DESIGN_JSON)

$(REVB_WORK)/rtl.stamp: eco/revb.patch $(TSU_RTL)
	rm -rf $(REVB_RTL)
	mkdir -p $(REVB_WORK)
	cp -r rtl $(REVB_RTL)
	patch -p1 -d $(REVB_WORK) --no-backup-if-mismatch < eco/revb.patch
	touch $@

# Revision B's design is revision A's with the patched copy as its RTL, the bench built for the
# revision and the case files made with revision B's release rule.
$(REVB_DESIGN_JSON): $(REVB_WORK)/rtl.stamp design.json
	jq --arg rtl $(REVB_RTL)/ '.files |= map(sub("^rtl/"; $$rtl)) | .bench.defines = ["TSU_REVISION_B"] | .bench.data |= map(sub("^tests/cases/"; "tests/cases/revb/"))' \
		design.json > $@

revb-bench: $(REVB_DESIGN_JSON)
	signoff run signoff/tsu_revb.toml --only lock,design,bench -j $(JOBS) --out build/signoff/revb_bench

# SYNTHESIS
# The synthesis script and settings are revision A's, in a work folder of their own.
revb-synth: $(REVB_SYNTH)

$(REVB_SYNTH): $(REVB_DESIGN_JSON) constraints/tsu_func.sdc constraints/tsu_common.sdc flow/synth.tcl \
		flow/synth_units.tcl flow/config.mk
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
		TSU_WORK=$(abspath $(REVB_SYNTH_WORK)) TSU_DESIGN_JSON=$(abspath $(REVB_DESIGN_JSON)) \
		NUM_CORES=$(TSU_CORES) DONT_USE_CELLS='$(TSU_DONT_USE)' do-yosys-canonicalize do-yosys

# PATCH
# The changed terms of the VST banks are found in the start database by simulating it beside revision A's
# RTL in plain gates, and the patch is built on those nets. It is written only if simulation then finds no
# register that differs from the resynthesized netlist of the patched RTL; signoff's equiv is the proof.
REVB_PATCH = $(REVB_WORK)/eco/patch.tcl
REVB_REFERENCE = $(REVB_WORK)/eco/reference.v
# The two syntheses number their unnamed registers apart. The finder writes the resynthesized netlist
# again with the database's names for those registers, and signoff takes that copy as files.synth.
REVB_SYNTH_RENAMED = $(REVB_WORK)/eco/synth.v
REVB_LIBERTY = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SS_*.lib*) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

$(REVB_START_NETLIST): $(REVB_START_ODB) flow/write_netlist.tcl
	mkdir -p $(dir $@)
	TSU_ODB=$(REVB_START_ODB) TSU_NETLIST=$@ openroad -no_init -exit -threads $(TSU_CORES) flow/write_netlist.tcl

$(REVB_REFERENCE): $(TSU_RTL) flow/eco_b_reference.tcl
	mkdir -p $(dir $@)
	REVB_REFERENCE=$@ REVB_REFERENCE_RTL="$(TSU_RTL)" \
		REVB_REFERENCE_LIBS="$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_*.lib) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib" \
		REVB_REFERENCE_KEEP="release_* rename_* from_* free_ready queue_kind retire_start read_row_write" \
		TMPDIR=/tmp yosys -q -l $(REVB_WORK)/eco/reference.log -c flow/eco_b_reference.tcl

$(REVB_PATCH): $(REVB_SYNTH) $(REVB_START_NETLIST) $(REVB_REFERENCE) flow/eco_patch.py flow/eco_netlist.py
	python3 flow/eco_patch.py --reference $(REVB_REFERENCE) --start $(REVB_START_NETLIST) --new $(REVB_SYNTH) \
		--liberty $(REVB_LIBERTY) --out $@ --report $(REVB_WORK)/eco/patch_report.txt --renamed $(REVB_SYNTH_RENAMED)

# ECO
# The patch goes into a copy of the start database as the flow variant revb, whose finish stage then
# writes the final database, netlist, parasitics and GDS.
# make signoff runs this stage alone, after revision A's sign-off, so it takes the flow's thread count (its
# window route peaked at 22.4 GB at six threads in eco-b-10).
REVB_CORES ?= $(TSU_CORES)
REVB_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	TSU_WORK=$(abspath $(TSU_WORK)) TSU_DESIGN_JSON=$(abspath $(REVB_DESIGN_JSON)) FLOW_VARIANT=revb \
	NUM_CORES=$(REVB_CORES) DONT_USE_CELLS='$(TSU_DONT_USE)'

eco-b: $(REVB_RESULTS)/6_final.gds

# The touched nets are routed in a window copy as in revision A's ECO stage (flow/flow.mk), and spliced back.
# The spliced database is extracted and reported, and setup or hold misses that the rerouted nets bring are
# repaired by threshold swaps, which change no wire, as in revision A's stage after its splice (eco-14b).
REVB_ECO_ROUTE = $(REVB_ORFS) TSU_ECO_ROUTE=1 TSU_ECO_SDC=5_route_start.sdc
# The threshold swaps on the spliced database run in sessions of 8 rounds each (flow/eco_timing.tcl), at
# most this many sessions, each on the database that the last one wrote.
REVB_SWAP_SESSIONS ?= 3

$(REVB_RESULTS)/5_route.odb: $(REVB_PATCH) $(REVB_START_ODB) flow/eco_b.tcl flow/eco_common.tcl \
		flow/eco_window.tcl flow/eco_unwire.tcl flow/eco_splice.tcl flow/eco_report.tcl flow/eco_timing.tcl \
		flow/pdn_repair.py
	mkdir -p $(REVB_RESULTS)
	rm -f $@
	cp $(REVB_START_ODB) $(REVB_RESULTS)/5_route_start.odb
	cp $(REVB_START_SDC) $(REVB_RESULTS)/5_route_start.sdc
	$(REVB_ORFS) run RUN_SCRIPT=$(abspath flow/eco_b.tcl) RUN_LOG_NAME_STEM=5_4_eco_b REVB_PATCH=$(abspath $(REVB_PATCH))
	for attempt in 1 2 3 4 5 6; do \
		$(REVB_ECO_ROUTE) run RUN_SCRIPT=$(abspath flow/eco_window.tcl) RUN_LOG_NAME_STEM=5_4_eco_window_$$attempt || exit 1; \
		test -f $(REVB_RESULTS)/5_4_eco_retry.txt || exit 0; \
		test $$attempt -lt 6 || { echo "ECO-B: the window route still stops after $$attempt attempts"; exit 1; }; \
		$(REVB_ECO_ROUTE) run RUN_SCRIPT=$(abspath flow/eco_unwire.tcl) RUN_LOG_NAME_STEM=5_4_eco_unwire_$$attempt || exit 1; \
	done
	$(REVB_ECO_ROUTE) run RUN_SCRIPT=$(abspath flow/eco_splice.tcl) RUN_LOG_NAME_STEM=5_4_eco_splice
	$(REVB_ECO_ROUTE) run RUN_SCRIPT=$(abspath flow/eco_report.tcl) RUN_LOG_NAME_STEM=5_4_eco_report
	for session in $$(seq 1 $(REVB_SWAP_SESSIONS)); do \
		$(REVB_ECO_ROUTE) run RUN_SCRIPT=$(abspath flow/eco_timing.tcl) RUN_LOG_NAME_STEM=5_4_eco_timing_routed_$$session \
			TSU_ECO_SWAP_IN=5_route.odb TSU_ECO_SWAP_SPEF=5_4_eco_routed.spef TSU_ECO_SWAP_OUT=5_route.odb \
			TSU_ECO_SWAP_SESSION=8 || exit 1; \
		test -f $(REVB_RESULTS)/5_4_eco_swap_more.txt || break; \
	done
	$(REVB_ECO_ROUTE) run RUN_SCRIPT=$(abspath flow/eco_report.tcl) RUN_LOG_NAME_STEM=5_4_eco_report_routed
	cp $@ $(REVB_RESULTS)/5_5_pdn_before.odb
	mkdir -p $(REVB_REPORTS) $(REVB_LOGS)
	TSU_PDN_IN=$(REVB_RESULTS)/5_5_pdn_before.odb TSU_PDN_OUT=$@ TSU_PDN_REPORT=$(REVB_REPORTS)/5_5_pdn_repair.txt \
		openroad -python -exit flow/pdn_repair.py > $(REVB_LOGS)/5_5_pdn_repair.log 2>&1 \
		|| { tail -5 $(REVB_LOGS)/5_5_pdn_repair.log; exit 1; }
	test -f $@

$(REVB_RESULTS)/6_final.gds: $(REVB_RESULTS)/5_route.odb
	$(REVB_ORFS) do-finish
	$(REVB_ORFS) do-gds
