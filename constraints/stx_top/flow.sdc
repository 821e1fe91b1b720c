# The flow reads a copy of this file from its results folder, so func.sdc is found beside the
# original, which FLOW_SDC names.
source [file join [file dirname $::env(FLOW_SDC)] func.sdc]

# scan enable
# The flow leaves scan_en free, so that the shift paths between scan flops get their hold repair
# in the one functional session. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -max 3.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_en]

# scan_en toggles only while the tester shifts at 40 ns (shift mode, where sign-off times it at
# that period). At the core period the flow would build the enable's 4,300-pin tree for a speed
# it never runs at, so its paths get the shift period here, into every clock domain.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en]

# APB hold margin
# The APB clock's gated settings branch and its port-register branch, which reaches the north strip
# over 1.2 mm of wire, meet at the read-data registers. The flow's estimate of that skew at the fast
# corner was 0.147 ns short of sign-off's extraction (build r11: +0.058 ns estimated, -0.089 ns at
# sign-off, u_apb_regs.penalty_object[21] to u_apb_regs.apb_prdata[21]), so the flow repairs the
# APB clock's hold against 0.15 ns more uncertainty than sign-off's 0.05 ns.
set_clock_uncertainty -hold 0.20 [get_clocks clk_apb]
