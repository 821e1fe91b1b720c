include = "signoff/stx_top.limits.toml"
name = "stx_top_eco"
design = "build/eco/source/design.json"

# Release 1.4 is a functional ECO on release 1.3's routed top (flow/stx_top_eco/eco.tcl). The design file
# is the patched copy of the sources that make eco-source writes, and the synthesized netlist is
# the patched RTL's, synthesized with the top's own settings.
[vars]
base = "build/stx_top/results/ihp-sg13g2/stx_top/base"
results = "build/stx_top/results/ihp-sg13g2/stx_top/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The 57 new registers of the frame number, the record's bits 7 to 0 and the stream's bits 7 to 0, and
# the 28 new tck registers of the TAP's status and the core reset's two tck synchronizers, are added clock
# sinks, and new leaf buffers carry the registers that the record clock gate's full
# leaves (eight sinks each once the frame number joins, eight the limit) can't take; they hang on
# one new tap buffer placed at the gate (eco_tap_*), so that the gate's load grows by one input
# pin; no buffer or wire of the tree is changed. The 87 removed cells, as the ECO's log lists
# them, are the read multiplexer of apb_prdata[1:0] before the ID and STATUS.RESTART_BUSY changed,
# the restart request's gates before a RESTART joined an open restart, the TAP's capture gates
# of BIST_STATUS bits 0 to 23 that took the synchronized state and the sequencer's fail bits, with
# their select buffers, before the run state was held on tck, and the tie cells that held
# stx_data[7:0] at 0.
except = [
  "u_collect.frame_number[0]$_DFF_PN0_",
  "u_collect.frame_number[1]$_DFF_PN0_",
  "u_collect.frame_number[2]$_DFF_PN0_",
  "u_collect.frame_number[3]$_DFF_PN0_",
  "u_collect.frame_number[4]$_DFF_PN0_",
  "u_collect.frame_number[5]$_DFF_PN0_",
  "u_collect.frame_number[6]$_DFF_PN0_",
  "u_collect.frame_number[7]$_DFF_PN0_",
  "u_collect.frame_started$_DFFE_PN0P_",
  "u_collect.record_data[0]$_DFF_PN0_",
  "u_collect.record_data[1]$_DFF_PN0_",
  "u_collect.record_data[2]$_DFF_PN0_",
  "u_collect.record_data[3]$_DFF_PN0_",
  "u_collect.record_data[4]$_DFF_PN0_",
  "u_collect.record_data[5]$_DFF_PN0_",
  "u_collect.record_data[6]$_DFF_PN0_",
  "u_collect.record_data[7]$_DFF_PN0_",
  "u_stream_tx.entry[0][0]$_DFF_PN0_",
  "u_stream_tx.entry[0][1]$_DFF_PN0_",
  "u_stream_tx.entry[0][2]$_DFF_PN0_",
  "u_stream_tx.entry[0][3]$_DFF_PN0_",
  "u_stream_tx.entry[0][4]$_DFF_PN0_",
  "u_stream_tx.entry[0][5]$_DFF_PN0_",
  "u_stream_tx.entry[0][6]$_DFF_PN0_",
  "u_stream_tx.entry[0][7]$_DFF_PN0_",
  "u_stream_tx.entry[1][0]$_DFF_PN0_",
  "u_stream_tx.entry[1][1]$_DFF_PN0_",
  "u_stream_tx.entry[1][2]$_DFF_PN0_",
  "u_stream_tx.entry[1][3]$_DFF_PN0_",
  "u_stream_tx.entry[1][4]$_DFF_PN0_",
  "u_stream_tx.entry[1][5]$_DFF_PN0_",
  "u_stream_tx.entry[1][6]$_DFF_PN0_",
  "u_stream_tx.entry[1][7]$_DFF_PN0_",
  "u_stream_tx.entry[2][0]$_DFF_PN0_",
  "u_stream_tx.entry[2][1]$_DFF_PN0_",
  "u_stream_tx.entry[2][2]$_DFF_PN0_",
  "u_stream_tx.entry[2][3]$_DFF_PN0_",
  "u_stream_tx.entry[2][4]$_DFF_PN0_",
  "u_stream_tx.entry[2][5]$_DFF_PN0_",
  "u_stream_tx.entry[2][6]$_DFF_PN0_",
  "u_stream_tx.entry[2][7]$_DFF_PN0_",
  "u_stream_tx.entry[3][0]$_DFF_PN0_",
  "u_stream_tx.entry[3][1]$_DFF_PN0_",
  "u_stream_tx.entry[3][2]$_DFF_PN0_",
  "u_stream_tx.entry[3][3]$_DFF_PN0_",
  "u_stream_tx.entry[3][4]$_DFF_PN0_",
  "u_stream_tx.entry[3][5]$_DFF_PN0_",
  "u_stream_tx.entry[3][6]$_DFF_PN0_",
  "u_stream_tx.entry[3][7]$_DFF_PN0_",
  "u_stream_tx.stx_data[0]$_DFFE_PN0P_",
  "u_stream_tx.stx_data[1]$_DFFE_PN0P_",
  "u_stream_tx.stx_data[2]$_DFFE_PN0P_",
  "u_stream_tx.stx_data[3]$_DFFE_PN0P_",
  "u_stream_tx.stx_data[4]$_DFFE_PN0P_",
  "u_stream_tx.stx_data[5]$_DFFE_PN0P_",
  "u_stream_tx.stx_data[6]$_DFFE_PN0P_",
  "u_stream_tx.stx_data[7]$_DFFE_PN0P_",
  "u_core_reset_tck_sync.stage1$_DFF_PN0_",
  "u_core_reset_tck_sync.stage2$_DFF_PN0_",
  "u_core_reset_tck_hold.stage1$_DFF_PN0_",
  "u_core_reset_tck_hold.stage2$_DFF_PN0_",
  "u_tap.waiting_held$_DFF_PN0_",
  "u_tap.running_last$_DFF_PN0_",
  "u_tap.running_held$_DFF_PN0_",
  "u_tap.done_held$_DFF_PN0_",
  "u_tap.fail_held[0]$_DFFE_PN0P_",
  "u_tap.fail_held[1]$_DFFE_PN0P_",
  "u_tap.fail_held[2]$_DFFE_PN0P_",
  "u_tap.fail_held[3]$_DFFE_PN0P_",
  "u_tap.fail_held[4]$_DFFE_PN0P_",
  "u_tap.fail_held[5]$_DFFE_PN0P_",
  "u_tap.fail_held[6]$_DFFE_PN0P_",
  "u_tap.fail_held[7]$_DFFE_PN0P_",
  "u_tap.fail_held[8]$_DFFE_PN0P_",
  "u_tap.fail_held[9]$_DFFE_PN0P_",
  "u_tap.fail_held[10]$_DFFE_PN0P_",
  "u_tap.fail_held[11]$_DFFE_PN0P_",
  "u_tap.fail_held[12]$_DFFE_PN0P_",
  "u_tap.fail_held[13]$_DFFE_PN0P_",
  "u_tap.fail_held[14]$_DFFE_PN0P_",
  "u_tap.fail_held[15]$_DFFE_PN0P_",
  "u_tap.fail_held[16]$_DFFE_PN0P_",
  "u_tap.fail_held[17]$_DFFE_PN0P_",
  "u_tap.fail_held[18]$_DFFE_PN0P_",
  "u_tap.fail_held[19]$_DFFE_PN0P_",
  "eco_leaf_*",
  "eco_tap_*",
  "_12928_", "_12930_", "_12935_", "_12936_", "_12938_", "_12939_", "_12941_", "_12942_",
  "_13881_", "_13882_", "_13884_", "_13885_", "_13886_", "_13892_", "_13893_", "_13894_",
  "_13895_", "_13896_", "_13898_", "_13899_", "_13901_", "_13903_", "_13904_", "_13906_",
  "_13907_", "_13909_", "_13910_", "_13912_", "_13913_", "_13914_", "_13915_", "_13916_",
  "_13917_", "_13918_", "_13919_", "_13920_", "_13921_", "_13922_", "_13924_", "_13925_",
  "_13926_", "_13927_", "_13928_", "_13929_", "_13930_", "_13931_", "_13932_", "_13933_",
  "_13934_", "_13935_", "_13936_", "_13937_", "_13938_", "_13939_", "_13940_", "_13941_",
  "_13942_", "_13943_", "_13944_", "_13945_", "_13946_", "_13947_", "_13948_", "_13949_",
  "_13954_", "_13955_", "_13956_", "_13958_", "_13959_", "_13963_", "_13964_", "_13965_",
  "_13966_", "_14519_", "_14520_", "_14641__20", "_14642__21", "_14643__22", "_14644__23", "_14645__24",
  "_14646__25", "_14647__26", "_14648__27", "fanout1303", "fanout331", "fanout332", "fanout333"]
reason = "The ECO adds the new registers to existing clock leaves and to new leaves behind a tap buffer at the record clock gate, and removes the cells that the changed cones no longer use."

# targets of the ECO
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "eco_cells_over_synthesis"
value = "cells_added - 2 * (synth_cells - 11832)"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.30

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# within 1% of release 1.3's 158.673 mW (top_full of build rel14)
[[goal]]
figure = "power_mw"
min = 157.09
max = 160.26

# release 1.3's column times (top_full of build rel14)
[[goal]]
figure = "bench_column_cycles"
min = 16734
max = 16734

[[goal]]
figure = "bench_burst_column_cycles"
min = 17973
max = 17973

[[goal]]
figure = "bench_column_latency"
min = 32421
max = 32421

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
to = ["u_core_reset_apb_sync.stage1", "u_core_reset_apb_sync.stage2", "u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_core_reset_tck_sync.stage1", "u_core_reset_tck_sync.stage2", "u_core_reset_tck_hold.stage1", "u_core_reset_tck_hold.stage2"]
reason = "rst_n is asserted asynchronously and released through a two-flop synchronizer in each domain that it resets. In the tck domain a second two-flop synchronizer follows the first, and its flops are reset by the first one's output, which is rst_n itself in scan mode."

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
scheme = "qualified"
from = ["u_mbist_seq.fail"]
to = ["u_tap.fail_held"]
reason = "The TAP loads the fail flags only in the cycle after the synchronized done rises. The sequencer loaded them a core cycle before its done rose and holds them until the next BIST start, and a core reset, which clears them, also clears fail_held and done_held at once through u_core_reset_tck_sync and u_core_reset_tck_hold."

# ports without logic behind them
[[allow]]
what = "constant_output"
names = ["apb_pready", "apb_prdata[31]"]
reason = "The register file answers every access without wait states, and no register has a bit 31."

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
