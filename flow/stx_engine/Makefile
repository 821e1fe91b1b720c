FLOW_HOME ?= /opt/orfs/flow
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ORFS = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/stx_engine/config.mk
RESULTS = $(PROJECT_ROOT)/build/stx_engine/results/ihp-sg13g2/stx_engine/base
STOCK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
PLATFORM_GDS = $(STOCK_PLATFORM)/gds/sg13g2_stdcell.gds
SRAM_GDS = $(foreach sram,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist \
	RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(sram).gds)

# Run-time copy of the platform, whose setRC.tcl is the engine's own (flow/stx_engine/setRC.tcl):
# links to the platform's files, and a copy of the project's setRC.tcl, renewed before each step.
# The copy is updated in place, so that a step still running on it keeps its files.
RC_PLATFORM ?= $(PROJECT_ROOT)/build/stx_engine/platform/ihp-sg13g2
.PHONY: rc_platform
rc_platform:
	mkdir -p $(RC_PLATFORM)
	for entry in $(STOCK_PLATFORM)/*; do \
	  [ $$(basename $$entry) = setRC.tcl ] || ln -sfn $$entry $(RC_PLATFORM)/; \
	done
	cp $(PROJECT_ROOT)/flow/stx_engine/setRC.tcl $(RC_PLATFORM)/setRC.tcl.new
	mv -f $(RC_PLATFORM)/setRC.tcl.new $(RC_PLATFORM)/setRC.tcl

# global placement with its checks
.PHONY: gpl
gpl: rc_platform
	$(ORFS) 3_3_place_gp

.PHONY: place
place: rc_platform
	$(ORFS) place

# floorplan and scan targets
.PHONY: check_placed
check_placed: place
	openroad -no_init -exit $(PROJECT_ROOT)/scripts/check_placed.tcl

.PHONY: cts
cts: rc_platform
	$(ORFS) cts

# sram paths on the built tree
.PHONY: sram_report
sram_report: cts rc_platform
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/report_sram.tcl \
	  SRAM_REPORT_ODB=4_cts.odb SRAM_REPORT_SDC=4_cts.sdc

.PHONY: route
route: rc_platform
	$(ORFS) route

.PHONY: finish
finish: rc_platform
	$(ORFS) finish

# flow's timing of a stage database with the wire figures of PLATFORM_DIR
STAGE ?= 4_cts
.PHONY: report_stage
report_stage: rc_platform
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/stx_engine/report_stage.tcl RUN_LOG_NAME_STEM=$(STAGE)_timing \
	  STAGE_ODB=$(STAGE).odb STAGE_SDC=$(STAGE).sdc

# post-route repair on sign-off's parasitics
SIGNOFF_RUN ?= $(PROJECT_ROOT)/build/signoff/engine_final_timing
ECO_INPUT ?= 6_final
ECO_OUTPUT ?= 6_eco
KLAYOUT_TECH = $(PROJECT_ROOT)/build/stx_engine/objects/ihp-sg13g2/stx_engine/base/klayout.lyt

.PHONY: eco
eco: rc_platform
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=$(ECO_OUTPUT) \
	  ECO_INPUT=$(ECO_INPUT) ECO_OUTPUT=$(ECO_OUTPUT) ECO_SDC=$(PROJECT_ROOT)/constraints/stx_engine/func.sdc ECO_PARASITICS=$(SIGNOFF_RUN)/parasitics
	$(MAKE) eco_trunk_clear

# the ECO's database with every net too close to the clk trunk routed again (trunk_clear.tcl), and
# its GDS
.PHONY: eco_trunk_clear
eco_trunk_clear: rc_platform
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/stx_engine/trunk_clear.tcl RUN_LOG_NAME_STEM=$(ECO_OUTPUT)_trunk_clear \
	  ECO_OUTPUT=$(ECO_OUTPUT)
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_.*' klayout -zz -rd design_name=stx_engine -rd in_def=$(RESULTS)/$(ECO_OUTPUT).def \
	  -rd in_files="$(PLATFORM_GDS) $(SRAM_GDS)" -rd seal_file="" -rd out_file=$(RESULTS)/$(ECO_OUTPUT).gds \
	  -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py

# lef and one liberty per corner for the top
.PHONY: views
views:
	$(MAKE) -C $(PROJECT_ROOT)/flow/stx_top abstract ENGINE_ODB=$(RESULTS)/$(ECO_OUTPUT).odb

.PHONY: clean
clean:
	$(ORFS) clean_all
