name,figure,value
marostica_fmc,bench_hit_interval_ps,4443
marostica_fmc,bench_line_host_cycles,4
marostica_fmc,bench_miss_entries,48
marostica_fmc,bench_miss_mb_per_s,2919
marostica_fmc,cell_area_um2,6996.33
marostica_fmc,core_area_um2,41273.8
marostica_fmc,die_area_um2,43603.3
marostica_fmc,die_aspect_ratio,1.5
marostica_fmc,die_width_to_height,1.5
marostica_fmc,excepted_endpoints,41488
marostica_fmc,exceptions,38
marostica_fmc,hold_slack_ns,0.011522
marostica_fmc,max_delays_ns,19.111
marostica_fmc,miss_round_trips_per_us,0.950195
marostica_fmc,period_ns,1.111
marostica_fmc,power_mw,127.259
marostica_fmc,setup_slack_ns,0.077815
marostica_fmc,synth_cells,35475
marostica_fmc,timed_endpoints,45215
marostica_fmc,wire_length_um,554354
