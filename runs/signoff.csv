name,figure,value
mfi_part,bench_bist_cycles,15371
mfi_part,bench_integrate_cycles,4115
mfi_part,bench_load_cycles,8192
mfi_part,cell_area_um2,358743
mfi_part,core_area_um2,1.56775e+06
mfi_part,die_area_um2,1.62444e+06
mfi_part,excepted_endpoints,0
mfi_part,exceptions,5
mfi_part,hold_slack_ns,0.089974
mfi_part,period_ns,10
mfi_part,power_mw,9.31552
mfi_part,setup_slack_ns,0.495762
mfi_part,synth_cells,17474
mfi_part,timed_endpoints,18487
mfi_part,wire_length_um,1.10361e+06
mfi_top,bench_bist_cycles,15371
mfi_top,bench_integrate_cycles,4115
mfi_top,bench_load_cycles,8192
mfi_top,cell_area_um2,167819
mfi_top,core_area_um2,7.27872e+06
mfi_top,die_area_um2,7.56927e+06
mfi_top,excepted_endpoints,5324
mfi_top,exceptions,15
mfi_top,hold_slack_ns,0.082608
mfi_top,max_delays_ns,10
mfi_top,period_ns,10
mfi_top,power_mw,41.6157
mfi_top,setup_slack_ns,0.466962
mfi_top,synth_cells,3185
mfi_top,timed_endpoints,21565
mfi_top,wire_length_um,1.22198e+06
