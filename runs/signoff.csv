name,figure,value
stx_engine,bench_column_cycles,17214
stx_engine,cell_area_um2,550195
stx_engine,core_area_um2,2.08775e+06
stx_engine,die_area_um2,2.11253e+06
stx_engine,excepted_endpoints,8068
stx_engine,exceptions,12
stx_engine,hold_slack_ns,0.054156
stx_engine,max_delays_ns,19.4784
stx_engine,period_ns,8.696
stx_engine,power_mw,31.7177
stx_engine,setup_slack_ns,0.016103
stx_engine,synth_cells,32452
stx_engine,timed_endpoints,37928
stx_engine,wire_length_um,1.72725e+06
