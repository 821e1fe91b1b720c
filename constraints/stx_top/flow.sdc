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
