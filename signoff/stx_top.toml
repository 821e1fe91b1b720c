include = "signoff/stx_top.limits.toml"
design = "design.json"

# The flow's database is signed off; -D stage=6_eco signs off the post-route ECO's.
[vars]
results = "build/stx_top/results/ihp-sg13g2/stx_top/base"
stage = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/$stage.gds"

# test-mode port budgets
# The locked budgets cover func and mbist; shift mode keeps the same
# budgets on the functional ports.
[[timing.port]]
name = "disp_*"
modes = ["shift"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]

[[timing.port]]
name = "stx_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# jtag and scan
[[timing.port]]
name = "jtag_*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "trst_n"
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# resets from the tester in shift mode
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# supply taps
# Three taps for each rail on the north edge and three on the south edge, at a sixth, a half and
# five sixths of the die's width, where the chip's core ring lands. Each lies on the TopMetal2 pair
# 36 um inside its edge (flow/stx_top/pdn.tcl), the first that crosses the engines' straps.
[power]
# each engine at its own sign-off figure, rounded up (36.935 mW in run engine_full of build s20,
# bench run urban from its first row write to its last release)
macro_mw.stx_engine = 36.94
sources.VDD = [["TopMetal2", 601.60, 54.78], ["TopMetal2", 1804.80, 54.78], ["TopMetal2", 3008.00, 54.78], ["TopMetal2", 601.60, 2617.70], ["TopMetal2", 1804.80, 2617.70], ["TopMetal2", 3008.00, 2617.70]]
sources.VSS = [["TopMetal2", 601.60, 39.78], ["TopMetal2", 1804.80, 39.78], ["TopMetal2", 3008.00, 39.78], ["TopMetal2", 601.60, 2602.70], ["TopMetal2", 1804.80, 2602.70], ["TopMetal2", 3008.00, 2602.70]]

# power goal of release 1.2, from 219.22 mW in release 1.1
[[goal]]
figure = "power_mw"
max = 187

[[mode]]
name = "func"
sdc = ["constraints/stx_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stx_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/stx_top/mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_2P_512x16_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_n", "u_apb_regs.restart_request", "u_control.restart_busy", "u_mbist_seq.bist_ack", "u_mbist_seq.done", "u_mbist_seq.running", "u_mbist_seq.waiting", "u_settings.acknowledge", "u_tap.bist_request", "u_core_reset_sync.stage2"]
reason = "Each is a level that is held until the other side answers, or a status flag, and enters the other domain through a two-flop synchronizer."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_apb_sync.stage1", "u_core_reset_apb_sync.stage2", "u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "rst_n is asserted asynchronously and released through a two-flop synchronizer in each domain that it resets."

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
reason = "presetn is asserted asynchronously and released through the APB domain's two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.transfer"]
to = ["u_settings.settings"]
reason = "The settings copy is loaded only while the request, synchronized into the core domain, is up, and the transfer register holds still from the request until the acknowledge returns."

[[crossing]]
scheme = "static"
from = ["u_mbist_seq.fail"]
to = ["u_tap.data_shift"]
reason = "In this design (release 1.3's RTL) BIST_STATUS captures the fail flags raw while done comes through a two-flop synchronizer. The sequencer holds the flags from before done rises until the next BIST start, but a core reset alone clears them at once while the synchronized done reads 1 for up to two more tck edges, so a capture in that window reads done with the fail flags 0. The ECO'd top (stx_top_eco.toml) loads done and fail into tck registers together and clears them with the core reset."

# ports without logic behind them
[[allow]]
what = "constant_output"
names = ["apb_pready", "apb_prdata[31]", "stx_data[0]", "stx_data[1]", "stx_data[2]", "stx_data[3]", "stx_data[4]", "stx_data[5]", "stx_data[6]", "stx_data[7]"]
reason = "The register file answers every access without wait states, no register has a bit 31, and bits 7 to 0 of every stixel record are reserved as 0."

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "Registers are word-aligned, so the byte address bits are not decoded, and no register is wider than 30 bits."

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are replaced and the chains stitched in the floorplan step. Each core chain enters its engine straight from its scan_in port, where the RTL ties the engine's scan_in to 0, and functional mode holds scan_en, scan_mode and the scan inputs low."

[[macro]]
name = "stx_engine"
report = "build/signoff/engine_full/report.json"
gds = "build/stx_engine/results/ihp-sg13g2/stx_engine/base/6_eco.gds"
lef = "build/stx_top/abstract/stx_engine.lef"
lib = { slow = "build/stx_top/abstract/stx_engine_slow.lib", typical = "build/stx_top/abstract/stx_engine_typ.lib", fast = "build/stx_top/abstract/stx_engine_fast.lib" }

# coverage items that no input reaches
[[coverage.exclude]]
module = "stx_engine_backtrace"
text = ["default: begin"]
reason = "The state register has seven of its eight codes in use, and no transition leads to code 7."

[[coverage.exclude]]
module = "stx_engine_pass"
text = ["if (prologue_index == LAST_PROLOGUE)"]
reason = "With UPPER_BOUNDS = 2 the prologue has one slot and LAST_PROLOGUE is 0, so prologue_index is 0 at every prologue slot and the else arm is never taken."

[[coverage.exclude]]
module = "stx_mbist"
text = ["if (start) begin"]
reason = "The register bank's clock gate opens only with start or busy, and busy is low in the idle state, so an idle clock edge without start comes only with scan_en high, where the flops shift their chain instead."

[[coverage.exclude]]
module = "stx_mbist_seq"
text = ["default: begin"]
reason = "The state register has seven of its eight codes in use, and no transition leads to code 7."

[[coverage.exclude]]
module = "stx_top_control"
text = ["default: begin"]
reason = "The restart state register uses codes 0 to 4, and no transition leads to codes 5 to 7."

[[coverage.exclude]]
module = "stx_top_settings"
text = ["else if (apply)"]
reason = "The settings register's clock gate opens only with apply, so a clock edge without apply comes only with scan_en high, where the flops shift their chain instead."

# faults of the project's own checks
# Each runs in the sign-off's copy of the project and its build, so every path is relative.
[[fault]]
name = "four_state_reset"
build = '''sed -i "0,/done <= 1'b0;/{/done <= 1'b0;/d}" rtl/stx_mbist.v'''
command = "bash scripts/four_state.sh RTL"
says = "unknown outputs after reset"

[[fault]]
name = "scan_shift_chain"
build = "cp tests/cases/scan_shift/broken_chain.v tests/cases/scan_shift/two_chains.v"
command = "python3 scripts/scan_shift.py tests/cases/scan_shift/two_chains.v --work build/scan_shift/two_chains"
says = "shifted bit 4 differs"
