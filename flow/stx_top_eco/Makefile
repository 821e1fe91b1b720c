FLOW_HOME ?= /opt/orfs/flow
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ORFS = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/stx_top/config.mk FLOW_VARIANT=eco
RESULTS = $(PROJECT_ROOT)/build/stx_top/results/ihp-sg13g2/stx_top/eco
BASE_RESULTS = $(PROJECT_ROOT)/build/stx_top/results/ihp-sg13g2/stx_top/base
ECO_SOURCE = $(PROJECT_ROOT)/build/eco/source
ECO_PLAN ?= $(PROJECT_ROOT)/build/eco/plan.tsv
ECO_PARASITICS ?= $(PROJECT_ROOT)/build/signoff/top_full/parasitics

.PHONY: rc_platform synth layout
rc_platform:
	$(MAKE) -C $(PROJECT_ROOT)/flow/stx_top rc_platform

# the patched RTL with the top's own synthesis settings; the engine stays a black box
ECO_RTL = $(filter-out $(ECO_SOURCE)/rtl/stx_engine% $(ECO_SOURCE)/rtl/stx_sram_% $(ECO_SOURCE)/rtl/stx_mbist.v, \
	$(wildcard $(ECO_SOURCE)/rtl/*.v))
synth: rc_platform
	test -n "$(ECO_RTL)" || { echo "no patched RTL in $(ECO_SOURCE)/rtl: run make eco-source"; exit 1; }
	$(ORFS) synth VERILOG_FILES="$(ECO_RTL)"

# the changed cones on the released routed top, then the flow's final report and GDS
layout: rc_platform
	mkdir -p $(RESULTS)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/stx_top_eco/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_START=../base/6_final ECO_PLAN=$(ECO_PLAN) ECO_SDC=$(PROJECT_ROOT)/constraints/stx_top/func.sdc \
	  ECO_PARASITICS=$(ECO_PARASITICS)
	$(MAKE) layout-finish

# the router's leftovers, antennas, the trunk at full width and fill, in a session of its own, from
# the database that the layout's first route saved
.PHONY: layout-finish
layout-finish: rc_platform
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/stx_top_eco/eco_finish.tcl RUN_LOG_NAME_STEM=6_eco_finish \
	  ECO_START=../base/6_final
	cp $(BASE_RESULTS)/6_final.sdc $(RESULTS)/6_1_fill.sdc
	cp $(BASE_RESULTS)/6_final.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report do-gds
