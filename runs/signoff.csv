name,figure,value
ssba,bench_ssb_cycles,1647
ssba,cell_area_um2,9476.26
ssba,core_area_um2,17595.1
ssba,die_area_um2,27437.8
ssba,excepted_endpoints,0
ssba,exceptions,2
ssba,hold_slack_ns,0.008281
ssba,period_ns,0.941
ssba,power_mw,56.3292
ssba,setup_slack_ns,0.02249
ssba,synth_cells,62823
ssba,timed_endpoints,33528
ssba,wire_length_um,357620
