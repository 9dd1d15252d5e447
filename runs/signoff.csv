name,figure,value
xcor_tile,bench_cycles,4133
xcor_tile,cell_area_um2,3159.75
xcor_tile,core_area_um2,4976.45
xcor_tile,die_area_um2,5292.54
xcor_tile,excepted_endpoints,0
xcor_tile,exceptions,1
xcor_tile,hold_slack_ns,0.01089
xcor_tile,period_ns,0.941
xcor_tile,power_mw,13.9138
xcor_tile,setup_slack_ns,0.04644
xcor_tile,synth_cells,18726
xcor_tile,timed_endpoints,11592
xcor_tile,wire_length_um,91197.8
xcor_top,bench_iteration_cycles,1058
xcor_top,cell_area_um2,5316.04
xcor_top,core_area_um2,96842
xcor_top,die_area_um2,97203.3
xcor_top,excepted_endpoints,324
xcor_top,exceptions,8
xcor_top,hold_slack_ns,0.006858
xcor_top,max_delays_ns,5.941
xcor_top,period_ns,0.941
xcor_top,power_mw,226.582
xcor_top,setup_slack_ns,0.020877
xcor_top,synth_cells,32634
xcor_top,timed_endpoints,28360
xcor_top,wire_length_um,372898
