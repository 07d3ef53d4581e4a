name,figure,value
mandevilla_lqm,bench_cycles,41194
mandevilla_lqm,bench_guard_latency_cycles,6
mandevilla_lqm,bench_pass_cycles,9169
mandevilla_lqm,cell_area_um2,756545
mandevilla_lqm,core_area_um2,1.97603e+06
mandevilla_lqm,die_area_um2,2.04161e+06
mandevilla_lqm,excepted_endpoints,4872
mandevilla_lqm,exceptions,16
mandevilla_lqm,hold_slack_ns,0.099186
mandevilla_lqm,max_delays_ns,7.272
mandevilla_lqm,period_ns,7.272
mandevilla_lqm,power_mw,35.902
mandevilla_lqm,setup_slack_ns,1.02501
mandevilla_lqm,synth_cells,33330
mandevilla_lqm,timed_endpoints,30813
mandevilla_lqm,wire_length_um,2.67213e+06
mandevilla_lqm-compact,bench_cycles,41194
mandevilla_lqm-compact,bench_guard_latency_cycles,6
mandevilla_lqm-compact,bench_pass_cycles,9169
mandevilla_lqm-compact,cell_area_um2,750909
mandevilla_lqm-compact,core_area_um2,1.71232e+06
mandevilla_lqm-compact,die_area_um2,1.77338e+06
mandevilla_lqm-compact,excepted_endpoints,4874
mandevilla_lqm-compact,exceptions,16
mandevilla_lqm-compact,hold_slack_ns,0.087067
mandevilla_lqm-compact,max_delays_ns,7.272
mandevilla_lqm-compact,period_ns,7.272
mandevilla_lqm-compact,power_mw,35.7144
mandevilla_lqm-compact,setup_slack_ns,0.536325
mandevilla_lqm-compact,synth_cells,33700
mandevilla_lqm-compact,timed_endpoints,30819
mandevilla_lqm-compact,wire_length_um,2.93562e+06
mandevilla_lqm-eco,bench_cycles,41194
mandevilla_lqm-eco,bench_guard_latency_cycles,6
mandevilla_lqm-eco,bench_pass_cycles,9169
mandevilla_lqm-eco,cell_area_um2,759274
mandevilla_lqm-eco,core_area_um2,1.97603e+06
mandevilla_lqm-eco,die_area_um2,2.04161e+06
mandevilla_lqm-eco,eco_cells_added_or_moved,323
mandevilla_lqm-eco,excepted_endpoints,4874
mandevilla_lqm-eco,exceptions,16
mandevilla_lqm-eco,hold_slack_ns,0.099572
mandevilla_lqm-eco,max_delays_ns,7.272
mandevilla_lqm-eco,period_ns,7.272
mandevilla_lqm-eco,power_mw,35.9597
mandevilla_lqm-eco,setup_slack_ns,1.02501
mandevilla_lqm-eco,synth_cells,33700
mandevilla_lqm-eco,timed_endpoints,30819
mandevilla_lqm-eco,wire_length_um,2.69104e+06
mandevilla_lqm-eco-metal,bench_cycles,41194
mandevilla_lqm-eco-metal,bench_guard_latency_cycles,6
mandevilla_lqm-eco-metal,bench_pass_cycles,9169
mandevilla_lqm-eco-metal,cell_area_um2,756545
mandevilla_lqm-eco-metal,core_area_um2,1.97603e+06
mandevilla_lqm-eco-metal,die_area_um2,2.04161e+06
mandevilla_lqm-eco-metal,excepted_endpoints,4874
mandevilla_lqm-eco-metal,exceptions,16
mandevilla_lqm-eco-metal,hold_slack_ns,0.098349
mandevilla_lqm-eco-metal,max_delays_ns,7.272
mandevilla_lqm-eco-metal,metal_only_cell_changes,0
mandevilla_lqm-eco-metal,period_ns,7.272
mandevilla_lqm-eco-metal,power_mw,36.0057
mandevilla_lqm-eco-metal,setup_slack_ns,0.294778
mandevilla_lqm-eco-metal,synth_cells,33700
mandevilla_lqm-eco-metal,timed_endpoints,30819
mandevilla_lqm-eco-metal,wire_length_um,2.7228e+06
