name,figure,value
merge_lane,bench_bottom_ctu_cycles,63804
merge_lane,bench_ctu_cycles,67171
merge_lane,bench_fill_beats,34240
merge_lane,cell_area_um2,9028.46
merge_lane,core_area_um2,28148.3
merge_lane,die_area_um2,29672.6
merge_lane,excepted_endpoints,152
merge_lane,exceptions,12
merge_lane,hold_slack_ns,0.007761
merge_lane,max_delays_ns,0.952
merge_lane,period_ns,10
merge_lane,power_mw,32.3675
merge_lane,setup_slack_ns,0.007069
merge_lane,synth_cells,49038
merge_lane,timed_endpoints,43062
merge_lane,wire_length_um,331989
