name,figure,value
dm_partition,bench_cycles,29780
dm_partition,bench_dematch_gamps,12.8
dm_partition,bench_match_gamps,12.8
dm_partition,bench_window_from_ns,36680
dm_partition,bench_window_to_ns,37080
dm_partition,cell_area_um2,2357.59
dm_partition,core_area_um2,17287.5
dm_partition,die_area_um2,17901
dm_partition,excepted_endpoints,0
dm_partition,exceptions,4
dm_partition,hold_slack_ns,0.001624
dm_partition,period_ns,1.25
dm_partition,power_mw,8.13508
dm_partition,setup_slack_ns,0.037627
dm_partition,synth_cells,15195
dm_partition,timed_endpoints,12096
dm_partition,wire_length_um,146563
