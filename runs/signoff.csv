name,figure,value
attn_tile,cell_area_um2,5401.8
attn_tile,core_area_um2,7553.37
attn_tile,die_area_um2,7953.12
attn_tile,excepted_endpoints,0
attn_tile,exceptions,2
attn_tile,hold_slack_ns,0.008766
attn_tile,period_ns,0.7407
attn_tile,power_mw,25.4255
attn_tile,setup_slack_ns,0.019844
attn_tile,synth_cells,32062
attn_tile,timed_endpoints,26430
attn_tile,wire_length_um,179139
