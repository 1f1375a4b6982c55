name,figure,value
opuwo_pfe,bench_desc_latency_cycles,10
opuwo_pfe,bench_desc_per_cycle,1
opuwo_pfe,bench_fill_latency_cycles,8
opuwo_pfe,bench_fill_lines_per_cycle,1
opuwo_pfe,cell_area_um2,12908.1
opuwo_pfe,core_area_um2,41667.5
opuwo_pfe,die_area_um2,43464.7
opuwo_pfe,excepted_endpoints,4828
opuwo_pfe,exceptions,12
opuwo_pfe,hold_slack_ns,0.007026
opuwo_pfe,max_delays_ns,0.9
opuwo_pfe,period_ns,0.9346
opuwo_pfe,power_mw,105.274
opuwo_pfe,setup_slack_ns,0.012655
opuwo_pfe,synth_cells,67217
opuwo_pfe,timed_endpoints,58102
opuwo_pfe,wire_length_um,1.07197e+06
opuwo_pfe_1g11,bench_desc_latency_cycles,10
opuwo_pfe_1g11,bench_desc_per_cycle,1
opuwo_pfe_1g11,bench_fill_latency_cycles,8
opuwo_pfe_1g11,bench_fill_lines_per_cycle,1
opuwo_pfe_1g11,cell_area_um2,12913.3
opuwo_pfe_1g11,core_area_um2,41667.5
opuwo_pfe_1g11,die_area_um2,43464.7
opuwo_pfe_1g11,eco_cells_touched,304
opuwo_pfe_1g11,eco_touched_fraction,0.00343193
opuwo_pfe_1g11,excepted_endpoints,4828
opuwo_pfe_1g11,exceptions,12
opuwo_pfe_1g11,hold_slack_ns,0.006384
opuwo_pfe_1g11,max_delays_ns,0.9
opuwo_pfe_1g11,period_ns,0.9009
opuwo_pfe_1g11,power_mw,107.3
opuwo_pfe_1g11,setup_slack_ns,0.000277
opuwo_pfe_1g11,synth_cells,67217
opuwo_pfe_1g11,timed_endpoints,58102
opuwo_pfe_1g11,wire_length_um,1.07134e+06
opuwo_pfe_1g11_b,bench_desc_latency_cycles,10
opuwo_pfe_1g11_b,bench_desc_per_cycle,1
opuwo_pfe_1g11_b,bench_fill_latency_cycles,8
opuwo_pfe_1g11_b,bench_fill_lines_per_cycle,1
opuwo_pfe_1g11_b,cell_area_um2,12913.3
opuwo_pfe_1g11_b,core_area_um2,41667.5
opuwo_pfe_1g11_b,die_area_um2,43464.7
opuwo_pfe_1g11_b,excepted_endpoints,4830
opuwo_pfe_1g11_b,exceptions,12
opuwo_pfe_1g11_b,hold_slack_ns,0.006385
opuwo_pfe_1g11_b,max_delays_ns,0.9
opuwo_pfe_1g11_b,period_ns,0.9009
opuwo_pfe_1g11_b,power_mw,107.304
opuwo_pfe_1g11_b,setup_slack_ns,0.000276
opuwo_pfe_1g11_b,synth_cells,67332
opuwo_pfe_1g11_b,timed_endpoints,58104
opuwo_pfe_1g11_b,wire_length_um,1.0715e+06
opuwo_pfe_b,bench_desc_latency_cycles,10
opuwo_pfe_b,bench_desc_per_cycle,1
opuwo_pfe_b,bench_fill_latency_cycles,8
opuwo_pfe_b,bench_fill_lines_per_cycle,1
opuwo_pfe_b,cell_area_um2,12908.1
opuwo_pfe_b,core_area_um2,41667.5
opuwo_pfe_b,die_area_um2,43464.7
opuwo_pfe_b,excepted_endpoints,4830
opuwo_pfe_b,exceptions,12
opuwo_pfe_b,hold_slack_ns,0.007026
opuwo_pfe_b,max_delays_ns,0.9
opuwo_pfe_b,period_ns,0.9346
opuwo_pfe_b,power_mw,105.277
opuwo_pfe_b,setup_slack_ns,0.012655
opuwo_pfe_b,synth_cells,67332
opuwo_pfe_b,timed_endpoints,58104
opuwo_pfe_b,wire_length_um,1.07214e+06
