name,figure,value
stx_engine,bench_busy_from_ns,113.048
stx_engine,bench_busy_to_ns,292994
stx_engine,bench_column_cycles,17214
stx_engine,cell_area_um2,527245
stx_engine,core_area_um2,2.05974e+06
stx_engine,die_area_um2,2.08435e+06
stx_engine,excepted_endpoints,8114
stx_engine,exceptions,12
stx_engine,hold_slack_ns,0.058214
stx_engine,max_delays_ns,19.4784
stx_engine,period_ns,8.696
stx_engine,power_mw,36.9354
stx_engine,setup_slack_ns,0.220564
stx_engine,synth_cells,26855
stx_engine,timed_endpoints,37990
stx_engine,wire_length_um,1.70639e+06
stx_top,bench_burst_column_cycles,17973
stx_top,bench_column_cycles,16734
stx_top,bench_column_latency,32421
stx_top,cell_area_um2,424693
stx_top,core_area_um2,9.53921e+06
stx_top,die_area_um2,9.59193e+06
stx_top,excepted_endpoints,1294
stx_top,exceptions,26
stx_top,hold_slack_ns,0.127958
stx_top,max_delays_ns,68.696
stx_top,period_ns,8.696
stx_top,power_mw,157.449
stx_top,setup_slack_ns,0.967349
stx_top,synth_cells,11832
stx_top,timed_endpoints,42031
stx_top,wire_length_um,1.80392e+06
stx_top_eco,bench_burst_column_cycles,17973
stx_top_eco,bench_column_cycles,16734
stx_top_eco,bench_column_latency,32421
stx_top_eco,cell_area_um2,432656
stx_top_eco,core_area_um2,9.53921e+06
stx_top_eco,die_area_um2,9.59193e+06
stx_top_eco,eco_cells_over_synthesis,-187
stx_top_eco,excepted_endpoints,1362
stx_top_eco,exceptions,26
stx_top_eco,hold_slack_ns,0.126714
stx_top_eco,max_delays_ns,68.696
stx_top_eco,period_ns,8.696
stx_top_eco,power_mw,157.559
stx_top_eco,setup_slack_ns,0.462566
stx_top_eco,synth_cells,12132
stx_top_eco,timed_endpoints,42814
stx_top_eco,wire_length_um,1.8731e+06
