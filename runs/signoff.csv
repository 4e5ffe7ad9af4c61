name,figure,value
attn_tile,cell_area_um2,5251.06
attn_tile,core_area_um2,7553.37
attn_tile,die_area_um2,7953.12
attn_tile,excepted_endpoints,0
attn_tile,exceptions,2
attn_tile,hold_slack_ns,0.008033
attn_tile,period_ns,0.7407
attn_tile,power_mw,24.0398
attn_tile,setup_slack_ns,0.011515
attn_tile,synth_cells,32062
attn_tile,timed_endpoints,26430
attn_tile,wire_length_um,178667
attn_top,bench_busy_end_ns,12195.2
attn_top,bench_busy_start_ns,450.66
attn_top,bench_cycles_per_key,4
attn_top,bench_idle_end_ns,13700.4
attn_top,bench_idle_start_ns,12960.4
attn_top,cell_area_um2,3262.79
attn_top,core_area_um2,25782
attn_top,die_area_um2,97616.4
attn_top,excepted_endpoints,136
attn_top,exceptions,10
attn_top,hold_slack_ns,0.008384
attn_top,max_delays_ns,0.7407
attn_top,period_ns,0.7407
attn_top,power_mw,283.149
attn_top,setup_slack_ns,0.017939
attn_top,synth_cells,13690
attn_top,timed_endpoints,29988
attn_top,wire_length_um,608263
attn_top-eco,bench_busy_end_ns,12195.2
attn_top-eco,bench_busy_start_ns,450.66
attn_top-eco,bench_cycles_per_key,4
attn_top-eco,bench_idle_end_ns,13700.4
attn_top-eco,bench_idle_start_ns,12960.4
attn_top-eco,cell_area_um2,3516.39
attn_top-eco,core_area_um2,25782
attn_top-eco,die_area_um2,97616.4
attn_top-eco,excepted_endpoints,136
attn_top-eco,exceptions,10
attn_top-eco,hold_slack_ns,0.013651
attn_top-eco,max_delays_ns,0.7407
attn_top-eco,period_ns,0.7407
attn_top-eco,power_mw,295.987
attn_top-eco,setup_slack_ns,0.051274
attn_top-eco,synth_cells,13492
attn_top-eco,timed_endpoints,29920
attn_top-eco,wire_length_um,586954
attn_top-eco13,bench_busy_end_ns,12195.2
attn_top-eco13,bench_busy_start_ns,450.66
attn_top-eco13,bench_cycles_per_key,4
attn_top-eco13,bench_idle_end_ns,13700.4
attn_top-eco13,bench_idle_start_ns,12960.4
attn_top-eco13,cell_area_um2,3519.36
attn_top-eco13,core_area_um2,25782
attn_top-eco13,die_area_um2,97616.4
attn_top-eco13,excepted_endpoints,136
attn_top-eco13,exceptions,10
attn_top-eco13,hold_slack_ns,0.013651
attn_top-eco13,max_delays_ns,0.7407
attn_top-eco13,period_ns,0.7407
attn_top-eco13,power_mw,295.988
attn_top-eco13,setup_slack_ns,0.05169
attn_top-eco13,synth_cells,13485
attn_top-eco13,timed_endpoints,29924
attn_top-eco13,wire_length_um,587171
