export TSU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TSU_DESIGN_JSON ?= $(TSU_ROOT)/design.json
export TSU_WORK ?= $(TSU_ROOT)/build/flow

export DESIGN_NAME = tsu
export DESIGN_NICKNAME = tsu
export PLATFORM = asap7
export WORK_HOME = $(TSU_WORK)

export VERILOG_FILES = $(addprefix $(TSU_ROOT)/,$(shell jq -r '.files[]' $(TSU_DESIGN_JSON)))
export TSU_SDC = $(TSU_ROOT)/constraints/tsu_func.sdc
export SDC_FILE = $(TSU_SDC)

# MACROS
TSU_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(TSU_MACRO_LIBS)

# CORNERS
# Synthesis maps at SS; placement and repair see SS and FF together. The macros have only a typical view,
# which serves both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TSU_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TSU_MACRO_LIBS)

# SYNTHESIS
# The first Vt named gives the flops, ties and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(TSU_ROOT)/flow/synth.tcl
export SYNTH_CANONICALIZE_TCL = $(TSU_ROOT)/flow/synth_units.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_REPEATABLE_BUILD = 1
# The version status and slot counter arrays are flops by design.
export SYNTH_MEMORY_MAX_BITS = 32768
# The stock FAx1 and HAxp5 adder map gives slow carry chains at the slow corner.
export ADDER_MAP_FILE =
export POST_SYNTH_TCL = $(TSU_ROOT)/flow/synth_report.tcl

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TSU_ROOT)/flow/outline.tcl
export TSU_UTILIZATION = 0.52
export TSU_ASPECT = 1.6
export POST_FLOORPLAN_TCL = $(TSU_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TSU_ROOT)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(TSU_ROOT)/flow/pins.tcl
export TAPCELL_TCL = $(TSU_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(TSU_ROOT)/flow/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(TSU_ROOT)/flow/spares.tcl
export PRE_RESIZE_TCL = $(TSU_ROOT)/flow/scan_nets.tcl
export POST_DETAIL_PLACE_TCL = $(TSU_ROOT)/flow/supply_connect.tcl
export SKIP_REPORT_METRICS = 1

# CTS
# The clk tree is built by flow/clock_tree.tcl from the PRE_CTS_TCL hook: a trunk from the pin to the
# root, branches split evenly, and leaf drivers (clock gate copies, leaf buffers, one buffer a macro). The
# tree builder builds only the hclk tree. Scan chains are stitched on the built tree and the SDC is read
# again before repair.
export PRE_CTS_TCL = $(TSU_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(TSU_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TSU_CLOCK_TRUNK ?= 2
export TSU_CLOCK_BRANCHES ?= 2 2 4
# Clusters of up to 16 leaf drivers, so that each lowest branch net drives about eight cluster buffers.
export TSU_CLOCK_CLUSTER ?= 16
export TSU_CLOCK_LEAF ?= 24
export TSU_CLOCK_GATE ?= ICGx4_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -clk_nets hclk \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L
# In ps, the library's unit.
export HOLD_SLACK_MARGIN = 10
# The repair after global route keeps slews 20% under the limit: signoff-1 found 52 pins at SS up to 0.377 ns
# against 0.32 on routed parasitics.
export SLEW_MARGIN = 20

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(TSU_ROOT)/flow/grt_pre.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_FINAL_REPORT_TCL = $(TSU_ROOT)/flow/layer_rc.tcl
