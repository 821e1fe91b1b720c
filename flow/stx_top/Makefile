FLOW_HOME ?= /opt/orfs/flow
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ORFS = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/stx_top/config.mk
STOCK_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
ENGINE_RESULTS = $(PROJECT_ROOT)/build/stx_engine/results/ihp-sg13g2/stx_engine/base
ENGINE_ODB ?= $(ENGINE_RESULTS)/3_place.odb
ABSTRACT_DIR = $(PROJECT_ROOT)/build/stx_top/abstract
ENGINE_SPEF_DIR ?=

# Run-time copy of the platform, whose setRC.tcl is the top's own (flow/stx_top/setRC.tcl): links
# to the platform's files, and a copy of the project's setRC.tcl, made afresh before each step.
RC_PLATFORM ?= $(PROJECT_ROOT)/build/platform/ihp-sg13g2
.PHONY: rc_platform
rc_platform:
	rm -rf $(RC_PLATFORM)
	mkdir -p $(RC_PLATFORM)
	for entry in $(FLOW_HOME)/platforms/ihp-sg13g2/*; do ln -s $$entry $(RC_PLATFORM)/; done
	rm $(RC_PLATFORM)/setRC.tcl
	cp $(PROJECT_ROOT)/flow/stx_top/setRC.tcl $(RC_PLATFORM)/setRC.tcl

# engine views, one openroad session each
.PHONY: abstract
abstract:
	mkdir -p $(ABSTRACT_DIR)
	for view in lef slow typ fast; do \
	  ABSTRACT_VIEW=$$view ENGINE_ODB=$(ENGINE_ODB) ENGINE_SPEF_DIR=$(ENGINE_SPEF_DIR) ENGINE_SDC=$(PROJECT_ROOT)/constraints/stx_engine/func.sdc \
	  ABSTRACT_DIR=$(ABSTRACT_DIR) PLATFORM_DIR=$(STOCK_PLATFORM) \
	  openroad -no_init -threads 4 -exit $(PROJECT_ROOT)/flow/stx_top/make_abstract.tcl \
	    > $(ABSTRACT_DIR)/abstract_$$view.log 2>&1 || exit 1; \
	done

.PHONY: synth
synth: rc_platform
	$(ORFS) synth

.PHONY: floorplan
floorplan: rc_platform
	$(ORFS) floorplan

.PHONY: gpl
gpl: rc_platform
	$(ORFS) 3_3_place_gp

.PHONY: place
place: rc_platform
	$(ORFS) place place_repair_timing

# placed timing by mode
.PHONY: report_placed
report_placed: place
	for mode in func shift mbist; do \
	  PLATFORM_DIR=$(RC_PLATFORM) ENGINE_ABSTRACT=$(ABSTRACT_DIR) \
	  PLACED_ODB=$(PROJECT_ROOT)/build/stx_top/results/ihp-sg13g2/stx_top/base/3_6_place_repair_timing.odb \
	  MODE_SDC=$(PROJECT_ROOT)/constraints/stx_top/$$mode.sdc \
	  openroad -no_init -threads 8 -exit $(PROJECT_ROOT)/flow/stx_top/report_placed.tcl || exit 1; \
	done

.PHONY: cts
cts: rc_platform
	$(ORFS) cts

.PHONY: grt
grt: rc_platform
	$(ORFS) grt

.PHONY: route
route: rc_platform
	$(ORFS) route

.PHONY: finish
finish: rc_platform
	$(ORFS) finish

# timing and clock figures of a stage
STAGE ?= 4_cts
.PHONY: report_stage
report_stage:
	PLATFORM_DIR=$(RC_PLATFORM) ENGINE_ABSTRACT=$(ABSTRACT_DIR) \
	  STAGE_ODB=$(PROJECT_ROOT)/build/stx_top/results/ihp-sg13g2/stx_top/base/$(STAGE).odb \
	  MODE_SDC=$(PROJECT_ROOT)/constraints/stx_top/func.sdc \
	  openroad -no_init -threads 4 -exit $(PROJECT_ROOT)/flow/stx_top/report_stage.tcl

.PHONY: clean
clean:
	$(ORFS) clean_all
