SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export TMPDIR := /tmp

ENGINE_RESULTS := build/stx_engine/results/ihp-sg13g2/stx_engine/base
TOP_RESULTS := build/stx_top/results/ihp-sg13g2/stx_top/base

.PHONY: all cases model-check cases-check function function-engine function-top \
	mutants mutants-engine mutants-top engine-gpl engine-place top-synth top-place \
	abstract early early-engine early-top check-placed check-placed-fault proofs ci clean \
	coverage four-state four-state-netlist four-state-fault scan-shift scan-shift-top scan-shift-fixture \
	supply-em ir-check supply-em-fault ir-check-fault trunk-check trunk-check-fault flat-timing flat-timing-fault four-state-final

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

# the same check on a placed engine with a macro turned, which must fail
check-placed-fault:
	bash scripts/check_placed_fault.sh

ci:
	bash .ci/run

clean:
	rm -rf build/*

# proof of the hold false path to the engines' reset pins, and its fault run
ENGINE_NETLIST := $(ENGINE_RESULTS)/1_2_yosys.v
proofs: engine-gpl
	PROOF_NETLIST=$(ENGINE_NETLIST) sta -no_init -exit tests/proofs/engine_reset_fanout.tcl
	! PROOF_SCAN_MODE=1 PROOF_NETLIST=$(ENGINE_NETLIST) sta -no_init -exit tests/proofs/engine_reset_fanout.tcl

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

# drawn width and spacing of a level's clock trunk nets
TRUNK_ODB ?= build/$(LEVEL)/results/ihp-sg13g2/$(LEVEL)/base/6_final.odb
trunk-check:
	TRUNK_ODB=$(TRUNK_ODB) TRUNK_LEVEL=$(LEVEL) openroad -no_splash -no_init -threads 2 -exit scripts/check_trunk.tcl

# the same check on a trunk segment redrawn at the default width and on another net's wire laid
# beside the trunk at the minimum spacing, each of which must fail
trunk-check-fault:
	TRUNK_ODB=$(TRUNK_ODB) TRUNK_LEVEL=$(LEVEL) bash scripts/check_trunk_fault.sh

# flat timing of both levels, each mode and corner in a session of its own
FLAT_ENGINE_NETLIST ?= $(ENGINE_RESULTS)/6_eco.v
FLAT_ENGINE_SPEF ?= $(ENGINE_RESULTS)/6_final.spef
FLAT_ENGINE_SPEF_DIR ?= build/signoff/engine_full/parasitics
FLAT_TOP_SPEF_DIR ?= build/signoff/top_full/parasitics
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_ENV = FLAT_TOP_RESULTS=$(TOP_RESULTS) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF) \
	FLAT_ENGINE_SPEF_DIR=$(FLAT_ENGINE_SPEF_DIR) FLAT_TOP_SPEF_DIR=$(FLAT_TOP_SPEF_DIR)
flat-timing:
	mkdir -p build/flat_timing
	status=0; \
	for mode in func shift mbist; do for corner in slow fast; do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_ENV) sta -no_init -exit scripts/flat_timing.tcl > build/flat_timing/$$mode.$$corner.log 2>&1 || status=1; \
	  grep -h "^flat \|^FLAT\|^Error" build/flat_timing/$$mode.$$corner.log || status=1; \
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
	  BIST_FINAL_CORNER=$$corner bash scripts/bist_final.sh $(TOP_RESULTS)/6_final.v $(ENGINE_RESULTS)/6_eco.v \
	    $(BIST_TOP_SPEF_DIR) $(BIST_ENGINE_SPEF_DIR) || status=1; \
	done; exit $$status

# full build and sign-off of both levels
# Each level is built to GDS, timed by sign-off, repaired by its post-route ECO and signed off whole.
# A failing sign-off run does not stop the build, so that every level and script gets its verdict, and
# signoff-verdicts fails at the end unless every run passed.
ENGINE_FINAL_TIMING := build/signoff/engine_final_timing
ENGINE_ECO_TIMING := build/signoff/engine_eco_timing
ENGINE_SIGNOFF := build/signoff/engine_full
TOP_FINAL_TIMING := build/signoff/top_final_timing
TOP_SIGNOFF := build/signoff/top_full
VERDICTS := build/signoff/verdicts

# wire capacitance per layer, fitted to a routed level's sign-off extraction (flow/stx_top/setRC.tcl)
RC_ODB ?= $(ENGINE_RESULTS)/6_final.odb
RC_SPEF ?= build/signoff/engine_final_timing/parasitics/slow_1p08V_125C.spef
.PHONY: rc-fit rc-fit-fault
rc-fit:
	mkdir -p build/rc
	RC_ODB=$(RC_ODB) RC_OUT=build/rc/$(LEVEL).csv openroad -no_splash -no_init -threads 2 -exit scripts/rc_layers.tcl
	$(PYTHON) scripts/rc_fit.py build/rc/$(LEVEL).csv $(RC_SPEF)

# the fit on a SPEF with no net and on two nets' lengths, each of which must fail
rc-fit-fault:
	! $(PYTHON) scripts/rc_fit.py tests/cases/rc_fit/lengths.csv tests/cases/rc_fit/no_nets.spef
	! $(PYTHON) scripts/rc_fit.py tests/cases/rc_fit/lengths.csv tests/cases/rc_fit/two_nets.spef --min-length 0

.PHONY: signoff engine-final engine-eco engine-eco-timing signoff-engine top-views top-final top-eco signoff-top signoff-scripts \
	signoff-verdicts

signoff: signoff-engine signoff-top signoff-scripts
	$(MAKE) signoff-verdicts

engine-final:
	$(MAKE) -C flow/stx_engine finish

engine-eco: engine-final
	-signoff run signoff/stx_engine.toml -D stage=6_final --only timing --out $(ENGINE_FINAL_TIMING)
	$(MAKE) -C flow/stx_engine eco SIGNOFF_RUN=$(abspath $(ENGINE_FINAL_TIMING))

signoff-engine: engine-eco
	mkdir -p $(VERDICTS)
	signoff run signoff/stx_engine.toml --out $(ENGINE_SIGNOFF) > $(VERDICTS)/stx_engine.log 2>&1; \
	  echo "stx_engine $$?" > $(VERDICTS)/stx_engine.status; tail -1 $(VERDICTS)/stx_engine.log

# The top's views take sign-off's extraction of the repaired engine, so the top can start while the
# engine's full run goes on.
engine-eco-timing: engine-eco
	-signoff run signoff/stx_engine.toml --only timing --out $(ENGINE_ECO_TIMING)

top-views: engine-eco-timing
	$(MAKE) -C flow/stx_top abstract ENGINE_ODB=$(abspath $(ENGINE_RESULTS))/6_eco.odb \
	  ENGINE_SPEF_DIR=$(abspath $(ENGINE_ECO_TIMING))/parasitics

top-final: top-views
	$(MAKE) -C flow/stx_top finish

# The top's post-route ECO is not part of the build: its detailed route broke two trunk nets in one
# attempt and did not converge in others (runs/top_route.rst), so the top is signed off on 6_final.
top-eco: top-final
	-signoff run signoff/stx_top.toml --only timing --out $(TOP_FINAL_TIMING)
	$(MAKE) -C flow/stx_top eco SIGNOFF_RUN=$(abspath $(TOP_FINAL_TIMING))

# The top's run reads the engine's full run as its macro report.
signoff-top: top-final signoff-engine
	mkdir -p $(VERDICTS)
	signoff run signoff/stx_top.toml --out $(TOP_SIGNOFF) > $(VERDICTS)/stx_top.log 2>&1; \
	  echo "stx_top $$?" > $(VERDICTS)/stx_top.status; tail -1 $(VERDICTS)/stx_top.log

# own scripts on the signed-off databases, each with its verdict
SIGNOFF_SCRIPTS := supply-em-engine supply-em-top ir-check-engine ir-check-top flat-timing \
	scan-shift-final trunk-check-engine trunk-check-top four-state four-state-final

signoff-scripts: signoff-engine signoff-top
	mkdir -p $(VERDICTS)
	for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) $$script > $(VERDICTS)/$$script.log 2>&1; echo "$$script $$?" > $(VERDICTS)/$$script.status; \
	  cat $(VERDICTS)/$$script.status; \
	done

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

scan-shift-final:
	$(PYTHON) scripts/scan_shift.py $(TOP_RESULTS)/6_final.odb $(ENGINE_RESULTS)/6_eco.odb --top stx_top \
	  --work build/scan_shift/stx_top_final

four-state-final:
	bash scripts/four_state.sh $(TOP_RESULTS)/1_2_yosys.v

trunk-check-engine:
	$(MAKE) trunk-check LEVEL=stx_engine TRUNK_ODB=$(ENGINE_RESULTS)/6_eco.odb

trunk-check-top:
	$(MAKE) trunk-check LEVEL=stx_top TRUNK_ODB=$(TOP_RESULTS)/6_final.odb
