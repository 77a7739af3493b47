TSU_WORK ?= build/flow
TSU_DESIGN_JSON ?= design.json
TSU_CORES ?= 8

# The platform overwrites DONT_USE_CELLS in its config.mk, so the list goes on make's command line. DFFHQx4 has
# no scan twin, and every flop must become an SDFH cell after the floorplan.
TSU_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TSU_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	TSU_WORK=$(abspath $(TSU_WORK)) TSU_DESIGN_JSON=$(abspath $(TSU_DESIGN_JSON)) \
	NUM_CORES=$(TSU_CORES) DONT_USE_CELLS='$(TSU_DONT_USE)'
TSU_RESULTS = $(TSU_WORK)/results/asap7/tsu/base
TSU_REPORTS = $(TSU_WORK)/reports/asap7/tsu/base
TSU_LOGS = $(TSU_WORK)/logs/asap7/tsu/base
TSU_STAMPS = $(TSU_WORK)/stamps
PLACED_ODB = $(TSU_RESULTS)/3_place.odb
TSU_RTL = $(shell jq -r '.files[]' $(TSU_DESIGN_JSON))
TSU_SOURCES = $(shell jq -c '{top, files, inc, defines}' $(TSU_DESIGN_JSON))

.PHONY: synth floorplan place cts grt route eco final final-image flow-check tsu-stage-inputs
synth: $(TSU_RESULTS)/1_synth.odb
floorplan: $(TSU_RESULTS)/2_floorplan.odb
place: $(TSU_RESULTS)/3_place.odb
cts: $(TSU_RESULTS)/4_cts.odb
grt: $(TSU_RESULTS)/5_1_grt.odb
route: $(TSU_RESULTS)/5_3_fillcell.odb
eco: $(TSU_RESULTS)/5_route.odb
final: $(TSU_RESULTS)/6_final.gds

# STAGE INPUTS
# Each stage reruns only when the digest of what it reads changes.
$(TSU_STAMPS)/synth: tsu-stage-inputs
	@flow/stamp.sh $@ "MACROS CORNERS SYNTHESIS" '$(TSU_DONT_USE) $(TSU_SOURCES)' $(TSU_RTL) \
		constraints/tsu_func.sdc constraints/tsu_common.sdc flow/synth.tcl flow/synth_units.tcl flow/synth_report.tcl

$(TSU_STAMPS)/floorplan: $(TSU_RESULTS)/1_synth.odb tsu-stage-inputs
	@flow/stamp.sh $@ "MACROS CORNERS FLOORPLAN" "$(TSU_DONT_USE)" $(TSU_RESULTS)/1_2_yosys.v \
		$(TSU_RESULTS)/1_synth.sdc $(TSU_REPORTS)/synth_summary.txt flow/outline.tcl flow/scan_swap.tcl \
		flow/macro_place.tcl flow/pins.tcl flow/pin_order.csv flow/tapcell.tcl flow/pdn.tcl

$(TSU_STAMPS)/place: $(TSU_RESULTS)/2_floorplan.odb tsu-stage-inputs
	@flow/stamp.sh $@ "MACROS CORNERS PLACEMENT" "$(TSU_DONT_USE)" $(TSU_RESULTS)/2_floorplan.odb \
		$(TSU_RESULTS)/2_floorplan.sdc flow/spares.tcl flow/scan_nets.tcl flow/supply_connect.tcl flow/place_report.tcl

$(TSU_STAMPS)/cts: $(TSU_RESULTS)/3_place.odb tsu-stage-inputs
	@flow/stamp.sh $@ "MACROS CORNERS CTS" "$(TSU_DONT_USE)" $(TSU_RESULTS)/3_place.odb $(TSU_RESULTS)/3_place.sdc \
		constraints/tsu_func.sdc constraints/tsu_common.sdc flow/cts_pre.tcl flow/clock_tree.tcl flow/scan_stitch.tcl flow/cts_post.tcl

$(TSU_STAMPS)/grt: $(TSU_RESULTS)/4_cts.odb tsu-stage-inputs
	@flow/stamp.sh $@ "MACROS CORNERS CTS ROUTING" "$(TSU_DONT_USE)" $(TSU_RESULTS)/4_cts.odb $(TSU_RESULTS)/4_cts.sdc \
		flow/grt_pre.tcl

$(TSU_STAMPS)/route: $(TSU_RESULTS)/5_1_grt.odb tsu-stage-inputs
	@flow/stamp.sh $@ "MACROS CORNERS ROUTING" "$(TSU_DONT_USE)" $(TSU_RESULTS)/5_1_grt.odb

$(TSU_STAMPS)/eco: $(TSU_RESULTS)/5_3_fillcell.odb tsu-stage-inputs
	@flow/stamp.sh $@ "MACROS CORNERS ROUTING" "$(TSU_DONT_USE) TSU_ECO_ROUTE=$(TSU_ECO_ROUTE)" $(TSU_RESULTS)/5_3_fillcell.odb \
		$(TSU_RESULTS)/5_1_grt.sdc $(TSU_REPORTS)/5_route_drc.rpt flow/eco.tcl flow/eco_timing.tcl \
		flow/eco_common.tcl flow/eco_route.tcl flow/eco_window.tcl flow/eco_unwire.tcl flow/eco_splice.tcl flow/eco_report.tcl \
		flow/pdn_repair.py

$(TSU_STAMPS)/final: $(TSU_RESULTS)/5_route.odb tsu-stage-inputs
	@flow/stamp.sh $@ "MACROS CORNERS ROUTING" "$(TSU_DONT_USE)" $(TSU_RESULTS)/5_route.odb flow/layer_rc.tcl

# STAGES
$(TSU_RESULTS)/1_synth.odb: $(TSU_STAMPS)/synth
	$(TSU_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TSU_RESULTS)/2_floorplan.odb: $(TSU_STAMPS)/floorplan
	$(TSU_ORFS) do-floorplan

$(TSU_RESULTS)/3_place.odb: $(TSU_STAMPS)/place
	$(TSU_ORFS) do-place
	$(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=3_6_place_report

$(TSU_RESULTS)/4_cts.odb: $(TSU_STAMPS)/cts
	$(TSU_ORFS) do-cts

$(TSU_RESULTS)/5_1_grt.odb: $(TSU_STAMPS)/grt
	$(TSU_ORFS) do-5_1_grt

$(TSU_RESULTS)/5_3_fillcell.odb: $(TSU_STAMPS)/route
	$(TSU_ORFS) do-5_2_route do-5_3_fillcell

# The router's last markers and the last setup and hold misses are repaired on the routed database, the
# latter with extracted parasitics. With nothing to repair the stage passes the database through. Sizing,
# buffering and the detailed route of the nets that they change (TSU_ECO_ROUTE = 1, the default since eco-13,
# whose routed repair left no slew miss and +2.3 ps of setup at SS by sign-off's own extraction in
# signoff-11; TSU_ECO_ROUTE = 0 passes the swapped database on). The window route is built again, up to six
# times, while its router stops on pins of untouched nets (eco_unwire.tcl). After the splice, the swaps run
# once more on the spliced database with its own extraction, since the rerouted nets change the timing
# (eco-14), and the report is made again.
TSU_ECO_ROUTE ?= 1
# A slew miss that the swaps after the splice leave is set by a rerouted wire (signoff-20: clock-gate SE pins
# at the far end of a scan enable net). The routed repair then runs once more on the spliced database, where
# it buffers such loads, and its nets are routed and spliced as in the first round.
TSU_ECO_ROUND_2 = \
	TSU_ECO_ROUTE=1 $(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=5_4_eco_route_2 \
		TSU_ECO_ROUTE_IN=5_route.odb TSU_ECO_ROUTE_SPEF=5_4_eco_routed.spef && \
	for attempt in 1 2 3 4 5 6; do \
		TSU_ECO_ROUTE=1 $(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/eco_window.tcl) \
			RUN_LOG_NAME_STEM=5_4_eco_window_2_$$attempt || exit 1; \
		test -f $(TSU_RESULTS)/5_4_eco_retry.txt || break; \
		test $$attempt -lt 6 || { echo "ECO: the second window route still stops after $$attempt attempts"; exit 1; }; \
		$(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/eco_unwire.tcl) RUN_LOG_NAME_STEM=5_4_eco_unwire_2_$$attempt || exit 1; \
	done && \
	TSU_ECO_ROUTE=1 $(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/eco_splice.tcl) RUN_LOG_NAME_STEM=5_4_eco_splice_2 && \
	$(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/eco_report.tcl) RUN_LOG_NAME_STEM=5_4_eco_report_2 && \
	$(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/eco_timing.tcl) RUN_LOG_NAME_STEM=5_4_eco_timing_routed_2 \
		TSU_ECO_SWAP_IN=5_route.odb TSU_ECO_SWAP_SPEF=5_4_eco_routed.spef TSU_ECO_SWAP_OUT=5_route.odb && \
	$(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/eco_report.tcl) RUN_LOG_NAME_STEM=5_4_eco_report_routed_2
# SUPPLY RAILS
# The last rail below a macro's halo is joined to the grid where pdngen trimmed the straps short of it
# (flow/pdn_repair.py: strap joins and rail stitches on free tracks). The script changes no signal wire and
# fails if a rail stays beyond reach of the grid. It runs on the ECO stage's database in place, since the
# finish reads 5_route.odb; the database before it is kept as 5_5_pdn_before.odb.
TSU_PDN_REPAIR = cp $(TSU_RESULTS)/5_route.odb $(TSU_RESULTS)/5_5_pdn_before.odb && \
	TSU_PDN_IN=$(TSU_RESULTS)/5_5_pdn_before.odb TSU_PDN_OUT=$(TSU_RESULTS)/5_route.odb \
	TSU_PDN_REPORT=$(TSU_REPORTS)/5_5_pdn_repair.txt openroad -python -exit flow/pdn_repair.py \
	> $(TSU_LOGS)/5_5_pdn_repair.log 2>&1 || { tail -5 $(TSU_LOGS)/5_5_pdn_repair.log; exit 1; }
$(TSU_RESULTS)/5_route.odb: $(TSU_STAMPS)/eco
	rm -f $(TSU_RESULTS)/5_4_eco_slew_left.txt
	$(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	$(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/eco_timing.tcl) RUN_LOG_NAME_STEM=5_4_eco_timing
	TSU_ECO_ROUTE=$(TSU_ECO_ROUTE) $(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=5_4_eco_route
	for attempt in 1 2 3 4 5 6; do \
		TSU_ECO_ROUTE=$(TSU_ECO_ROUTE) $(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/eco_window.tcl) \
			RUN_LOG_NAME_STEM=5_4_eco_window_$$attempt || exit 1; \
		test -f $(TSU_RESULTS)/5_4_eco_retry.txt || exit 0; \
		test $$attempt -lt 6 || { echo "ECO: the window route still stops after $$attempt attempts"; exit 1; }; \
		$(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/eco_unwire.tcl) RUN_LOG_NAME_STEM=5_4_eco_unwire_$$attempt || exit 1; \
	done
	TSU_ECO_ROUTE=$(TSU_ECO_ROUTE) $(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/eco_splice.tcl) RUN_LOG_NAME_STEM=5_4_eco_splice
	$(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/eco_report.tcl) RUN_LOG_NAME_STEM=5_4_eco_report
	if [ "$(TSU_ECO_ROUTE)" = 1 ]; then \
		$(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/eco_timing.tcl) RUN_LOG_NAME_STEM=5_4_eco_timing_routed \
			TSU_ECO_SWAP_IN=5_route.odb TSU_ECO_SWAP_SPEF=5_4_eco_routed.spef TSU_ECO_SWAP_OUT=5_route.odb && \
		$(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/eco_report.tcl) RUN_LOG_NAME_STEM=5_4_eco_report_routed; \
	fi
	if [ "$(TSU_ECO_ROUTE)" = 1 ] && [ -f $(TSU_RESULTS)/5_4_eco_slew_left.txt ]; then \
		$(TSU_ECO_ROUND_2); \
	fi
	$(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/eco_report.tcl) RUN_LOG_NAME_STEM=5_4_eco_report_fast CORNERS=fast
	$(TSU_PDN_REPAIR)
	$(TSU_ORFS) do-5_route.sdc

$(TSU_RESULTS)/6_final.gds: $(TSU_STAMPS)/final
	$(TSU_ORFS) do-finish
	$(TSU_ORFS) do-gds

# CI FLOW CHECK
# The tools' own reports on the placed design, then signoff's early run, then the floorplan and scan targets.
# In shift mode OpenSTA passes no clock edge through a clock gate whose SE pin is held at 1, so every gated
# scan flop would count as an unconstrained endpoint; that category is judged in functional mode here and by
# signoff's early run in both modes.
TSU_SETUP_CHECKS = -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
flow-check: $(PLACED_ODB)
	$(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/flow_check.tcl) RUN_LOG_NAME_STEM=flow_check_func \
		TSU_CHECK_SDC=$(abspath constraints/tsu_func.sdc) TSU_UNTIMED_INPUTS='rst_n hresetn' \
		TSU_SETUP_CHECKS='$(TSU_SETUP_CHECKS) -unconstrained_endpoints'
	tclsh flow/flow_check_log.tcl $(TSU_LOGS)/flow_check_func.log
	$(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/flow_check.tcl) RUN_LOG_NAME_STEM=flow_check_shift \
		TSU_CHECK_SDC=$(abspath constraints/tsu_shift.sdc) TSU_UNTIMED_INPUTS='rst_n hresetn' \
		TSU_SETUP_CHECKS='$(TSU_SETUP_CHECKS)'
	tclsh flow/flow_check_log.tcl $(TSU_LOGS)/flow_check_shift.log
	signoff run signoff/tsu.toml --early $(PLACED_ODB) --out $(TSU_WORK)/early
	$(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/plan_check.tcl) RUN_LOG_NAME_STEM=plan_check

tsu-stage-inputs: ;

# HAND-OFF VIEWS
# Built from a results folder as it stands, with no rule back into the flow, so each revision's database
# must be final first. make views builds revision A's views and then revision B's (from the results of its
# ECO stage, flow/eco_b.mk), and fails where a revision's final database is missing. make views-one builds
# one revision: make views-one TSU_VIEWS_RESULTS=<its results folder> TSU_VIEWS_REVISION=B
TSU_VIEWS_REVISION ?= A
TSU_VIEWS_RESULTS ?= $(TSU_RESULTS)
TSU_VIEWS_FROM = $(abspath $(TSU_VIEWS_RESULTS))
TSU_VIEWS_DIR = $(abspath build/views/$(TSU_VIEWS_REVISION))
TSU_VIEWS_FILES = tsu.gds tsu.lef tsu.v pin_order.csv \
	$(foreach corner,ss ff,tsu_$(corner).lib tsu_$(corner).spef tsu_func_$(corner).sdc tsu_shift_$(corner).sdc)
TSU_VIEWS_RUN = $(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/views.tcl) LOG_DIR=$(TSU_VIEWS_DIR)/logs \
	TSU_VIEWS_RESULTS=$(TSU_VIEWS_FROM) TSU_VIEWS_OUT=$(TSU_VIEWS_DIR)
TSU_VIEWS_CORNER_ss = slow
TSU_VIEWS_CORNER_ff = fast

.PHONY: views views-one
views:
	$(MAKE) --no-print-directory views-one TSU_VIEWS_REVISION=A
	$(MAKE) --no-print-directory views-one TSU_VIEWS_REVISION=B TSU_VIEWS_RESULTS=$(REVB_RESULTS)

views-one: $(addprefix $(TSU_VIEWS_DIR)/,$(TSU_VIEWS_FILES))
	$(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/views_check.tcl) LOG_DIR=$(TSU_VIEWS_DIR)/logs \
		RUN_LOG_NAME_STEM=views_check_abstract TSU_VIEWS_OUT=$(TSU_VIEWS_DIR) TSU_VIEWS_CHECK=abstract
	$(TSU_ORFS) run RUN_SCRIPT=$(abspath flow/views_check.tcl) LOG_DIR=$(TSU_VIEWS_DIR)/logs \
		RUN_LOG_NAME_STEM=views_check_netlist TSU_VIEWS_OUT=$(TSU_VIEWS_DIR) TSU_VIEWS_CHECK=netlist
	$(PYTHON_EXE) flow/views_gds.py $(TSU_VIEWS_DIR)/tsu.gds $(TSU_VIEWS_DIR)/tsu.lef

$(TSU_VIEWS_DIR)/tsu.gds: $(TSU_VIEWS_FROM)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(TSU_VIEWS_DIR)/tsu.v: $(TSU_VIEWS_FROM)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(TSU_VIEWS_DIR)/pin_order.csv: flow/pin_order.csv
	@mkdir -p $(@D)
	cp $< $@

$(TSU_VIEWS_DIR)/tsu.lef: $(TSU_VIEWS_FROM)/6_final.odb flow/views.tcl
	@mkdir -p $(@D)/logs
	$(TSU_VIEWS_RUN) TSU_VIEW=lef RUN_LOG_NAME_STEM=lef

# The extraction, each Liberty and each mode's constraints get a session of their own.
$(TSU_VIEWS_DIR)/tsu_%.spef: $(TSU_VIEWS_FROM)/6_final.odb flow/views.tcl
	@mkdir -p $(@D)/logs
	$(TSU_VIEWS_RUN) TSU_VIEW=spef TSU_VIEW_CORNER=$(TSU_VIEWS_CORNER_$*) RUN_LOG_NAME_STEM=spef_$*

$(TSU_VIEWS_DIR)/tsu_%.lib: $(TSU_VIEWS_DIR)/tsu_%.spef flow/views.tcl constraints/tsu_func.sdc constraints/tsu_common.sdc
	@mkdir -p $(@D)/work/$*
	$(TSU_VIEWS_RUN) TSU_VIEW=liberty TSU_VIEW_CORNER=$(TSU_VIEWS_CORNER_$*) RUN_LOG_NAME_STEM=liberty_$*

$(TSU_VIEWS_DIR)/tsu_func_%.sdc: $(TSU_VIEWS_DIR)/tsu_%.spef flow/views.tcl constraints/tsu_func.sdc constraints/tsu_common.sdc
	$(TSU_VIEWS_RUN) TSU_VIEW=sdc TSU_VIEW_MODE=func TSU_VIEW_CORNER=$(TSU_VIEWS_CORNER_$*) RUN_LOG_NAME_STEM=sdc_func_$*

$(TSU_VIEWS_DIR)/tsu_shift_%.sdc: $(TSU_VIEWS_DIR)/tsu_%.spef flow/views.tcl constraints/tsu_shift.sdc constraints/tsu_common.sdc
	$(TSU_VIEWS_RUN) TSU_VIEW=sdc TSU_VIEW_MODE=shift TSU_VIEW_CORNER=$(TSU_VIEWS_CORNER_$*) RUN_LOG_NAME_STEM=sdc_shift_$*

# PICTURE OF THE FINAL DATABASE
# The README's picture is this image scaled to 400 pixels wide (convert -resize 400x).
final-image: $(TSU_REPORTS)/6_final.png

$(TSU_REPORTS)/6_final.png: $(TSU_RESULTS)/6_final.odb flow/final_image.tcl
	QT_QPA_PLATFORM=offscreen TSU_IMAGE_ODB=$(abspath $<) TSU_IMAGE_PNG=$(abspath $@) openroad -exit -no_init -no_splash -threads $(TSU_CORES) flow/final_image.tcl
