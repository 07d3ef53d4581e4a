name,figure,value
mandevilla_lqm,bench_cycles,41194
mandevilla_lqm,bench_guard_latency_cycles,6
mandevilla_lqm,bench_pass_cycles,9170
mandevilla_lqm,cell_area_um2,760419
mandevilla_lqm,core_area_um2,1.97603e+06
mandevilla_lqm,die_area_um2,2.04161e+06
mandevilla_lqm,excepted_endpoints,4560
mandevilla_lqm,exceptions,16
mandevilla_lqm,hold_slack_ns,0.067654
mandevilla_lqm,max_delays_ns,7.272
mandevilla_lqm,period_ns,7.272
mandevilla_lqm,power_mw,36.7926
mandevilla_lqm,setup_slack_ns,0.735215
mandevilla_lqm,synth_cells,33811
mandevilla_lqm,timed_endpoints,31063
mandevilla_lqm,wire_length_um,2.63387e+06
mandevilla_lqm-eco,bench_cycles,41194
mandevilla_lqm-eco,bench_guard_latency_cycles,6
mandevilla_lqm-eco,bench_pass_cycles,9170
mandevilla_lqm-eco,cell_area_um2,763019
mandevilla_lqm-eco,core_area_um2,1.97603e+06
mandevilla_lqm-eco,die_area_um2,2.04161e+06
mandevilla_lqm-eco,eco_cells_added_or_moved,287
mandevilla_lqm-eco,excepted_endpoints,4562
mandevilla_lqm-eco,exceptions,16
mandevilla_lqm-eco,hold_slack_ns,0.06769
mandevilla_lqm-eco,max_delays_ns,7.272
mandevilla_lqm-eco,period_ns,7.272
mandevilla_lqm-eco,power_mw,36.848
mandevilla_lqm-eco,setup_slack_ns,0.733971
mandevilla_lqm-eco,synth_cells,34016
mandevilla_lqm-eco,timed_endpoints,31069
mandevilla_lqm-eco,wire_length_um,2.64983e+06
mandevilla_lqm-eco-metal,bench_cycles,41194
mandevilla_lqm-eco-metal,bench_guard_latency_cycles,6
mandevilla_lqm-eco-metal,bench_pass_cycles,9170
mandevilla_lqm-eco-metal,cell_area_um2,760419
mandevilla_lqm-eco-metal,core_area_um2,1.97603e+06
mandevilla_lqm-eco-metal,die_area_um2,2.04161e+06
mandevilla_lqm-eco-metal,excepted_endpoints,4562
mandevilla_lqm-eco-metal,exceptions,16
mandevilla_lqm-eco-metal,hold_slack_ns,0.067844
mandevilla_lqm-eco-metal,max_delays_ns,7.272
mandevilla_lqm-eco-metal,metal_only_cell_changes,0
mandevilla_lqm-eco-metal,period_ns,7.272
mandevilla_lqm-eco-metal,power_mw,36.8805
mandevilla_lqm-eco-metal,setup_slack_ns,0.536919
mandevilla_lqm-eco-metal,synth_cells,34016
mandevilla_lqm-eco-metal,timed_endpoints,31069
mandevilla_lqm-eco-metal,wire_length_um,2.669e+06
