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
ssba_compact,bench_ssb_cycles,1647
ssba_compact,cell_area_um2,9501.82
ssba_compact,core_area_um2,17062.1
ssba_compact,die_area_um2,22434.5
ssba_compact,excepted_endpoints,0
ssba_compact,exceptions,2
ssba_compact,hold_slack_ns,0.00976
ssba_compact,period_ns,0.941
ssba_compact,power_mw,35.427
ssba_compact,setup_slack_ns,0.015339
ssba_compact,synth_cells,62920
ssba_compact,timed_endpoints,33608
ssba_compact,wire_length_um,344848
ssba_eco1,bench_ssb_cycles,1647
ssba_eco1,cell_area_um2,9492.31
ssba_eco1,core_area_um2,17595.1
ssba_eco1,die_area_um2,27437.8
ssba_eco1,excepted_endpoints,0
ssba_eco1,exceptions,2
ssba_eco1,hold_slack_ns,0.008274
ssba_eco1,period_ns,0.941
ssba_eco1,power_mw,56.362
ssba_eco1,setup_slack_ns,0.021724
ssba_eco1,synth_cells,63341
ssba_eco1,timed_endpoints,33592
ssba_eco1,wire_length_um,358651
ssba_fast,bench_ssb_cycles,1647
ssba_fast,cell_area_um2,9794.61
ssba_fast,core_area_um2,17595.1
ssba_fast,die_area_um2,27437.8
ssba_fast,excepted_endpoints,0
ssba_fast,exceptions,2
ssba_fast,hold_slack_ns,0.010306
ssba_fast,period_ns,0.833
ssba_fast,power_mw,41.4347
ssba_fast,setup_slack_ns,0.02056
ssba_fast,synth_cells,66222
ssba_fast,timed_endpoints,33608
ssba_fast,wire_length_um,367146
