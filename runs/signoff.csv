name,figure,value
dtwa,bench_tile_cycles,2339
dtwa,cell_area_um2,560762
dtwa,core_area_um2,6.63606e+06
dtwa,die_area_um2,6.75e+06
dtwa,excepted_endpoints,348
dtwa,exceptions,18
dtwa,hold_slack_ns,0.087965
dtwa,max_delays_ns,13.333
dtwa,period_ns,13.333
dtwa,power_mw,203.871
dtwa,setup_slack_ns,0.159989
dtwa,synth_cells,25990
dtwa,timed_endpoints,42642
dtwa,wire_length_um,6.13583e+06
dtwa_part,bench_tile_cycles,2339
dtwa_part,cell_area_um2,155741
dtwa_part,core_area_um2,281634
dtwa_part,die_area_um2,294175
dtwa_part,excepted_endpoints,0
dtwa_part,exceptions,4
dtwa_part,hold_slack_ns,0.0521
dtwa_part,period_ns,13.333
dtwa_part,power_mw,14.0006
dtwa_part,setup_slack_ns,0.576739
dtwa_part,synth_cells,16184
dtwa_part,timed_endpoints,12590
dtwa_part,wire_length_um,679771
