name,figure,value
marostica_fmc,bench_hit_interval_ps,4443
marostica_fmc,bench_line_host_cycles,4
marostica_fmc,bench_miss_entries,48
marostica_fmc,bench_miss_mb_per_s,2919
marostica_fmc,cell_area_um2,7043.07
marostica_fmc,core_area_um2,41273.8
marostica_fmc,die_area_um2,43603.3
marostica_fmc,die_aspect_ratio,1.5
marostica_fmc,die_width_to_height,1.5
marostica_fmc,excepted_endpoints,41530
marostica_fmc,exceptions,38
marostica_fmc,hold_slack_ns,0.008013
marostica_fmc,max_delays_ns,19.111
marostica_fmc,miss_round_trips_per_us,0.950195
marostica_fmc,period_ns,1.111
marostica_fmc,power_mw,127.335
marostica_fmc,setup_slack_ns,0.077702
marostica_fmc,synth_cells,35425
marostica_fmc,timed_endpoints,45247
marostica_fmc,wire_length_um,565470
marostica_fmc_1ghz,bench_hit_interval_ps,4004
marostica_fmc_1ghz,bench_line_host_cycles,4
marostica_fmc_1ghz,bench_miss_entries,48
marostica_fmc_1ghz,bench_miss_mb_per_s,2928
marostica_fmc_1ghz,cell_area_um2,6956.29
marostica_fmc_1ghz,core_area_um2,41273.8
marostica_fmc_1ghz,die_area_um2,43603.3
marostica_fmc_1ghz,die_width_to_height,1.5
marostica_fmc_1ghz,excepted_endpoints,41526
marostica_fmc_1ghz,exceptions,38
marostica_fmc_1ghz,hold_slack_ns,0.013577
marostica_fmc_1ghz,max_delays_ns,18
marostica_fmc_1ghz,miss_round_trips_per_us,0.953125
marostica_fmc_1ghz,period_ns,1
marostica_fmc_1ghz,power_mw,134.407
marostica_fmc_1ghz,setup_slack_ns,0.072749
marostica_fmc_1ghz,synth_cells,35328
marostica_fmc_1ghz,timed_endpoints,45245
marostica_fmc_1ghz,wire_length_um,562441
