SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export TMPDIR := /tmp

ENGINE_RESULTS := build/stx_engine/results/ihp-sg13g2/stx_engine/base
TOP_RESULTS := build/stx_top/results/ihp-sg13g2/stx_top/base
# the top's database of record
TOP_STAGE ?= 6_final

.PHONY: all cases model-check cases-check function function-engine function-top \
	mutants mutants-engine mutants-top engine-gpl engine-place top-synth top-place \
	abstract early early-engine early-top check-placed check-placed-fault check-routed proofs ci clean \
	coverage four-state four-state-netlist four-state-fault scan-shift scan-shift-top scan-shift-fixture \
	supply-em ir-check supply-em-fault ir-check-fault trunk-check trunk-check-fault flat-timing flat-timing-fault four-state-final \
	lockstep lockstep-fault tap-status tap-status-fault

all: engine-place top-place

# model and cases
model-check:
	$(PYTHON) model/stx_model.py --self-test

cases:
	$(PYTHON) model/make_cases.py

cases-check: cases
	git diff --exit-code --stat -- tests/cases

# function checks
function: function-engine function-top

function-engine:
	signoff run signoff/stx_engine.toml --only lock,design,bench --out build/signoff/function_engine

function-top:
	signoff run signoff/stx_top.toml --only lock,design,bench --out build/signoff/function_top

mutants: mutants-engine mutants-top

mutants-engine:
	signoff run signoff/stx_engine.toml --only mutants --out build/signoff/mutants_engine

mutants-top:
	signoff run signoff/stx_top.toml --only mutants --out build/signoff/mutants_top

# engine partition
engine-gpl:
	$(MAKE) -C flow/stx_engine gpl

engine-place:
	$(MAKE) -C flow/stx_engine place

# top level
abstract: engine-place
	$(MAKE) -C flow/stx_top abstract

top-synth: abstract
	$(MAKE) -C flow/stx_top synth

top-place: abstract
	$(MAKE) -C flow/stx_top report_placed

# constraints before routing
early: early-engine early-top

early-engine: engine-gpl
	signoff run signoff/stx_engine.toml --early $(ENGINE_RESULTS)/3_3_place_gp.odb --out build/signoff/early_engine

early-top: top-synth
	signoff run signoff/stx_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_top

# placed design against the floorplan and scan targets
check-placed:
	$(MAKE) -C flow/stx_engine check_placed

# the same check on placed engines with a macro turned, the core one site narrower and cells
# removed, each of which must fail
check-placed-fault:
	bash scripts/check_placed_fault.sh

# the same check on the routed engine, whose utilization is held to 52% itself
check-routed:
	ROUTED_ODB=$(ENGINE_RESULTS)/6_eco.odb openroad -no_init -threads 1 -exit scripts/check_placed.tcl

ci:
	bash .ci/run

clean:
	rm -rf build/*

# proof of the hold false path to the engines' reset pins, and its fault run
ENGINE_NETLIST := $(ENGINE_RESULTS)/1_2_yosys.v
proofs: engine-gpl
	PROOF_NETLIST=$(ENGINE_NETLIST) sta -no_init -exit tests/proofs/engine_reset_fanout.tcl
	! PROOF_SCAN_MODE=1 PROOF_NETLIST=$(ENGINE_NETLIST) sta -no_init -exit tests/proofs/engine_reset_fanout.tcl

# the engine against release 1.1's, at every port in every cycle
lockstep:
	bash tests/lockstep/run.sh build/lockstep/run

# the same with the deferred-boundary unit's gate enable cut to its rounds, which must fail
lockstep-fault:
	bash tests/lockstep/engine_copies.sh fault build/lockstep/fault_rtl
	! bash tests/lockstep/run.sh build/lockstep/fault build/lockstep/fault_rtl/files.f
	grep -h '^LOCKSTEP FAIL' build/lockstep/fault/seed1.log

# coverage, four-state and scan shift
coverage:
	signoff run signoff/stx_engine.toml --only coverage --out build/signoff/cov_engine
	signoff run signoff/stx_top.toml --only coverage --out build/signoff/cov_top

four-state:
	bash scripts/four_state.sh RTL

four-state-netlist: top-synth
	bash scripts/four_state.sh $(TOP_RESULTS)/1_2_yosys.v

# the same check with the reset of the BIST done flop taken out, which must fail
four-state-fault:
	rm -rf build/four_state_fault
	mkdir -p build/four_state_fault
	cp -r rtl build/four_state_fault/rtl
	sed -i "0,/done <= 1'b0;/{/done <= 1'b0;/d}" build/four_state_fault/rtl/stx_mbist.v
	! FOUR_STATE_WORK=build/four_state_fault/work bash scripts/four_state.sh RTL build/four_state_fault/rtl

# the TAP's BIST status on the patched RTL, with its synchronizer bits taking a change on different edges
tap-status: eco-source
	bash tests/tap_status/run.sh build/tap_status/run $(ECO_SOURCE)/rtl

# the same with running taken straight from the synchronizer, which must fail in a BIST run
tap-status-fault: eco-source
	rm -rf build/tap_status/fault_rtl
	mkdir -p build/tap_status/fault_rtl
	cp $(ECO_SOURCE)/rtl/stx_tap.v $(ECO_SOURCE)/rtl/stx_sync.v $(ECO_SOURCE)/rtl/stx_reset_sync.v build/tap_status/fault_rtl/
	sed -i 's/^    wire        status_running = core_rst_n && (bist_running || running_last || running_held) && !done_held;$$/    wire        status_running = core_rst_n \&\& bist_running;/' \
	  build/tap_status/fault_rtl/stx_tap.v
	! cmp -s $(ECO_SOURCE)/rtl/stx_tap.v build/tap_status/fault_rtl/stx_tap.v
	! bash tests/tap_status/run.sh build/tap_status/fault build/tap_status/fault_rtl
	grep -q '^TAP STATUS FAIL run,' build/tap_status/fault/sim.log

ENGINE_SCAN_DB ?= $(ENGINE_RESULTS)/3_place.odb
scan-shift: engine-place
	$(PYTHON) scripts/scan_shift.py $(ENGINE_SCAN_DB) --report build/stx_engine/reports/ihp-sg13g2/stx_engine/base/scan_chains.txt --work build/scan_shift/stx_engine

scan-shift-top: top-place engine-place
	$(PYTHON) scripts/scan_shift.py $(TOP_RESULTS)/3_place.odb $(ENGINE_RESULTS)/3_place.odb --top stx_top --work build/scan_shift/stx_top

scan-shift-fixture:
	$(PYTHON) scripts/scan_shift.py tests/cases/scan_shift/two_chains.v --work build/scan_shift/two_chains
	! $(PYTHON) scripts/scan_shift.py tests/cases/scan_shift/broken_chain.v --work build/scan_shift/broken_chain

# supply em and static drop of a level, from its sign-off run
LEVEL ?= stx_engine
LEVEL_RUN ?= build/signoff/$(subst stx_,,$(LEVEL))_full
SUPPLY_EM = openroad -no_splash -no_init -threads 2 -exit scripts/supply_em.tcl

# The engines' TopMetal1 straps carry the top's current between the taps and the spine, so at the
# top the rows on their pins are judged like the top's own grid.
JUDGED_PINS_stx_top := stx_engine

supply-em:
	SIGNOFF_RUN=$(LEVEL_RUN) JUDGED_PINS="$(JUDGED_PINS_$(LEVEL))" $(SUPPLY_EM)

ir-check:
	$(PYTHON) scripts/ir_check.py $(LEVEL_RUN)/report.json

# The sign-off configurations' faults of these checks run on small cases cut from the engine's run,
# because a fault's copy of the build holds only the report of a sign-off run. The supply EM case
# leaves out the Metal1 rows, whose ends follow the placed cells, so that it still matches the grid
# of a rebuilt engine with the same floorplan. It keeps every 1000th of the other rows and the one
# with the largest current, so that the fault's 100 times that current is over the bar: the sample
# alone of the derived core's run stayed under it (run core52b).
SUPPLY_EM_CASE_ODB ?= $(ENGINE_RESULTS)/6_eco.odb
.PHONY: supply-em-case ir-check-case fault-cases
supply-em-case:
	SIGNOFF_RUN=tests/cases/supply_em SUPPLY_EM_ODB=$(SUPPLY_EM_CASE_ODB) $(SUPPLY_EM)

ir-check-case:
	$(PYTHON) scripts/ir_check.py tests/cases/ir_check/report.json

fault-cases:
	mkdir -p tests/cases/ir_check tests/cases/supply_em/ir
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  print(json.dumps({"checks": {"ir": report["checks"]["ir"]}, "figures": {"ir_drop_pct": report["figures"]["ir_drop_pct"]}}, indent=1))' \
	  $(ENGINE_SIGNOFF)/report.json > tests/cases/ir_check/report.json
	awk -F, 'NR == 1 { print; next } $$1 == "Metal1" && $$4 == "Metal1" { next } \
	  { current = $$7 < 0 ? -$$7 : $$7; if (current > top) { top = current; worst = $$0 } } \
	  ++kept % 1000 == 0 { print } END { print worst }' \
	  $(ENGINE_SIGNOFF)/ir/VDD.current.csv > tests/cases/supply_em/ir/VDD.current.csv

# antenna rule with a diode or driver counted only from the metal that joins it, on the merged GDS
# (scripts/antenna_strict.py); the fault run takes the layouts of tests/cases/antenna_strict, of
# which bad.gds must fail and good.gds and standing.gds pass
ANTENNA_THREADS ?= 4
.PHONY: antenna-strict-engine antenna-strict-top antenna-strict-fault antenna-cases
antenna-strict-engine:
	$(PYTHON) scripts/antenna_strict.py --gds $(ENGINE_RESULTS)/6_eco.gds --top stx_engine \
	  --out build/antenna/stx_engine --threads $(ANTENNA_THREADS)

antenna-strict-top:
	$(PYTHON) scripts/antenna_strict.py --gds $(TOP_RESULTS)/$(TOP_STAGE).gds --top stx_top \
	  --out build/antenna/stx_top_$(notdir $(TOP_RESULTS)) --threads $(ANTENNA_THREADS)

antenna-strict-fault:
	$(PYTHON) scripts/antenna_strict.py --gds tests/cases/antenna_strict/bad.gds --top antenna_case \
	  --out build/antenna/case_bad --threads 1; test $$? -eq 1
	$(PYTHON) scripts/antenna_strict.py --gds tests/cases/antenna_strict/good.gds --top antenna_case \
	  --out build/antenna/case_good --threads 1
	$(PYTHON) scripts/antenna_strict.py --gds tests/cases/antenna_strict/standing.gds --top antenna_case \
	  --out build/antenna/case_standing --threads 1 | grep -q ', 7 up to 220 standing, 0 over'

antenna-cases:
	$(PYTHON) scripts/make_antenna_cases.py tests/cases/antenna_strict

# a diode beside every SRAM input, input port and gate behind an input port of the engine
# (flow/common/block_diodes.tcl, scripts/block_diodes_check.tcl); the fault run takes the engine's
# global placement, which has none and must fail
ENGINE_KEEPOUT = $(shell sed -n 's/^export MACRO_KEEPOUT = //p' flow/stx_engine/config.mk)
.PHONY: block-diodes-engine block-diodes-fault block-diodes-top block-diodes-top-fault
block-diodes-engine:
	BLOCK_DIODES_ODB=$(ENGINE_RESULTS)/6_eco.odb MACRO_KEEPOUT=$(ENGINE_KEEPOUT) \
	  openroad -no_init -threads 1 -exit scripts/block_diodes_check.tcl

# a diode beside every gate of the top on an engine output whose driver joins late
# (flow/stx_top/antennas.tcl); the fault run takes the top's database after the clock tree, before
# the diodes, which must fail
block-diodes-top:
	BLOCK_DIODES_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb BLOCK_DIODES_LATE=1 MACRO_KEEPOUT=0 \
	  ENGINE_ABSTRACT=build/stx_top/abstract openroad -no_init -threads 1 -exit scripts/block_diodes_check.tcl

block-diodes-top-fault:
	mkdir -p build/block_diodes
	BLOCK_DIODES_ODB=$(TOP_RESULTS)/4_cts.odb BLOCK_DIODES_LATE=1 MACRO_KEEPOUT=0 \
	  ENGINE_ABSTRACT=build/stx_top/abstract openroad -no_init -threads 1 -exit scripts/block_diodes_check.tcl \
	  > build/block_diodes/top_fault.log 2>&1; \
	  status=$$?; tail -3 build/block_diodes/top_fault.log; test $$status -eq 1 && grep -q '^BLOCK DIODES FAIL' build/block_diodes/top_fault.log

block-diodes-fault:
	mkdir -p build/block_diodes
	BLOCK_DIODES_ODB=$(ENGINE_RESULTS)/3_3_place_gp.odb MACRO_KEEPOUT=$(ENGINE_KEEPOUT) \
	  openroad -no_init -threads 1 -exit scripts/block_diodes_check.tcl > build/block_diodes/fault.log 2>&1; \
	  status=$$?; tail -3 build/block_diodes/fault.log; test $$status -eq 1 && grep -q '^BLOCK DIODES FAIL' build/block_diodes/fault.log

# TopMetal2 wide-line spacing (the kit's TM2.bR) on the top's GDS (scripts/topmetal_check.py); the
# fault run takes tests/cases/topmetal, of which bad.gds must fail and good.gds pass
.PHONY: topmetal-check-top topmetal-check-fault topmetal-cases
topmetal-check-top:
	$(PYTHON) scripts/topmetal_check.py --gds $(TOP_RESULTS)/$(TOP_STAGE).gds --top stx_top \
	  --out build/topmetal/stx_top_$(notdir $(TOP_RESULTS))

topmetal-check-fault:
	$(PYTHON) scripts/topmetal_check.py --gds tests/cases/topmetal/bad.gds --top topmetal_case \
	  --out build/topmetal/case_bad; test $$? -eq 1
	$(PYTHON) scripts/topmetal_check.py --gds tests/cases/topmetal/good.gds --top topmetal_case \
	  --out build/topmetal/case_good

topmetal-cases:
	$(PYTHON) scripts/make_topmetal_cases.py tests/cases/topmetal

# the same checks on 100 times the current, on a Metal1 row moved half a cell row off the rail,
# and on a report with every drop raised to 9%, each of which must fail
supply-em-fault:
	! SIGNOFF_RUN=$(LEVEL_RUN) CURRENT_FACTOR=125 $(SUPPLY_EM)
	rm -rf build/supply_em_fault
	mkdir -p build/supply_em_fault
	awk -F, -v OFS=, '!moved && $$1 == "Metal1" && $$4 == "Metal1" {$$3 += 1.89; $$6 += 1.89; moved = 1} {print}' \
	  $(LEVEL_RUN)/ir/VDD.current.csv >build/supply_em_fault/VDD.current.csv
	! SIGNOFF_RUN=$(LEVEL_RUN) CURRENT_FILES=build/supply_em_fault/VDD.current.csv $(SUPPLY_EM)

ir-check-fault:
	rm -rf build/ir_check_fault
	mkdir -p build/ir_check_fault
	sed -E 's/"text": "[0-9.e+-]+ % \(at most/"text": "9 % (at most/' $(LEVEL_RUN)/report.json >build/ir_check_fault/report.json
	! $(PYTHON) scripts/ir_check.py build/ir_check_fault/report.json

# supply em, static drop and feed point currents of both levels, per rail, from their sign-off runs
EM_IR_OUT ?= build/em_ir
.PHONY: em-ir-report em-ir-level em-ir-report-fault
em-ir-report:
	rm -rf $(EM_IR_OUT)
	status=0; \
	$(MAKE) em-ir-level LEVEL=stx_engine LEVEL_RUN=$(ENGINE_SIGNOFF) || status=1; \
	$(MAKE) em-ir-level LEVEL=stx_top LEVEL_RUN=$(TOP_SIGNOFF) || status=1; \
	exit $$status

# The report judges supply_em.tcl's log and table itself, so its exit status is not needed here.
em-ir-level:
	$(PYTHON) -c 'import matplotlib' 2>/dev/null || $(PYTHON) -m pip install -q matplotlib
	mkdir -p $(EM_IR_OUT)
	rm -f $(EM_IR_OUT)/$(LEVEL).supply_em.tsv $(EM_IR_OUT)/$(LEVEL).supply_em.log
	-SIGNOFF_RUN=$(LEVEL_RUN) JUDGED_PINS="$(JUDGED_PINS_$(LEVEL))" SUPPLY_EM_TABLE=$(EM_IR_OUT)/$(LEVEL).supply_em.tsv \
	  $(SUPPLY_EM) > $(EM_IR_OUT)/$(LEVEL).supply_em.log 2>&1
	$(PYTHON) scripts/em_ir_report.py --level $(LEVEL) --run $(LEVEL_RUN) --supply-em $(EM_IR_OUT)/$(LEVEL).supply_em \
	  --limits signoff/$(LEVEL).limits.toml --out $(EM_IR_OUT)

# the same report on a copy of the top's run with a voltage file cut short and with a log missing,
# each of which must fail
EM_IR_FAULT := build/em_ir_fault
em-ir-report-fault:
	rm -rf $(EM_IR_FAULT)
	mkdir -p $(EM_IR_FAULT)
	cp -rs $(abspath $(TOP_SIGNOFF)) $(EM_IR_FAULT)/cut
	rm $(EM_IR_FAULT)/cut/ir/VSS.voltage.csv
	head -n 1000 $(TOP_SIGNOFF)/ir/VSS.voltage.csv | sed '$$ s/,[^,]*,[^,]*$$//' > $(EM_IR_FAULT)/cut/ir/VSS.voltage.csv
	! $(MAKE) em-ir-level LEVEL=stx_top LEVEL_RUN=$(EM_IR_FAULT)/cut EM_IR_OUT=$(EM_IR_FAULT)/cut_report
	cp -rs $(abspath $(TOP_SIGNOFF)) $(EM_IR_FAULT)/missing
	rm $(EM_IR_FAULT)/missing/ir/VDD.log
	! $(MAKE) em-ir-level LEVEL=stx_top LEVEL_RUN=$(EM_IR_FAULT)/missing EM_IR_OUT=$(EM_IR_FAULT)/missing_report

# drawn width and spacing of a level's clock trunk nets
TRUNK_ODB ?= build/$(LEVEL)/results/ihp-sg13g2/$(LEVEL)/base/6_final.odb
trunk-check:
	TRUNK_ODB=$(TRUNK_ODB) TRUNK_LEVEL=$(LEVEL) openroad -no_splash -no_init -threads 2 -exit scripts/check_trunk.tcl

# the same check on a trunk segment redrawn at the default width and on another net's wire laid
# beside the trunk at the minimum spacing, each of which must fail
trunk-check-fault:
	TRUNK_ODB=$(TRUNK_ODB) TRUNK_LEVEL=$(LEVEL) bash scripts/check_trunk_fault.sh

# the trunk widening's snap of patches to the manufacturing grid, on a one-net block, and on a copy
# of the widening without the snap, which must fail
.PHONY: trunk-snap trunk-snap-fault
trunk-snap:
	TRUNK_WIDEN_SCRIPT=flow/stx_top/trunk_widen.tcl openroad -no_splash -no_init -threads 1 -exit tests/trunk_snap/run.tcl

trunk-snap-fault:
	rm -rf build/trunk_snap_fault
	mkdir -p build/trunk_snap_fault
	cp flow/stx_top/trunk_nets.tcl build/trunk_snap_fault/
	sed '/^ *lassign \$$grid_edges x0 x1 y0 y1$$/d' flow/stx_top/trunk_widen.tcl >build/trunk_snap_fault/trunk_widen.tcl
	! cmp -s flow/stx_top/trunk_widen.tcl build/trunk_snap_fault/trunk_widen.tcl
	! TRUNK_WIDEN_SCRIPT=build/trunk_snap_fault/trunk_widen.tcl openroad -no_splash -no_init -threads 1 -exit tests/trunk_snap/run.tcl >build/trunk_snap_fault/run.log 2>&1
	grep '^TRUNK SNAP FAIL' build/trunk_snap_fault/run.log

# the keep-out at the engine's clk pin in its abstract on the routed engine, and on a copy with
# another net's wire in the hole, which must fail
.PHONY: clock-pin-keepout-fault
clock-pin-keepout-fault:
	ENGINE_ODB=$(ENGINE_RESULTS)/6_eco.odb ENGINE_LEF=build/stx_top/abstract/stx_engine.lef \
	  bash scripts/clock_pin_keepout_fault.sh

# flat timing of both levels, each mode and corner in a session of its own
FLAT_ENGINE_NETLIST ?= $(ENGINE_RESULTS)/6_eco.v
FLAT_ENGINE_SPEF ?= $(ENGINE_RESULTS)/6_final.spef
FLAT_ENGINE_SPEF_DIR ?= build/signoff/engine_full/parasitics
FLAT_TOP_SPEF_DIR ?= build/signoff/top_full/parasitics
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/$(TOP_STAGE).v
FLAT_ENV = FLAT_TOP_RESULTS=$(TOP_RESULTS) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF) \
	FLAT_ENGINE_SPEF_DIR=$(FLAT_ENGINE_SPEF_DIR) FLAT_TOP_SPEF_DIR=$(FLAT_TOP_SPEF_DIR)
FLAT_OUT ?= build/flat_timing
flat-timing:
	mkdir -p $(FLAT_OUT)
	status=0; \
	for mode in func shift mbist; do for corner in slow fast; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_ENV) sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$$mode.$$corner.log 2>&1 || status=1; \
	  grep -h "^flat \|^FLAT\|^Error" $(FLAT_OUT)/$$mode.$$corner.log || status=1; \
	done; done; exit $$status

# the same timing with the core period cut by a fifth, and with the engine's parasitics missing,
# each of which must fail
flat-timing-fault:
	mkdir -p build/flat_timing_fault
	! FLAT_MODE=func FLAT_CORNER=slow FLAT_PERIOD_SCALE=0.8 $(FLAT_ENV) \
	  sta -no_init -exit scripts/flat_timing.tcl > build/flat_timing_fault/period.log 2>&1
	grep -h "^flat \|^FLAT" build/flat_timing_fault/period.log
	! FLAT_MODE=func FLAT_CORNER=slow $(FLAT_ENV) FLAT_ENGINE_SPEF_DIR=build/flat_timing_fault/none \
	  sta -no_init -exit scripts/flat_timing.tcl > build/flat_timing_fault/parasitics.log 2>&1
	grep -h "^FLAT" build/flat_timing_fault/parasitics.log

# memory BIST through the TAP on the final netlists, with the delays of sign-off's parasitics at each
# corner, and a fault run for each SRAM type that must report its engine and macro
.PHONY: bist-final
BIST_CORNERS ?= typ slow fast
BIST_TOP_SPEF_DIR ?= build/signoff/top_full/parasitics
BIST_ENGINE_SPEF_DIR ?= build/signoff/engine_full/parasitics
bist-final:
	status=0; \
	for corner in $(BIST_CORNERS); do \
	  BIST_FINAL_CORNER=$$corner bash scripts/bist_final.sh $(TOP_RESULTS)/$(TOP_STAGE).v $(ENGINE_RESULTS)/6_eco.v \
	    $(BIST_TOP_SPEF_DIR) $(BIST_ENGINE_SPEF_DIR) || status=1; \
	done; exit $$status

# full build and sign-off of both levels
# The engine is built to GDS, timed by sign-off, repaired by its post-route ECO and signed off whole;
# the top is built to GDS on the repaired engine's views and signed off whole.
# A failing sign-off run does not stop the build, so that every level and script gets its verdict, and
# signoff-verdicts fails at the end unless every run passed.
ENGINE_FINAL_TIMING := build/signoff/engine_final_timing
ENGINE_ECO_TIMING := build/signoff/engine_eco_timing
ENGINE_SIGNOFF := build/signoff/engine_full
TOP_SIGNOFF := build/signoff/top_full
VERDICTS := build/signoff/verdicts
# threads of each sign-off run, so that the engine's and the top's runs share the machine
SIGNOFF_JOBS ?= 6

# wire capacitance or resistance (RC_FIT_ARGS=--resistance) per layer, fitted to a routed level's sign-off
# extraction (flow/stx_engine/setRC.tcl, flow/stx_top/setRC.tcl); RC_SIGTYPE=CLOCK or SIGNAL fits one type
# of net. The defaults are the signed-off engine and its full run's extraction.
RC_ODB ?= $(ENGINE_RESULTS)/6_eco.odb
RC_SPEF ?= $(ENGINE_SIGNOFF)/parasitics/slow_1p08V_125C.spef
.PHONY: rc-fit rc-fit-fault
rc-fit:
	mkdir -p build/rc
	RC_ODB=$(RC_ODB) RC_OUT=build/rc/$(LEVEL)$(RC_SIGTYPE).csv RC_SIGTYPE=$(RC_SIGTYPE) \
	  openroad -no_splash -no_init -threads 2 -exit scripts/rc_layers.tcl
	$(PYTHON) scripts/rc_fit.py build/rc/$(LEVEL)$(RC_SIGTYPE).csv $(RC_SPEF) $(RC_FIT_ARGS)

# the fit on a SPEF with no net, on two nets' lengths and on a resistor without a value, each of which must fail
rc-fit-fault:
	! $(PYTHON) scripts/rc_fit.py tests/cases/rc_fit/lengths.csv tests/cases/rc_fit/no_nets.spef
	! $(PYTHON) scripts/rc_fit.py tests/cases/rc_fit/lengths.csv tests/cases/rc_fit/two_nets.spef --min-length 0
	! $(PYTHON) scripts/rc_fit.py tests/cases/rc_fit/lengths.csv tests/cases/rc_fit/bad_resistor.spef --resistance

# Power estimate of an engine stage database before routing (scripts/power_estimate.tcl), with
# the urban run's pin activity for that database. That activity comes from a sign-off power run on
# the stage, which itself stops at extraction before routing; its failure is expected and ignored,
# and a missing activity file stops the estimate. Not sign-off's figure.
POWER_STAGE ?= 4_cts
POWER_ACTIVITY_RUN = build/signoff/power_$(POWER_STAGE)
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
ENGINE_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
	RM_IHPSG13_1P_512x32_c2_bm_bist
ENGINE_RC ?= flow/stx_engine/setRC.tcl
POWER_ENV = PE_RC=$(ENGINE_RC) \
	PE_LIBS="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach sram,$(ENGINE_SRAMS),$(SRAM_LIB_DIR)/$(sram)_typ_1p20V_25C.lib)" \
	PE_UNITS='u_pass.upper* cost u_pass.u_finish* finish u_pass.u_transition* transition u_pass.u_minimum* minimum \
	  u_pass.offer* candidates u_pass.bypass_entry* bypass u_pass.* pass_control u_backtrace* backtrace u_mbist* mbist \
	  u_fifo* fifo column_* settings write_* load prefix_* read_registers path_* read_registers pointer_* read_registers \
	  res_* output * control'
.PHONY: power-estimate power-estimate-fault
power-estimate:
	-signoff run -j 4 signoff/stx_engine.toml --only power -D stage=$(POWER_STAGE) --out $(POWER_ACTIVITY_RUN) \
	  > build/power_activity_$(POWER_STAGE).log 2>&1
	$(POWER_ENV) PE_ODB=$(ENGINE_RESULTS)/$(POWER_STAGE).odb PE_ACTIVITY=$(POWER_ACTIVITY_RUN)/activity/activity.tcl \
	  PE_OUT=build/power/$(POWER_STAGE) openroad -no_init -no_splash -threads 4 -exit scripts/power_estimate.tcl

# the estimate with one register's pins left out of the activity, which must fail
power-estimate-fault:
	mkdir -p build/power_fault
	grep -v 'top_square' $(POWER_ACTIVITY_RUN)/activity/activity.tcl > build/power_fault/activity.tcl
	$(POWER_ENV) PE_ODB=$(ENGINE_RESULTS)/$(POWER_STAGE).odb PE_ACTIVITY=build/power_fault/activity.tcl \
	  PE_OUT=build/power_fault openroad -no_init -no_splash -threads 4 -exit scripts/power_estimate.tcl \
	  | tee build/power_fault/estimate.log | tail -2
	grep -q 'POWER ESTIMATE FAIL' build/power_fault/estimate.log

.PHONY: signoff engine-final engine-eco engine-eco-timing signoff-engine top-views top-final signoff-top signoff-scripts \
	signoff-verdicts

signoff: signoff-engine signoff-top signoff-scripts signoff-eco eco-scripts
	$(MAKE) signoff-verdicts

engine-final:
	$(MAKE) -C flow/stx_engine finish

engine-eco: engine-final
	-signoff run -j $(SIGNOFF_JOBS) signoff/stx_engine.toml -D stage=6_final --only timing --out $(ENGINE_FINAL_TIMING)
	$(MAKE) -C flow/stx_engine eco SIGNOFF_RUN=$(abspath $(ENGINE_FINAL_TIMING))

signoff-engine: engine-eco
	mkdir -p $(VERDICTS)
	signoff run -j $(SIGNOFF_JOBS) signoff/stx_engine.toml --out $(ENGINE_SIGNOFF) > $(VERDICTS)/stx_engine.log 2>&1; \
	  echo "stx_engine $$?" > $(VERDICTS)/stx_engine.status; tail -1 $(VERDICTS)/stx_engine.log

# The top's views take sign-off's extraction of the repaired engine, so the top can start while the
# engine's full run goes on.
engine-eco-timing: engine-eco
	-signoff run -j $(SIGNOFF_JOBS) signoff/stx_engine.toml --only timing --out $(ENGINE_ECO_TIMING)

top-views: engine-eco-timing
	$(MAKE) -C flow/stx_top abstract ENGINE_ODB=$(abspath $(ENGINE_RESULTS))/6_eco.odb \
	  ENGINE_SPEF_DIR=$(abspath $(ENGINE_ECO_TIMING))/parasitics

top-final: top-views
	$(MAKE) -C flow/stx_top finish

# The top's run reads the engine's full run as its macro report.
signoff-top: top-final signoff-engine
	mkdir -p $(VERDICTS)
	signoff run -j $(SIGNOFF_JOBS) signoff/stx_top.toml --out $(TOP_SIGNOFF) > $(VERDICTS)/stx_top.log 2>&1; \
	  echo "stx_top $$?" > $(VERDICTS)/stx_top.status; tail -1 $(VERDICTS)/stx_top.log

# own scripts on the signed-off databases, each with its verdict
SIGNOFF_SCRIPTS := supply-em-engine supply-em-top ir-check-engine ir-check-top flat-timing \
	scan-shift-final trunk-check-engine trunk-check-top four-state four-state-final views em-ir-report \
	bist-final check-routed antenna-strict-engine antenna-strict-top topmetal-check-top block-diodes-engine \
	block-diodes-top block-diodes-top-fault

signoff-scripts: signoff-engine signoff-top
	$(MAKE) own-scripts

# Each script is a target of its own, so that make -j runs them side by side.
VERDICT_TARGETS := $(addprefix verdict-,$(SIGNOFF_SCRIPTS))
.PHONY: own-scripts $(VERDICT_TARGETS)
own-scripts: $(VERDICT_TARGETS)

$(VERDICT_TARGETS): verdict-%:
	mkdir -p $(VERDICTS)
	$(MAKE) $* > $(VERDICTS)/$*.log 2>&1; echo "$* $$?" > $(VERDICTS)/$*.status; cat $(VERDICTS)/$*.status

signoff-verdicts:
	cat $(VERDICTS)/*.status
	! grep -qv ' 0$$' $(VERDICTS)/*.status

supply-em-engine:
	$(MAKE) supply-em LEVEL=stx_engine LEVEL_RUN=$(ENGINE_SIGNOFF)

supply-em-top:
	$(MAKE) supply-em LEVEL=stx_top LEVEL_RUN=$(TOP_SIGNOFF)

ir-check-engine:
	$(MAKE) ir-check LEVEL=stx_engine LEVEL_RUN=$(ENGINE_SIGNOFF)

ir-check-top:
	$(MAKE) ir-check LEVEL=stx_top LEVEL_RUN=$(TOP_SIGNOFF)

SCAN_SHIFT_WORK ?= build/scan_shift/stx_top_final
scan-shift-final:
	$(PYTHON) scripts/scan_shift.py $(TOP_RESULTS)/$(TOP_STAGE).odb $(ENGINE_RESULTS)/6_eco.odb --top stx_top \
	  --work $(SCAN_SHIFT_WORK)

FOUR_STATE_FINAL_WORK ?= build/four_state_final
four-state-final:
	FOUR_STATE_WORK=$(FOUR_STATE_FINAL_WORK) bash scripts/four_state.sh $(TOP_RESULTS)/1_2_yosys.v

trunk-check-engine:
	$(MAKE) trunk-check LEVEL=stx_engine TRUNK_ODB=$(ENGINE_RESULTS)/6_eco.odb

trunk-check-top:
	$(MAKE) trunk-check LEVEL=stx_top TRUNK_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb

# hand-off views of both levels
# GDS, the engine's abstract and Liberty and both levels' parasitics are copied from the build and
# the sign-off runs; the top's abstract and Liberty, the netlists and one SDC per mode are written
# from the final databases, each in an openroad session of its own.
VIEWS ?= build/views
VIEW_ENGINE_ODB ?= $(ENGINE_RESULTS)/6_eco.odb
VIEW_TOP_ODB ?= $(TOP_RESULTS)/$(TOP_STAGE).odb
VIEW_ABSTRACT ?= build/stx_top/abstract
VIEW_SESSION = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 VIEW_DIR=$(VIEWS) \
	openroad -no_splash -no_init -threads 2 -exit scripts/views.tcl
VIEW_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

.PHONY: views views-check views-fault
views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/stx_engine $(VIEWS)/stx_top $(VIEWS)/logs
	cp $(ENGINE_RESULTS)/6_eco.gds $(VIEWS)/stx_engine/stx_engine.gds
	cp $(TOP_RESULTS)/$(TOP_STAGE).gds $(VIEWS)/stx_top/stx_top.gds
	cp $(VIEW_ABSTRACT)/stx_engine.lef $(VIEWS)/stx_engine/stx_engine.lef
	for pair in $(VIEW_CORNERS); do \
	  corner=$${pair%%:*}; name=$${pair#*:}; \
	  cp $(VIEW_ABSTRACT)/stx_engine_$$corner.lib $(VIEWS)/stx_engine/stx_engine_$$corner.lib || exit 1; \
	  cp $(ENGINE_SIGNOFF)/parasitics/$$name.spef $(VIEWS)/stx_engine/stx_engine_$$corner.spef || exit 1; \
	  cp $(TOP_SIGNOFF)/parasitics/$$name.spef $(VIEWS)/stx_top/stx_top_$$corner.spef || exit 1; \
	done
	VIEW_LEVEL=stx_top VIEW_KIND=lef VIEW_ODB=$(VIEW_TOP_ODB) $(VIEW_SESSION) > $(VIEWS)/logs/stx_top_lef.log 2>&1
	VIEW_LEVEL=stx_engine VIEW_KIND=netlist VIEW_ODB=$(VIEW_ENGINE_ODB) $(VIEW_SESSION) > $(VIEWS)/logs/stx_engine_netlist.log 2>&1
	VIEW_LEVEL=stx_top VIEW_KIND=netlist VIEW_ODB=$(VIEW_TOP_ODB) $(VIEW_SESSION) > $(VIEWS)/logs/stx_top_netlist.log 2>&1
	for corner in slow typ fast; do \
	  VIEW_LEVEL=stx_top VIEW_KIND=lib VIEW_CORNER=$$corner VIEW_ODB=$(VIEW_TOP_ODB) $(VIEW_SESSION) \
	    > $(VIEWS)/logs/stx_top_$$corner.log 2>&1 || exit 1; \
	done
	for mode in func shift mbist; do \
	  VIEW_LEVEL=stx_engine VIEW_KIND=sdc VIEW_MODE=$$mode VIEW_ODB=$(VIEW_ENGINE_ODB) $(VIEW_SESSION) \
	    > $(VIEWS)/logs/stx_engine_$$mode.log 2>&1 || exit 1; \
	  VIEW_LEVEL=stx_top VIEW_KIND=sdc VIEW_MODE=$$mode VIEW_ODB=$(VIEW_TOP_ODB) $(VIEW_SESSION) \
	    > $(VIEWS)/logs/stx_top_$$mode.log 2>&1 || exit 1; \
	done
	$(MAKE) views-check

views-check:
	$(PYTHON) scripts/check_views.py $(VIEWS)

# the check on a Liberty cut short, on an SDC whose core period was edited, and on a missing SPEF,
# each of which must fail
VIEWS_FAULT := build/views_fault
views-fault:
	for fault in liberty sdc spef; do \
	  rm -rf $(VIEWS_FAULT)/$$fault; mkdir -p $(VIEWS_FAULT)/$$fault; \
	  cp -al $(VIEWS)/stx_engine $(VIEWS)/stx_top $(VIEWS)/slack $(VIEWS_FAULT)/$$fault/ || exit 1; \
	done
	head -c 100000 $(VIEWS)/stx_engine/stx_engine_slow.lib > $(VIEWS_FAULT)/liberty/stx_engine/cut.lib
	mv $(VIEWS_FAULT)/liberty/stx_engine/cut.lib $(VIEWS_FAULT)/liberty/stx_engine/stx_engine_slow.lib
	sed 's/-period 8.696000/-period 8.000000/' $(VIEWS)/stx_engine/stx_engine_func.sdc > $(VIEWS_FAULT)/sdc/stx_engine/edited.sdc
	mv $(VIEWS_FAULT)/sdc/stx_engine/edited.sdc $(VIEWS_FAULT)/sdc/stx_engine/stx_engine_func.sdc
	rm $(VIEWS_FAULT)/spef/stx_top/stx_top_fast.spef
	for fault in liberty:stx_engine_slow.lib sdc:"written SDC gives" spef:stx_top_fast.spef; do \
	  ! $(PYTHON) scripts/check_views.py $(VIEWS_FAULT)/$${fault%%:*} > $(VIEWS_FAULT)/$${fault%%:*}.log 2>&1 || exit 1; \
	  grep "^FAULT.*$${fault#*:}" $(VIEWS_FAULT)/$${fault%%:*}.log || exit 1; \
	  tail -1 $(VIEWS_FAULT)/$${fault%%:*}.log; \
	done

# tables of doc/integration.rst and doc/specification.rst, from the final databases, the views and
# the top's sign-off run
.PHONY: integration-tables integration-tables-fault
integration-tables:
	$(PYTHON) scripts/integration_tables.py --top-odb $(VIEW_TOP_ODB) --engine-odb $(VIEW_ENGINE_ODB) \
	  --views $(VIEWS) --run $(TOP_SIGNOFF) --abstract $(VIEW_ABSTRACT)

# the tap currents against a report whose power was raised, which must fail
integration-tables-fault:
	rm -rf build/integration_fault
	mkdir -p build/integration_fault
	ln -s $(abspath $(TOP_SIGNOFF))/ir build/integration_fault/ir
	sed -E 's/"power_mw": ([0-9.]+)/"power_mw": 2\1/' $(TOP_SIGNOFF)/report.json > build/integration_fault/report.json
	! $(PYTHON) -c 'import sys; sys.path.insert(0, "scripts"); import integration_tables; \
	  integration_tables.tap_table("build/integration_fault", "signoff/stx_top.toml")'

# routed levels, Metal2 to Metal5, from their GDS
.PHONY: routed-pictures
routed-pictures:
	klayout -b -r scripts/layout_picture.py -rd gds=$(TOP_RESULTS)/$(TOP_STAGE).gds -rd out=runs/pictures/top_routed.png
	klayout -b -r scripts/layout_picture.py -rd gds=$(ENGINE_RESULTS)/6_eco.gds -rd out=runs/pictures/engine_routed.png

# the engine's antenna diodes over its SRAMs
.PHONY: engine-diode-picture
engine-diode-picture:
	mkdir -p build/pictures
	PICTURE_ODB=$(ENGINE_RESULTS)/6_eco.odb PICTURE_CSV=build/pictures/engine_diodes.csv \
	  openroad -no_splash -no_init -threads 1 -exit scripts/diode_cells.tcl
	$(PYTHON) scripts/diode_picture.py build/pictures/engine_diodes.csv runs/pictures/engine_diodes.png \
	  "stx_engine after the post-route ECO, antenna diodes"

# placed top with its cells coloured by unit
.PHONY: top-placed-picture
top-placed-picture:
	mkdir -p build/pictures
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_CSV=build/pictures/top_placed.csv \
	  openroad -no_splash -no_init -threads 1 -exit scripts/unit_cells.tcl
	$(PYTHON) scripts/unit_picture.py build/pictures/top_placed.csv runs/pictures/top_placed.png \
	  "stx_top after placement, cells by unit"

# release 1.4: the functional ECO's copy of the sources
# rtl/, model/ and tb/ stay release 1.3's; the patches in eco/ are applied to a copy, and the copy's
# design file names the patched files.
ECO_SOURCE := build/eco/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
.PHONY: eco-source eco-function eco-mutants
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 --batch --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	$(PYTHON) -c 'import json, sys; design = json.load(open("design.json")); \
	  move = lambda path: sys.argv[1] + "/" + path if path.split("/")[0] in ("rtl", "model", "tb") else path; \
	  design["files"] = [move(path) for path in design["files"]]; \
	  design["bench"]["files"] = [move(path) for path in design["bench"]["files"]]; \
	  design["bench"]["inc"] = [move(path) for path in design["bench"]["inc"]]; \
	  design["model"] = move(design["model"]); \
	  design["bench"]["plusargs"] += [line.strip() for line in open("eco/bench_plusargs") if line.strip()]; \
	  json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=1)' $(ECO_SOURCE)

eco-function: eco-source
	signoff run signoff/stx_top_eco.toml --only lock,design,bench --out build/signoff/function_eco

eco-mutants: eco-source
	signoff run signoff/stx_top_eco.toml --only mutants --out build/signoff/mutants_eco

# the ECO on the released top: patched synthesis, the plan of changed cones, the layout ECO
ECO_RESULTS := build/stx_top/results/ihp-sg13g2/stx_top/eco
ECO_SIGNOFF := build/signoff/eco_full
.PHONY: eco-synth eco-plan eco-layout signoff-eco
eco-synth: eco-source
	$(MAKE) -C flow/stx_top_eco synth

eco-plan: eco-synth
	mkdir -p build/eco/plan
	ECO_START_ODB=$(TOP_RESULTS)/6_final.odb ECO_INSTANCES=build/eco/plan/instances.txt \
	  openroad -no_splash -no_init -threads 1 -exit flow/stx_top_eco/instances.tcl > build/eco/plan/instances.log 2>&1
	$(PYTHON) scripts/eco_plan.py $(TOP_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v \
	  --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --lib build/stx_top/abstract/stx_engine_typ.lib --held build/eco/plan/instances.txt \
	  --out build/eco/plan.tsv --work build/eco/plan

eco-layout: eco-plan
	$(MAKE) -C flow/stx_top_eco layout

# sign-off of the ECO'd top, after the top's own, on that run's parasitics
signoff-eco: signoff-top
	$(MAKE) eco-layout
	mkdir -p $(VERDICTS)
	signoff run -j $(SIGNOFF_JOBS) signoff/stx_top_eco.toml --out $(ECO_SIGNOFF) > $(VERDICTS)/stx_top_eco.log 2>&1; \
	  echo "stx_top_eco $$?" > $(VERDICTS)/stx_top_eco.status; tail -1 $(VERDICTS)/stx_top_eco.log

# pictures of the ECO's cells on the released top, whole and round the ECO's area
.PHONY: eco-picture
eco-picture:
	ECO_ODB=$(ECO_RESULTS)/6_final.odb ECO_CELLS=build/eco/cells.csv \
	  openroad -no_splash -no_init -threads 1 -exit scripts/eco_cells.tcl > build/eco/cells.log 2>&1
	$(PYTHON) scripts/eco_picture.py build/eco/cells.csv build/eco/plan.tsv \
	  runs/pictures/top_eco_cells.png runs/pictures/top_eco_area.png

# own scripts on the ECO'd top, after those of release 1.3's levels, whose folders they share
ECO_ENV = TOP_RESULTS=$(ECO_RESULTS) TOP_SIGNOFF=$(ECO_SIGNOFF) FLAT_TOP_SPEF_DIR=$(ECO_SIGNOFF)/parasitics \
	BIST_TOP_SPEF_DIR=$(ECO_SIGNOFF)/parasitics
ECO_SCRIPTS := supply-em-top ir-check-top flat-timing scan-shift-final trunk-check-top four-state-eco \
	four-state-final views em-ir-report bist-final antenna-strict-top topmetal-check-top block-diodes-top
ECO_VERDICT_TARGETS := $(addprefix eco-verdict-,$(ECO_SCRIPTS))
.PHONY: eco-scripts eco-own-scripts four-state-eco $(ECO_VERDICT_TARGETS)
eco-scripts: signoff-eco signoff-scripts
	$(MAKE) eco-own-scripts

eco-own-scripts: $(ECO_VERDICT_TARGETS)

$(ECO_VERDICT_TARGETS): eco-verdict-%:
	mkdir -p $(VERDICTS)
	$(MAKE) $* $(ECO_ENV) FLAT_OUT=build/flat_timing_eco VIEWS=build/views_eco EM_IR_OUT=build/em_ir_eco \
	  BIST_FINAL_WORK=build/bist_final_eco FOUR_STATE_FINAL_WORK=build/four_state_final_eco \
	  SCAN_SHIFT_WORK=build/scan_shift/stx_top_eco > $(VERDICTS)/eco-$*.log 2>&1; \
	  echo "eco-$* $$?" > $(VERDICTS)/eco-$*.status; cat $(VERDICTS)/eco-$*.status

four-state-eco: eco-source
	FOUR_STATE_WORK=build/four_state_eco bash scripts/four_state.sh RTL $(ECO_SOURCE)/rtl
