export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export ENGINE_FLOW = $(PROJECT_ROOT)/flow/stx_engine
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = stx_engine
export WORK_HOME ?= $(PROJECT_ROOT)/build/stx_engine
export NUM_CORES = 8
export OR_SEED = 1
# The flow estimates wires with the engine's own figures (setRC.tcl), from a run-time copy of the
# platform that flow/stx_engine/Makefile makes before each step.
export PLATFORM_DIR = $(PROJECT_ROOT)/build/stx_engine/platform/ihp-sg13g2

# sources
export VERILOG_FILES = $(wildcard $(PROJECT_ROOT)/rtl/stx_engine*.v) \
	$(wildcard $(PROJECT_ROOT)/rtl/stx_sram_*.v) \
	$(PROJECT_ROOT)/rtl/stx_mbist.v \
	$(PROJECT_ROOT)/rtl/stx_clock_gate.v \
	$(PROJECT_ROOT)/rtl/stx_sync.v \
	$(PROJECT_ROOT)/rtl/stx_reset_sync.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/stx_engine/flow.sdc
export ENGINE_SDC = $(SDC_FILE)

# macros
export SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
	RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
# Synthesis maps against the slow corner, where setup is signed off, not the platform's typical one.
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HIERARCHICAL = 0
# The flow SDC has no period of its own for the platform to find, so ABC gets it here.
export ABC_CLOCK_PERIOD_IN_PS = 8696
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
# The core holds 52% of cells and macros once routed, at 1.5:1: 540,352 um2 of macros and the
# 527,696 um2 of cells of the routed engine of release 1.7, its antenna diodes included (build s19),
# need 2,053,938 um2, 1,170.2 um high, rounded up to 310 rows (1,171.80 um) and 1.5 times that to
# 3,662 sites (1,757.76 um). The die adds ten sites at each side and a row at top and bottom.
export DIE_AREA = 0 0 1767.36 1179.36
export CORE_AREA = 4.8 3.78 1762.56 1175.58
export MACRO_KEEPOUT = 40
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/common/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/common/fastroute.tcl
export POST_FLOORPLAN_TCL = $(ENGINE_FLOW)/floorplan.tcl
export PDN_TCL = $(ENGINE_FLOW)/pdn.tcl

# placement
export IO_PLACER_V = Metal2 Metal4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ENGINE_FLOW)/scan_chains.tcl
export PRE_IO_PLACEMENT_TCL = $(ENGINE_FLOW)/pins.tcl
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW)/check_gpl.tcl
export POST_RESIZE_TCL = $(ENGINE_FLOW)/resize.tcl

# The post-route ECO can route a net into an SRAM input again, and longer: path_cost's A_DIN[6]
# went from 0.431 to 0.596 ns against the kit's 0.595 ns (build eco1), so the flow's slew repairs
# keep a quarter of every limit in hand, as the ECO's own repair does.
export SLEW_MARGIN = 25

# clock tree
# With the whole buffer list the tree builder takes sg13g2_buf_16 for every level and leaf, which
# drew 17.3 of the engine's 52 mW. Leaves of sg13g2_buf_4 and branches of sg13g2_buf_4 or _8 cost
# half that and shorten the insertion delay (runs/power.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
	-distance_between_buffers 200 -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
	-sink_clustering_buffer sg13g2_buf_4
export HOLD_SLACK_MARGIN = 0.05
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(ENGINE_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(ENGINE_FLOW)/post_cts.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# antenna diodes at the SRAMs' inputs, the input ports and the gates behind them
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/post_grt.tcl
# The router tapers the clk trunk to the layer's width near the first buffer's input, and the ECO's
# router opened the trunk at three points (build dev13). As at the top, the trunk's wires are redrawn
# at the rule's width after the router's last pass and fixed; on dev13's 6_final that gave TRUNK
# PASS with 0.495 um to the nearest neighbour.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/stx_top/trunk_widen.tcl

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
