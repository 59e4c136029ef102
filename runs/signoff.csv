name,figure,value
ssba,bench_ssb_cycles,888
ssba,cell_area_um2,14284.8
ssba,core_area_um2,24387.2
ssba,die_area_um2,35647.5
ssba,excepted_endpoints,0
ssba,exceptions,2
ssba,hold_slack_ns,0.008029
ssba,period_ns,0.941
ssba,power_mw,68.038
ssba,setup_slack_ns,0.014251
ssba,synth_cells,96434
ssba,timed_endpoints,45592
ssba,wire_length_um,570289
