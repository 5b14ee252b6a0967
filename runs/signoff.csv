name,figure,value
maizet_prach,bench_lanes,1
maizet_prach,bench_refresh_cycles,808
maizet_prach,bench_slot_cycles,46597
maizet_prach,cell_area_um2,22743.1
maizet_prach,core_area_um2,80159.8
maizet_prach,die_area_um2,82692.5
maizet_prach,excepted_endpoints,3324
maizet_prach,exceptions,44
maizet_prach,hold_slack_ns,0.005956
maizet_prach,max_delays_ns,13.0345
maizet_prach,period_ns,2.0345
maizet_prach,power_mw,115.941
maizet_prach,setup_slack_ns,0.003427
maizet_prach,slot_lane_cycles,46597
maizet_prach,synth_cells,131377
maizet_prach,timed_endpoints,91563
maizet_prach,wire_length_um,965476
maizet_prach_refresh,bench_lanes,1
maizet_prach_refresh,bench_refresh_cycles,808
maizet_prach_refresh,bench_slot_cycles,46597
maizet_prach_refresh,cell_area_um2,22176.6
maizet_prach_refresh,core_area_um2,80159.8
maizet_prach_refresh,die_area_um2,82692.5
maizet_prach_refresh,excepted_endpoints,3274
maizet_prach_refresh,exceptions,44
maizet_prach_refresh,hold_slack_ns,0.00358
maizet_prach_refresh,max_delays_ns,13.0345
maizet_prach_refresh,period_ns,2.0345
maizet_prach_refresh,power_mw,115.357
maizet_prach_refresh,setup_slack_ns,0.003284
maizet_prach_refresh,slot_lane_cycles,46597
maizet_prach_refresh,synth_cells,127920
maizet_prach_refresh,timed_endpoints,89015
maizet_prach_refresh,wire_length_um,930639
