export PLATFORM = ihp-sg13g2
export DESIGN_NAME = stx_top

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW = $(PROJECT_ROOT)/flow/stx_top
export WORK_HOME = $(PROJECT_ROOT)/build/stx_top
export NUM_CORES = 8
export OR_SEED = 7
# The flow estimates wires with the top's own figures (setRC.tcl), from a run-time copy of the
# platform that flow/stx_top/Makefile makes before each step.
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/ihp-sg13g2

# engine abstract
export ENGINE_ABSTRACT = $(PROJECT_ROOT)/build/stx_top/abstract
export ADDITIONAL_LEFS = $(ENGINE_ABSTRACT)/stx_engine.lef
export ADDITIONAL_TYP_LIBS = $(ENGINE_ABSTRACT)/stx_engine_typ.lib
export ADDITIONAL_SLOW_LIBS = $(ENGINE_ABSTRACT)/stx_engine_slow.lib
export ADDITIONAL_FAST_LIBS = $(ENGINE_ABSTRACT)/stx_engine_fast.lib
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/stx_engine/results/ihp-sg13g2/stx_engine/base/6_eco.gds
export CORNERS = slow fast

# synthesis
# The engine is read from its Liberty as a black box, so its own RTL stays out.
ENGINE_RTL = $(wildcard $(PROJECT_ROOT)/rtl/stx_engine*.v $(PROJECT_ROOT)/rtl/stx_sram_*.v) \
             $(PROJECT_ROOT)/rtl/stx_mbist.v
export VERILOG_FILES = $(filter-out $(ENGINE_RTL),$(wildcard $(PROJECT_ROOT)/rtl/*.v))
# The flow's SDC leaves scan_en free, so that shift paths get hold repair.
export SDC_FILE = $(PROJECT_ROOT)/constraints/stx_top/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 8696
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export STX_EDGE_MARGIN = 25
export STX_CHANNEL_WIDTH = 24.5
# The spine is taller than its rows need, so that the buses crossing its centre find enough
# horizontal tracks. At 200 um the global route with the units in their regions overflowed on
# 1,668 gcells, most of them where the west load banks meet the APB registers, and 245 um is what
# the die-area goal leaves.
export STX_SPINE_HEIGHT = 245
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/die.tcl
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/common/make_tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# placement
# Long nets round the engines came out of sign-off's extraction with up to 1.6 times the capacitance
# that the flow had estimated, so slew and capacitance are repaired with margins. A settings
# register's net to the four load banks read 301.7 fF at sign-off against its 300 fF limit, where
# global routing had estimated 230 fF, under the 240 fF that a margin of 20 repairs (build x1).
export SLEW_MARGIN = 20
export CAP_MARGIN = 30
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_V = Metal2 Metal4
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/regions.tcl
export STX_REGION_DENSITY = 0.6
# Timing-driven placement stops in the resizer with regions (RSZ-2008, buffering pin ...: wire step
# options empty), with its buffers kept or virtual, and runs without them. The regions place the
# units, and the repairs after placement and after the tree take the timing.
export GPL_TIMING_DRIVEN = 0
# At 0.70 the detailed route stopped improving at 244 violations, all between x = 1,606 and
# 1,647 um where the west load banks, the APB registers and the trunk to the west engines' clk pins
# meet, and the cells there stood at 85 to 95% of the rows (r4) against 47% in the spine as a whole.
export PLACE_DENSITY = 0.55
# With the release 1.2 engine's views the placer diverged at iteration 280 (GPL-0307, build dev12)
# at the stock step of 1.05, and converged at 1.02.
export MAX_PLACE_STEP_COEF = 1.02
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/release_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/stitch.tcl

# clock tree
# The arguments replace the flow's own, so cluster size and buffer distance are passed again.
export CTS_CLUSTER_SIZE = 8
# Branches and leaves of sg13g2_buf_8 and _16: given every buffer, the tree builder used buf_16
# throughout (runs/power.rst). Leaves of buf_4 saved 1.9 mW, but the builder gave one leaf two
# load-bank registers 720 um apart in the spine, whose clock pins read 203 ps against 150 at the
# typical corner (dev12, run top_full).
export CTS_BUF_DISTANCE = 200
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-distance_between_buffers $(CTS_BUF_DISTANCE) -apply_ndr none -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
	-root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_8
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
# Hold on clk_apb's read paths fell by 0.13 ns from the global-route repair (+0.05 with its margin
# of 0.05) to the routed database (-0.08 in the flow, -0.042 at sign-off), where the capture
# branch runs through long trunk and balancing wires (dev12, run top_full).
export HOLD_SLACK_MARGIN = 0.15
# The earlier routed top missed setup by 0.19 ns after extraction, so the tree and global-route
# repairs keep a setup margin.
export SETUP_SLACK_MARGIN = 0.2

# routing
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_grt.tcl
# The repairs after global routing run with the incremental routes allowed to end congested
# (pre_grt.tcl).
export SKIP_INCREMENTAL_REPAIR = 0
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/pre_drt.tcl
# The router tapers each trunk net to the layer's own width near every pin it reaches; after its
# last pass the trunk wires are redrawn at the rule's width and fixed.
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/trunk_widen.tcl

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/report_trunk.tcl
